// Deterministic test generation (PODEM) on the combinational test model
#include <algorithm>
#include <cstdint>
#include <functional>
#include <memory>
#include <mutex>
#include <utility>
#include <vector>

#include "model.h"

namespace atpg {
namespace {

// Good and faulty values of a node packed in one byte, each as a one rail and a zero rail.
// Both rails clear is X. Gates then evaluate both machines with the same bit operations.
constexpr uint8_t kGoodOne = 1;
constexpr uint8_t kGoodZero = 2;
constexpr uint8_t kFaultyOne = 4;
constexpr uint8_t kFaultyZero = 8;
constexpr uint8_t kOneRails = kGoodOne | kFaultyOne;
constexpr uint8_t kZeroRails = kGoodZero | kFaultyZero;
constexpr uint8_t kGoodRails = kGoodOne | kGoodZero;
constexpr uint8_t kFaultyRails = kFaultyOne | kFaultyZero;
constexpr uint8_t kEffect = kGoodOne | kFaultyZero;
constexpr uint8_t kEffectBar = kGoodZero | kFaultyOne;

constexpr uint32_t kInfinite = 1u << 30;
constexpr uint32_t kBacktraceBudget = 256;
constexpr int kCachedModels = 4;
constexpr uint32_t kSink = UINT32_MAX - 1;  // differs from kNone

// Value helpers
uint8_t both_rails(Value v) { return v == V0 ? kZeroRails : v == V1 ? kOneRails : 0; }
uint8_t faulty_rails(Value v) { return v == V0 ? kFaultyZero : kFaultyOne; }
Value opposite(Value v) { return v == V0 ? V1 : v == V1 ? V0 : VX; }
Value good_of(uint8_t v) { return v & kGoodOne ? V1 : v & kGoodZero ? V0 : VX; }
Value faulty_of(uint8_t v) { return v & kFaultyOne ? V1 : v & kFaultyZero ? V0 : VX; }
Value rail_of(uint8_t v, int rail) { return rail ? faulty_of(v) : good_of(v); }
bool settled_equal(uint8_t v) { return v == kOneRails || v == kZeroRails; }
bool is_effect(uint8_t v) { return v == kEffect || v == kEffectBar; }
bool any_unknown(uint8_t v) { return (v & kGoodRails) == 0 || (v & kFaultyRails) == 0; }

uint8_t invert(uint8_t v) { return static_cast<uint8_t>(((v & kOneRails) << 1) | ((v >> 1) & kOneRails)); }

uint8_t exclusive_or(uint8_t a, uint8_t b) {
  uint8_t a_one = a & kOneRails, a_zero = (a >> 1) & kOneRails;
  uint8_t b_one = b & kOneRails, b_zero = (b >> 1) & kOneRails;
  uint8_t one = (a_one & b_zero) | (a_zero & b_one);
  uint8_t zero = (a_one & b_one) | (a_zero & b_zero);
  return static_cast<uint8_t>(one | (zero << 1));
}

uint32_t add(uint32_t a, uint32_t b) { return static_cast<uint32_t>(std::min<uint64_t>(uint64_t(a) + b, kInfinite)); }

// Gate evaluation of both machines; Input nodes keep their value
uint8_t evaluate(const Node& node, const uint32_t* fanin, const uint8_t* value) {
  switch (node.op) {
    case Op::Const0:
      return kZeroRails;
    case Op::Const1:
      return kOneRails;
    case Op::Buf:
      return value[fanin[0]];
    case Op::Not:
      return invert(value[fanin[0]]);
    case Op::And:
    case Op::Nand: {
      uint8_t ones = kOneRails, zeros = 0;
      for (uint32_t i = 0; i < node.fanin_count; ++i) {
        ones &= value[fanin[i]];
        zeros |= value[fanin[i]];
      }
      uint8_t out = (ones & kOneRails) | (zeros & kZeroRails);
      return node.op == Op::Nand ? invert(out) : out;
    }
    case Op::Or:
    case Op::Nor: {
      uint8_t ones = 0, zeros = kZeroRails;
      for (uint32_t i = 0; i < node.fanin_count; ++i) {
        ones |= value[fanin[i]];
        zeros &= value[fanin[i]];
      }
      uint8_t out = (ones & kOneRails) | (zeros & kZeroRails);
      return node.op == Op::Nor ? invert(out) : out;
    }
    case Op::Xor:
    case Op::Xnor: {
      uint8_t out = kZeroRails;
      for (uint32_t i = 0; i < node.fanin_count; ++i) out = exclusive_or(out, value[fanin[i]]);
      return node.op == Op::Xnor ? invert(out) : out;
    }
    case Op::Input:
      break;
  }
  return 0;
}

// Per-model cache
struct Fingerprint {
  const Model* model;
  const Node* nodes;
  const uint32_t* fanins;
  size_t node_count, fanin_count, fanout_count, source_count, observe_count;
  int frames;

  bool operator==(const Fingerprint& other) const {
    return model == other.model && nodes == other.nodes && fanins == other.fanins &&
           node_count == other.node_count && fanin_count == other.fanin_count &&
           fanout_count == other.fanout_count && source_count == other.source_count &&
           observe_count == other.observe_count && frames == other.frames;
  }
};

Fingerprint fingerprint_of(const Model& model) {
  return {&model,
          model.nodes.data(),
          model.fanins.data(),
          model.nodes.size(),
          model.fanins.size(),
          model.fanouts.size(),
          model.sources.size(),
          model.observes.size(),
          model.frames};
}

// Values with every controllable source at X, and SCOAP-like costs, for one relaxation level.
// A cost of kInfinite means no assignment of controllable sources can give that value, which
// the search relies on for pruning, so fixed and unknown sources must never get a finite cost.
struct LevelData {
  std::vector<uint8_t> baseline;
  std::vector<uint32_t> cost0, cost1;
  std::vector<uint32_t> observe_cost;
};

struct ModelData {
  Fingerprint fingerprint;
  std::vector<uint8_t> observe_level;  // lowest level at which the node is a counted observe point
  std::vector<uint8_t> reach_level;    // lowest level at which its fanout cone holds one
  std::once_flag built[kRelaxLevels];
  LevelData level[kRelaxLevels];
};

bool source_controllable(const Model& model, uint32_t source, Relax relax) {
  return source < model.sources.size() && model.sources[source].controllable_from <= relax;
}

void build_model_data(const Model& model, ModelData& data) {
  size_t count = model.nodes.size();
  data.observe_level.assign(count, kRelaxLevels);
  for (const Observe& observe : model.observes) {
    if (observe.node >= count) continue;
    // Only the last frame's observe points see a transition fault
    if (model.frames > 1 && model.nodes[observe.node].frame != model.frames - 1) continue;
    data.observe_level[observe.node] = std::min<uint8_t>(data.observe_level[observe.node], observe.observed_from);
  }

  data.reach_level = data.observe_level;
  for (size_t n = count; n-- > 0;) {
    const Node& node = model.nodes[n];
    for (uint32_t i = 0; i < node.fanin_count; ++i) {
      uint8_t& level = data.reach_level[model.fanins[node.fanin_begin + i]];
      level = std::min(level, data.reach_level[n]);
    }
  }
}

void build_level_data(const Model& model, const ModelData& data, Relax relax, LevelData& level) {
  size_t count = model.nodes.size();
  level.baseline.assign(count, 0);
  level.cost0.assign(count, kInfinite);
  level.cost1.assign(count, kInfinite);
  level.observe_cost.assign(count, kInfinite);

  // Forward pass
  for (size_t n = 0; n < count; ++n) {
    const Node& node = model.nodes[n];
    const uint32_t* fanin = model.fanins.data() + node.fanin_begin;
    uint32_t& cost0 = level.cost0[n];
    uint32_t& cost1 = level.cost1[n];
    switch (node.op) {
      case Op::Input: {
        if (node.source >= model.sources.size()) break;
        const Source& source = model.sources[node.source];
        if (source.controllable_from <= relax) {
          cost0 = cost1 = 1;
        } else if (source.fixed == V0) {
          level.baseline[n] = kZeroRails;
          cost0 = 0;
        } else if (source.fixed == V1) {
          level.baseline[n] = kOneRails;
          cost1 = 0;
        }
        continue;
      }
      case Op::Const0:
        cost0 = 0;
        break;
      case Op::Const1:
        cost1 = 0;
        break;
      case Op::Buf:
        cost0 = add(level.cost0[fanin[0]], 1);
        cost1 = add(level.cost1[fanin[0]], 1);
        break;
      case Op::Not:
        cost0 = add(level.cost1[fanin[0]], 1);
        cost1 = add(level.cost0[fanin[0]], 1);
        break;
      case Op::And:
      case Op::Nand:
      case Op::Or:
      case Op::Nor: {
        bool and_type = node.op == Op::And || node.op == Op::Nand;
        const std::vector<uint32_t>& controlling = and_type ? level.cost0 : level.cost1;
        const std::vector<uint32_t>& passing = and_type ? level.cost1 : level.cost0;
        uint32_t any = kInfinite, all = 0;
        for (uint32_t i = 0; i < node.fanin_count; ++i) {
          any = std::min(any, controlling[fanin[i]]);
          all = add(all, passing[fanin[i]]);
        }
        any = add(any, 1);
        all = add(all, 1);
        bool low_when_controlled = node.op == Op::And || node.op == Op::Nor;
        cost0 = low_when_controlled ? any : all;
        cost1 = low_when_controlled ? all : any;
        break;
      }
      case Op::Xor:
      case Op::Xnor: {
        uint32_t even = 0, odd = kInfinite;
        for (uint32_t i = 0; i < node.fanin_count; ++i) {
          uint32_t zero = level.cost0[fanin[i]], one = level.cost1[fanin[i]];
          uint32_t next_even = std::min(add(even, zero), add(odd, one));
          uint32_t next_odd = std::min(add(even, one), add(odd, zero));
          even = next_even;
          odd = next_odd;
        }
        cost0 = add(node.op == Op::Xor ? even : odd, 1);
        cost1 = add(node.op == Op::Xor ? odd : even, 1);
        break;
      }
    }
    level.baseline[n] = evaluate(node, fanin, level.baseline.data());
  }

  // Backward pass
  for (size_t n = count; n-- > 0;) {
    if (data.observe_level[n] <= relax) level.observe_cost[n] = 0;
    uint32_t here = level.observe_cost[n];
    if (here >= kInfinite) continue;
    const Node& node = model.nodes[n];
    const uint32_t* fanin = model.fanins.data() + node.fanin_begin;
    uint32_t side_total = 0;
    for (uint32_t i = 0; i < node.fanin_count; ++i) {
      uint32_t in = fanin[i];
      switch (node.op) {
        case Op::And:
        case Op::Nand:
          side_total = add(side_total, level.cost1[in]);
          break;
        case Op::Or:
        case Op::Nor:
          side_total = add(side_total, level.cost0[in]);
          break;
        case Op::Xor:
        case Op::Xnor:
          side_total = add(side_total, std::min(level.cost0[in], level.cost1[in]));
          break;
        default:
          break;
      }
    }
    for (uint32_t i = 0; i < node.fanin_count; ++i) {
      uint32_t in = fanin[i];
      uint32_t own = 0;
      if (node.op == Op::And || node.op == Op::Nand) own = level.cost1[in];
      if (node.op == Op::Or || node.op == Op::Nor) own = level.cost0[in];
      if (node.op == Op::Xor || node.op == Op::Xnor) own = std::min(level.cost0[in], level.cost1[in]);
      uint32_t side = side_total >= kInfinite ? kInfinite : side_total - std::min(own, side_total);
      uint32_t cost = add(add(here, side), 1);
      level.observe_cost[in] = std::min(level.observe_cost[in], cost);
    }
  }
}

std::shared_ptr<ModelData> find_model_data(const Model& model) {
  thread_local std::shared_ptr<ModelData> recent;
  Fingerprint key = fingerprint_of(model);
  if (recent && recent->fingerprint == key) return recent;

  static std::mutex lock;
  static std::vector<std::shared_ptr<ModelData>> known;
  std::lock_guard<std::mutex> guard(lock);
  for (const auto& data : known) {
    if (data->fingerprint == key) return recent = data;
  }

  // A model at the same address with other sizes has replaced the cached one
  known.erase(std::remove_if(known.begin(), known.end(),
                             [&](const std::shared_ptr<ModelData>& data) { return data->fingerprint.model == &model; }),
              known.end());
  if (known.size() >= kCachedModels) known.erase(known.begin());

  auto data = std::make_shared<ModelData>();
  data->fingerprint = key;
  build_model_data(model, *data);
  known.push_back(data);
  return recent = data;
}

const LevelData& level_data(const Model& model, ModelData& data, Relax relax) {
  std::call_once(data.built[relax], [&] { build_level_data(model, data, relax, data.level[relax]); });
  return data.level[relax];
}

// Per-thread working state
struct Decision {
  uint32_t source;
  Value value;
  bool flipped;
  size_t trail_mark;
};

// Values of one relaxation level: its baseline with the last cube applied
struct LevelState {
  bool consistent = false;
  std::vector<uint8_t> value;
  std::vector<std::pair<uint32_t, uint8_t>> trail;
  std::vector<Value> applied;  // cube bits that the values already hold
};

struct Scratch {
  std::shared_ptr<ModelData> data;
  LevelState level[kRelaxLevels];
  bool clean = false;  // queued, in_cone and need all clear

  std::vector<uint8_t> queued;
  std::vector<uint8_t> in_cone;
  std::vector<uint8_t> need;  // required good value plus one, 0 where none
  std::vector<uint32_t> visit, reach_visit;
  uint32_t visit_epoch = 0, reach_epoch = 0;

  std::vector<uint32_t> heap;
  std::vector<uint32_t> cone, stack, frontier, open, needed;
  std::vector<uint32_t> position, post_dominator, depth;  // dominators on the cone, by cone position
  std::vector<std::pair<uint32_t, Value>> requirements, forced;
  std::vector<Decision> decisions;
};

uint32_t next_epoch(std::vector<uint32_t>& marks, uint32_t& epoch) {
  if (++epoch == 0) {
    std::fill(marks.begin(), marks.end(), 0);
    epoch = 1;
  }
  return epoch;
}

class Generator {
 public:
  Generator(const Model& model, const ModelData& data, const LevelData& level, Relax relax, Scratch& scratch)
      : model_(model),
        data_(data),
        level_(level),
        relax_(relax),
        scratch_(scratch),
        state_(scratch.level[relax]),
        value_(state_.value) {}

  Outcome run(const Fault& fault, uint32_t backtrack_limit, Cube& cube);

 private:
  enum class Step { Detected, Decide, Fail };

  bool controllable(uint32_t source) const { return source_controllable(model_, source, relax_); }
  bool never_known(uint32_t node) const { return level_.cost0[node] >= kInfinite && level_.cost1[node] >= kInfinite; }
  void schedule_fanouts(uint32_t node);
  void set(uint32_t node, uint8_t value);
  void imply();
  void assign(uint32_t source, Value value);
  void undo(size_t mark);
  void apply_cube(const Cube& cube);
  void mark_cone();
  uint32_t immediate_dominator();
  bool collect_requirements();
  void clear_marks();
  Outcome search(uint32_t backtrack_limit, Cube& cube);

  Step step(uint32_t& source, Value& value);
  bool passes(uint32_t gate) const;
  bool path_to_observe(uint32_t start, uint32_t epoch);
  bool backtrace(uint32_t node, Value target, int rail, uint32_t& budget, uint32_t& source, Value& value) const;
  bool propagate_through(uint32_t gate, uint32_t& source, Value& value) const;
  bool free_source(uint32_t start, uint32_t& source, Value& value);
  bool choose(uint32_t node, Value target, int rail, uint32_t& source, Value& value);

  const Model& model_;
  const ModelData& data_;
  const LevelData& level_;
  Relax relax_;
  Scratch& scratch_;
  LevelState& state_;
  std::vector<uint8_t>& value_;

  uint32_t fault_node_ = kNone;
  uint32_t launch_node_ = kNone;
  Value fault_value_ = V0;
  uint8_t stuck_rails_ = 0;
};

// Event-driven implication
void Generator::schedule_fanouts(uint32_t node) {
  const Node& item = model_.nodes[node];
  for (uint32_t i = 0; i < item.fanout_count; ++i) {
    uint32_t fanout = model_.fanouts[item.fanout_begin + i];
    if (scratch_.queued[fanout]) continue;
    scratch_.queued[fanout] = 1;
    scratch_.heap.push_back(fanout);
    std::push_heap(scratch_.heap.begin(), scratch_.heap.end(), std::greater<uint32_t>());
  }
}

void Generator::set(uint32_t node, uint8_t value) {
  state_.trail.emplace_back(node, value_[node]);
  value_[node] = value;
  schedule_fanouts(node);
}

// Nodes leave the heap in index order, which is topological, so each is evaluated once
void Generator::imply() {
  std::vector<uint32_t>& heap = scratch_.heap;
  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end(), std::greater<uint32_t>());
    uint32_t node = heap.back();
    heap.pop_back();
    scratch_.queued[node] = 0;

    const Node& item = model_.nodes[node];
    if (item.op == Op::Input) continue;
    uint8_t value = evaluate(item, model_.fanins.data() + item.fanin_begin, value_.data());
    if (node == fault_node_) value = (value & kGoodRails) | stuck_rails_;
    if (value != value_[node]) set(node, value);
  }
}

void Generator::assign(uint32_t source, Value value) {
  uint32_t node = model_.sources[source].node;
  uint8_t packed = both_rails(value);
  if (node == fault_node_) packed = (packed & kGoodRails) | stuck_rails_;
  if (packed != value_[node]) set(node, packed);
  imply();
}

void Generator::undo(size_t mark) {
  std::vector<std::pair<uint32_t, uint8_t>>& trail = state_.trail;
  while (trail.size() > mark) {
    value_[trail.back().first] = trail.back().second;
    trail.pop_back();
  }
}

// Cube bits carried over from the last call stay applied while the new cube keeps them
void Generator::apply_cube(const Cube& cube) {
  size_t count = model_.sources.size();
  auto wanted = [&](size_t source) -> Value {
    if (source >= cube.source_values.size()) return VX;
    Value v = cube.source_values[source];
    if (v != V0 && v != V1) return VX;
    return controllable(static_cast<uint32_t>(source)) ? v : VX;
  };

  std::vector<Value>& applied = state_.applied;
  for (size_t s = 0; s < count; ++s) {
    if (applied[s] != VX && wanted(s) != applied[s]) {
      undo(0);
      std::fill(applied.begin(), applied.end(), VX);
      break;
    }
  }

  for (size_t s = 0; s < count; ++s) {
    Value v = wanted(s);
    if (v == VX || applied[s] != VX) continue;
    applied[s] = v;
    uint32_t node = model_.sources[s].node;
    if (value_[node] != both_rails(v)) set(node, both_rails(v));
  }
  imply();
}

// Fault cone, limited to nodes that can reach a counted observe point
void Generator::mark_cone() {
  std::vector<uint32_t>& cone = scratch_.cone;
  cone.clear();
  cone.push_back(fault_node_);
  scratch_.in_cone[fault_node_] = 1;
  for (size_t i = 0; i < cone.size(); ++i) {
    const Node& item = model_.nodes[cone[i]];
    for (uint32_t k = 0; k < item.fanout_count; ++k) {
      uint32_t fanout = model_.fanouts[item.fanout_begin + k];
      if (scratch_.in_cone[fanout] || data_.reach_level[fanout] > relax_) continue;
      scratch_.in_cone[fanout] = 1;
      cone.push_back(fanout);
    }
  }
}

// Post-dominators on the fault cone, with every counted observe point joined to one sink. The
// cone is taken in reverse topological order, so every fanout has its dominator already.
// Returns the site's nearest dominating node, or kNone when only the sink dominates it.
uint32_t Generator::immediate_dominator() {
  std::vector<uint32_t>& cone = scratch_.cone;
  std::sort(cone.begin(), cone.end());
  std::vector<uint32_t>& up = scratch_.post_dominator;
  std::vector<uint32_t>& depth = scratch_.depth;
  up.assign(cone.size(), kSink);
  depth.assign(cone.size(), 0);
  for (size_t i = 0; i < cone.size(); ++i) scratch_.position[cone[i]] = static_cast<uint32_t>(i);

  auto meet = [&](uint32_t a, uint32_t b) {
    while (a != b) {
      uint32_t depth_a = a == kSink ? 0 : depth[a], depth_b = b == kSink ? 0 : depth[b];
      if (depth_a >= depth_b) a = up[a];
      if (depth_b >= depth_a) b = up[b];
    }
    return a;
  };

  for (size_t i = cone.size(); i-- > 0;) {
    uint32_t node = cone[i];
    uint32_t dominator = data_.observe_level[node] <= relax_ ? kSink : kNone;
    const Node& item = model_.nodes[node];
    for (uint32_t k = 0; k < item.fanout_count && dominator != kSink; ++k) {
      uint32_t fanout = model_.fanouts[item.fanout_begin + k];
      if (!scratch_.in_cone[fanout]) continue;
      uint32_t at = scratch_.position[fanout];
      dominator = dominator == kNone ? at : meet(dominator, at);
    }
    up[i] = dominator == kNone ? kSink : dominator;
    depth[i] = up[i] == kSink ? 1 : depth[up[i]] + 1;
  }
  return up[0] == kSink ? kNone : cone[up[0]];
}

// Values that every test needs: activation and launch, and the non-controlling values on the
// inputs outside the fault cone of every gate that dominates the site, implied backward where
// that is forced. A conflict among them proves the fault untestable, which PODEM alone finds
// only by trying every way to set the site (two pins of one cell on one net, say). Required
// sources are set before the search.
bool Generator::collect_requirements() {
  std::vector<std::pair<uint32_t, Value>>& queue = scratch_.requirements;
  queue.clear();
  scratch_.forced.clear();
  queue.emplace_back(fault_node_, opposite(fault_value_));
  if (launch_node_ != kNone) queue.emplace_back(launch_node_, fault_value_);

  // Gates that every path from the site to a counted observe point passes
  uint32_t dominator = immediate_dominator();
  while (dominator != kNone) {
    const Node& gate = model_.nodes[dominator];
    Value passing = gate.op == Op::And || gate.op == Op::Nand ? V1 : gate.op == Op::Or || gate.op == Op::Nor ? V0 : VX;
    if (passing != VX) {
      for (uint32_t i = 0; i < gate.fanin_count; ++i) {
        uint32_t in = model_.fanins[gate.fanin_begin + i];
        if (!scratch_.in_cone[in]) queue.emplace_back(in, passing);
      }
    }
    uint32_t up = scratch_.post_dominator[scratch_.position[dominator]];
    dominator = up == kSink ? kNone : scratch_.cone[up];
  }

  // Backward implication
  for (size_t q = 0; q < queue.size(); ++q) {
    uint32_t at = queue[q].first;
    Value wanted = queue[q].second;
    uint8_t& need = scratch_.need[at];
    if (need == wanted + 1) continue;
    if (need != 0) return false;
    Value known = good_of(value_[at]);
    if (known != VX) {
      if (known != wanted) return false;
      continue;
    }
    if ((wanted == V0 ? level_.cost0 : level_.cost1)[at] >= kInfinite) return false;
    need = static_cast<uint8_t>(wanted + 1);
    scratch_.needed.push_back(at);

    const Node& item = model_.nodes[at];
    const uint32_t* fanin = model_.fanins.data() + item.fanin_begin;
    Value every = VX;
    switch (item.op) {
      case Op::Input:
        if (!controllable(item.source)) return false;
        scratch_.forced.emplace_back(item.source, wanted);
        break;
      case Op::Buf:
        queue.emplace_back(fanin[0], wanted);
        break;
      case Op::Not:
        queue.emplace_back(fanin[0], opposite(wanted));
        break;
      case Op::And:
        every = wanted == V1 ? V1 : VX;
        break;
      case Op::Nand:
        every = wanted == V0 ? V1 : VX;
        break;
      case Op::Or:
        every = wanted == V0 ? V0 : VX;
        break;
      case Op::Nor:
        every = wanted == V1 ? V0 : VX;
        break;
      case Op::Xor:
      case Op::Xnor: {
        int parity = (item.op == Op::Xnor) ^ (wanted == V1);
        uint32_t unknown = 0, last = kNone;
        for (uint32_t i = 0; i < item.fanin_count; ++i) {
          Value v = good_of(value_[fanin[i]]);
          if (v == VX) {
            ++unknown;
            last = fanin[i];
          } else {
            parity ^= v == V1;
          }
        }
        if (unknown == 1) queue.emplace_back(last, parity ? V1 : V0);
        break;
      }
      default:
        break;
    }
    if (every != VX) {
      for (uint32_t i = 0; i < item.fanin_count; ++i) queue.emplace_back(fanin[i], every);
    }
  }
  return true;
}

void Generator::clear_marks() {
  for (uint32_t node : scratch_.cone) scratch_.in_cone[node] = 0;
  scratch_.cone.clear();
  for (uint32_t node : scratch_.needed) scratch_.need[node] = 0;
  scratch_.needed.clear();
}

// A gate can never pass the effect when an input outside the fault cone can never take the
// non-controlling value (an unknown that no source controls, say). Without this the search
// would enumerate every source behind the gate before giving up.
bool Generator::passes(uint32_t gate) const {
  const Node& item = model_.nodes[gate];
  const uint32_t* fanin = model_.fanins.data() + item.fanin_begin;
  const std::vector<uint32_t>* cost = nullptr;
  switch (item.op) {
    case Op::And:
    case Op::Nand:
      cost = &level_.cost1;
      break;
    case Op::Or:
    case Op::Nor:
      cost = &level_.cost0;
      break;
    case Op::Xor:
    case Op::Xnor:
      break;
    default:
      return true;
  }
  for (uint32_t i = 0; i < item.fanin_count; ++i) {
    uint32_t in = fanin[i];
    if (scratch_.in_cone[in] || good_of(value_[in]) != VX) continue;
    uint32_t needed = cost ? (*cost)[in] : std::min(level_.cost0[in], level_.cost1[in]);
    if (needed >= kInfinite) return false;
  }
  return true;
}

// X-path check: a path of nodes not yet settled to equal values up to a counted observe point.
// A node whose good value can never be known (both costs infinite) can never carry the effect.
bool Generator::path_to_observe(uint32_t start, uint32_t epoch) {
  std::vector<uint32_t>& visit = scratch_.visit;
  if (data_.reach_level[start] > relax_ || visit[start] == epoch) return false;
  visit[start] = epoch;
  if (never_known(start)) return false;
  std::vector<uint32_t>& stack = scratch_.stack;
  stack.clear();
  stack.push_back(start);
  while (!stack.empty()) {
    uint32_t node = stack.back();
    stack.pop_back();
    if (data_.observe_level[node] <= relax_) return true;
    const Node& item = model_.nodes[node];
    for (uint32_t k = 0; k < item.fanout_count; ++k) {
      uint32_t fanout = model_.fanouts[item.fanout_begin + k];
      if (visit[fanout] == epoch || data_.reach_level[fanout] > relax_) continue;
      visit[fanout] = epoch;
      if (settled_equal(value_[fanout]) || never_known(fanout) || !passes(fanout)) continue;
      stack.push_back(fanout);
    }
  }
  return false;
}

// Inputs of a gate ranked for the backtrace, best first
struct Ranked {
  static constexpr int kSize = 8;
  uint32_t node[kSize];
  Value value[kSize];
  uint32_t cost[kSize];
  int count = 0;

  // Keeps the kSize lowest keys; a caller that wants the highest passes the complement
  void offer(uint32_t in, Value v, uint32_t key) {
    if (count == kSize && key >= cost[count - 1]) return;
    int i = count < kSize ? count++ : count - 1;
    while (i > 0 && cost[i - 1] > key) {
      node[i] = node[i - 1];
      value[i] = value[i - 1];
      cost[i] = cost[i - 1];
      --i;
    }
    node[i] = in;
    value[i] = v;
    cost[i] = key;
  }
};

// Backtrace along unknown nodes of one machine to a free controllable source. The greedy
// choice comes first; where it runs into a dead end, the other inputs are tried in order,
// within a budget of visited nodes.
bool Generator::backtrace(uint32_t node, Value target, int rail, uint32_t& budget, uint32_t& source,
                          Value& value) const {
  for (;;) {
    if (budget == 0) return false;
    --budget;
    if (rail_of(value_[node], rail) != VX) return false;
    const Node& item = model_.nodes[node];
    const uint32_t* fanin = model_.fanins.data() + item.fanin_begin;
    Ranked ranked;
    switch (item.op) {
      case Op::Input:
        if (!controllable(item.source) || good_of(value_[node]) != VX) return false;
        source = item.source;
        value = target;
        return true;

      case Op::Const0:
      case Op::Const1:
        return false;

      case Op::Buf:
        node = fanin[0];
        continue;

      case Op::Not:
        node = fanin[0];
        target = opposite(target);
        continue;

      case Op::And:
      case Op::Nand:
      case Op::Or:
      case Op::Nor: {
        bool and_type = item.op == Op::And || item.op == Op::Nand;
        bool inverting = item.op == Op::Nand || item.op == Op::Nor;
        Value controlling = and_type ? V0 : V1;
        bool one_input = (inverting ? opposite(target) : target) == controlling;
        Value next = one_input ? controlling : opposite(controlling);
        const std::vector<uint32_t>& cost = next == V0 ? level_.cost0 : level_.cost1;

        // One controlling input: the easiest first. Every input passing: the hardest first.
        for (uint32_t i = 0; i < item.fanin_count; ++i) {
          uint32_t in = fanin[i];
          if (rail_of(value_[in], rail) != VX) continue;
          if (cost[in] >= kInfinite) {
            if (one_input) continue;
            return false;
          }
          ranked.offer(in, next, one_input ? cost[in] : kInfinite - cost[in]);
        }
        break;
      }

      case Op::Xor:
      case Op::Xnor: {
        int parity = item.op == Op::Xnor ? 1 : 0;
        uint32_t unknown = 0, last = kNone;
        for (uint32_t i = 0; i < item.fanin_count; ++i) {
          Value v = rail_of(value_[fanin[i]], rail);
          if (v == VX) {
            ++unknown;
            last = fanin[i];
          } else {
            parity ^= v == V1;
          }
        }
        if (unknown == 1) {
          node = last;
          target = ((target == V1) ^ parity) ? V1 : V0;
          continue;
        }
        for (uint32_t i = 0; i < item.fanin_count; ++i) {
          uint32_t in = fanin[i];
          if (rail_of(value_[in], rail) != VX) continue;
          uint32_t cost0 = level_.cost0[in], cost1 = level_.cost1[in];
          if (cost0 >= kInfinite && cost1 >= kInfinite) return false;
          if (cost0 < kInfinite) ranked.offer(in, V0, cost0);
          if (cost1 < kInfinite) ranked.offer(in, V1, cost1);
        }
        break;
      }
    }

    if (ranked.count == 0) return false;
    for (int i = 0; i + 1 < ranked.count; ++i) {
      if (backtrace(ranked.node[i], ranked.value[i], rail, budget, source, value)) return true;
    }
    node = ranked.node[ranked.count - 1];
    target = ranked.value[ranked.count - 1];
  }
}

// Objective on a D-frontier gate: a non-controlling value on an unknown input, the hardest
// first, in the good machine and then in the faulty one
bool Generator::propagate_through(uint32_t gate, uint32_t& source, Value& value) const {
  const Node& item = model_.nodes[gate];
  const uint32_t* fanin = model_.fanins.data() + item.fanin_begin;
  Value passing;
  switch (item.op) {
    case Op::And:
    case Op::Nand:
      passing = V1;
      break;
    case Op::Or:
    case Op::Nor:
      passing = V0;
      break;
    case Op::Xor:
    case Op::Xnor:
      passing = VX;
      break;
    default:
      return false;
  }

  uint32_t budget = kBacktraceBudget;
  for (int rail = 0; rail < 2; ++rail) {
    Ranked ranked;
    for (uint32_t i = 0; i < item.fanin_count; ++i) {
      uint32_t in = fanin[i];
      if (rail_of(value_[in], rail) != VX) continue;
      uint32_t cost0 = level_.cost0[in], cost1 = level_.cost1[in];
      if (passing == VX) {
        // Any known value passes an XOR, so take the cheaper
        uint32_t cost = std::min(cost0, cost1);
        if (cost < kInfinite) ranked.offer(in, cost0 <= cost1 ? V0 : V1, cost);
      } else {
        uint32_t cost = passing == V1 ? cost1 : cost0;
        if (cost < kInfinite) ranked.offer(in, passing, kInfinite - cost);
      }
    }
    for (int i = 0; i < ranked.count; ++i) {
      if (backtrace(ranked.node[i], ranked.value[i], rail, budget, source, value)) return true;
    }
  }
  return false;
}

// Any free controllable source that can still change the node: the fallback that keeps the
// search complete when the backtrace stops at an uncontrolled input. Nodes outside the fault
// cone that stay X under every assignment pass no change on, so they are not entered.
bool Generator::free_source(uint32_t start, uint32_t& source, Value& value) {
  std::vector<uint32_t>& visit = scratch_.reach_visit;
  uint32_t epoch = next_epoch(visit, scratch_.reach_epoch);
  std::vector<uint32_t>& stack = scratch_.stack;
  stack.clear();
  stack.push_back(start);
  visit[start] = epoch;
  while (!stack.empty()) {
    uint32_t node = stack.back();
    stack.pop_back();
    const Node& item = model_.nodes[node];
    if (item.op == Op::Input) {
      if (controllable(item.source) && good_of(value_[node]) == VX) {
        source = item.source;
        value = V0;
        return true;
      }
      continue;
    }
    for (uint32_t i = 0; i < item.fanin_count; ++i) {
      uint32_t in = model_.fanins[item.fanin_begin + i];
      if (visit[in] == epoch || !any_unknown(value_[in])) continue;
      visit[in] = epoch;
      if (!scratch_.in_cone[in] && never_known(in)) continue;
      stack.push_back(in);
    }
  }
  return false;
}

bool Generator::choose(uint32_t node, Value target, int rail, uint32_t& source, Value& value) {
  uint32_t budget = kBacktraceBudget;
  return backtrace(node, target, rail, budget, source, value) || free_source(node, source, value);
}

// One PODEM step: detection, a proof that this branch fails, or the next decision
Generator::Step Generator::step(uint32_t& source, Value& value) {
  // Launch and activation
  bool launch_pending = false;
  if (launch_node_ != kNone) {
    Value launch = good_of(value_[launch_node_]);
    if (launch == opposite(fault_value_)) return Step::Fail;
    launch_pending = launch == VX;
  }
  Value site = good_of(value_[fault_node_]);
  if (site == fault_value_) return Step::Fail;

  if (site == VX) {
    uint32_t epoch = next_epoch(scratch_.visit, scratch_.visit_epoch);
    if (!path_to_observe(fault_node_, epoch)) return Step::Fail;
    bool found = launch_pending ? choose(launch_node_, fault_value_, 0, source, value)
                                : choose(fault_node_, opposite(fault_value_), 0, source, value);
    return found ? Step::Decide : Step::Fail;
  }

  // Required values before the D-frontier, so that a conflict among them shows near the top of
  // the decision tree rather than below every propagation choice
  uint32_t required = kNone;
  for (uint32_t node : scratch_.needed) {
    Value wanted = static_cast<Value>(scratch_.need[node] - 1);
    Value known = good_of(value_[node]);
    if (known == opposite(wanted)) return Step::Fail;
    if (known == VX && required == kNone) required = node;
  }

  // Effect region and D-frontier
  std::vector<uint32_t>& visit = scratch_.visit;
  uint32_t epoch = next_epoch(visit, scratch_.visit_epoch);
  std::vector<uint32_t>& stack = scratch_.stack;
  std::vector<uint32_t>& frontier = scratch_.frontier;
  stack.clear();
  frontier.clear();
  stack.push_back(fault_node_);
  visit[fault_node_] = epoch;
  bool detected = false;
  while (!stack.empty() && !detected) {
    uint32_t node = stack.back();
    stack.pop_back();
    if (data_.observe_level[node] <= relax_) {
      detected = true;
      break;
    }
    const Node& item = model_.nodes[node];
    for (uint32_t k = 0; k < item.fanout_count; ++k) {
      uint32_t fanout = model_.fanouts[item.fanout_begin + k];
      if (visit[fanout] == epoch || data_.reach_level[fanout] > relax_) continue;
      visit[fanout] = epoch;
      uint8_t v = value_[fanout];
      if (is_effect(v)) {
        stack.push_back(fanout);
      } else if (!settled_equal(v)) {
        frontier.push_back(fanout);
      }
    }
  }

  if (detected) {
    if (!launch_pending) return Step::Detected;
    return choose(launch_node_, fault_value_, 0, source, value) ? Step::Decide : Step::Fail;
  }
  if (required != kNone) {
    Value wanted = static_cast<Value>(scratch_.need[required] - 1);
    return choose(required, wanted, 0, source, value) ? Step::Decide : Step::Fail;
  }

  // Frontier gates nearest an observe point first
  const std::vector<uint32_t>& observe_cost = level_.observe_cost;
  std::sort(frontier.begin(), frontier.end(), [&](uint32_t a, uint32_t b) {
    return observe_cost[a] != observe_cost[b] ? observe_cost[a] < observe_cost[b] : a < b;
  });

  std::vector<uint32_t>& open = scratch_.open;
  open.clear();
  uint32_t path_epoch = next_epoch(visit, scratch_.visit_epoch);
  for (size_t i = 0; i < frontier.size(); ++i) {
    uint32_t gate = frontier[i];
    if (!passes(gate) || !path_to_observe(gate, path_epoch)) continue;
    if (launch_pending) return choose(launch_node_, fault_value_, 0, source, value) ? Step::Decide : Step::Fail;
    if (propagate_through(gate, source, value)) return Step::Decide;
    open.push_back(gate);

    // The marks of a search that found a path are not dead ends
    path_epoch = next_epoch(visit, scratch_.visit_epoch);
  }

  // No backtrace got through: any source that can still change a gate with a path
  for (uint32_t gate : open) {
    if (free_source(gate, source, value)) return Step::Decide;
  }
  return Step::Fail;
}

Outcome Generator::run(const Fault& fault, uint32_t backtrack_limit, Cube& cube) {
  scratch_.clean = false;
  state_.consistent = false;
  apply_cube(cube);
  size_t cube_mark = state_.trail.size();

  fault_value_ = fault.value;
  stuck_rails_ = faulty_rails(fault.value);
  const Site& site = model_.sites[fault.site];
  fault_node_ = site.node[model_.frames - 1];
  launch_node_ = model_.frames > 1 ? site.node[0] : kNone;
  mark_cone();
  Outcome outcome = collect_requirements() ? search(backtrack_limit, cube) : Outcome::Untestable;

  // Back to the cube's values
  fault_node_ = kNone;
  undo(cube_mark);
  clear_marks();
  state_.consistent = true;
  scratch_.clean = true;
  return outcome;
}

Outcome Generator::search(uint32_t backtrack_limit, Cube& cube) {
  // Fault injection and required sources
  uint8_t injected = (value_[fault_node_] & kGoodRails) | stuck_rails_;
  if (injected != value_[fault_node_]) set(fault_node_, injected);
  imply();
  for (const auto& [source, value] : scratch_.forced) assign(source, value);

  std::vector<Decision>& decisions = scratch_.decisions;
  decisions.clear();
  uint32_t backtracks = 0;
  for (;;) {
    uint32_t source = kNone;
    Value value = VX;
    Step next = step(source, value);
    if (next == Step::Detected) {
      if (cube.source_values.size() < model_.sources.size()) cube.source_values.resize(model_.sources.size(), VX);
      for (const auto& [forced, forced_value] : scratch_.forced) cube.source_values[forced] = forced_value;
      for (const Decision& decision : decisions) cube.source_values[decision.source] = decision.value;
      return Outcome::Detected;
    }
    if (next == Step::Decide) {
      decisions.push_back({source, value, false, state_.trail.size()});
      assign(source, value);
      continue;
    }

    // Backtrack
    while (!decisions.empty() && decisions.back().flipped) {
      undo(decisions.back().trail_mark);
      decisions.pop_back();
    }
    if (decisions.empty()) return Outcome::Untestable;
    if (backtracks >= backtrack_limit) return Outcome::Aborted;
    ++backtracks;
    Decision& last = decisions.back();
    undo(last.trail_mark);
    last.value = opposite(last.value);
    last.flipped = true;
    assign(last.source, last.value);
  }
}

Scratch& scratch_for(const std::shared_ptr<ModelData>& data, const LevelData& level, const Model& model, Relax relax) {
  thread_local Scratch scratch;
  size_t count = model.nodes.size();
  if (scratch.data != data) {
    scratch.data = data;
    for (LevelState& state : scratch.level) state = LevelState();
    scratch.queued.assign(count, 0);
    scratch.in_cone.assign(count, 0);
    scratch.need.assign(count, 0);
    scratch.position.assign(count, 0);
    scratch.visit.assign(count, 0);
    scratch.reach_visit.assign(count, 0);
    scratch.visit_epoch = scratch.reach_epoch = 0;
    scratch.clean = true;
  }

  // A call that ended in an exception leaves its marks behind
  if (!scratch.clean) {
    std::fill(scratch.queued.begin(), scratch.queued.end(), 0);
    std::fill(scratch.in_cone.begin(), scratch.in_cone.end(), 0);
    std::fill(scratch.need.begin(), scratch.need.end(), 0);
    scratch.heap.clear();
    scratch.cone.clear();
    scratch.needed.clear();
    scratch.clean = true;
  }

  LevelState& state = scratch.level[relax];
  if (!state.consistent) {
    state.value = level.baseline;
    state.trail.clear();
    state.applied.assign(model.sources.size(), VX);
    state.consistent = true;
  }
  return scratch;
}

bool valid_fault(const Model& model, const Fault& fault) {
  if (model.frames != 1 && model.frames != 2) return false;
  if (fault.site >= model.sites.size() || (fault.value != V0 && fault.value != V1)) return false;
  const Site& site = model.sites[fault.site];
  for (int frame = 0; frame < model.frames; ++frame) {
    if (site.node[frame] >= model.nodes.size()) return false;
  }
  return true;
}

}  // namespace

Outcome generate(const Model& model, const Fault& fault, Relax relax, uint32_t backtrack_limit, Cube& cube) {
  // A malformed fault is neither detected nor proved untestable
  if (!valid_fault(model, fault)) return Outcome::Aborted;
  if (relax >= kRelaxLevels) relax = kPorts;

  std::shared_ptr<ModelData> data = find_model_data(model);
  uint32_t site_node = model.sites[fault.site].node[model.frames - 1];
  if (data->reach_level[site_node] > relax) return Outcome::Untestable;

  const LevelData& level = level_data(model, *data, relax);
  Scratch& scratch = scratch_for(data, level, model, relax);
  Generator generator(model, *data, level, relax, scratch);
  return generator.run(fault, backtrack_limit, cube);
}

}  // namespace atpg
