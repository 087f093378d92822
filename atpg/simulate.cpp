#include "simulate.h"

#include <algorithm>
#include <functional>

namespace atpg {

namespace {

template <typename Get>
inline Word evaluate(const Node& node, const uint32_t* fanins, Get get) {
  Word r;
  switch (node.op) {
    case Op::Input:
      return r;
    case Op::Const0:
      r.zero = ~0ull;
      return r;
    case Op::Const1:
      r.one = ~0ull;
      return r;
    case Op::Buf:
      return get(fanins[0]);
    case Op::Not: {
      Word a = get(fanins[0]);
      r.zero = a.one;
      r.one = a.zero;
      return r;
    }
    case Op::And:
    case Op::Nand: {
      r.one = ~0ull;
      r.zero = 0;
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        Word a = get(fanins[k]);
        r.one &= a.one;
        r.zero |= a.zero;
      }
      if (node.op == Op::Nand) std::swap(r.zero, r.one);
      return r;
    }
    case Op::Or:
    case Op::Nor: {
      r.one = 0;
      r.zero = ~0ull;
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        Word a = get(fanins[k]);
        r.one |= a.one;
        r.zero &= a.zero;
      }
      if (node.op == Op::Nor) std::swap(r.zero, r.one);
      return r;
    }
    case Op::Xor:
    case Op::Xnor: {
      r = get(fanins[0]);
      for (uint32_t k = 1; k < node.fanin_count; ++k) {
        Word b = get(fanins[k]);
        Word x;
        x.zero = (r.zero & b.zero) | (r.one & b.one);
        x.one = (r.zero & b.one) | (r.one & b.zero);
        r = x;
      }
      if (node.op == Op::Xnor) std::swap(r.zero, r.one);
      return r;
    }
  }
  return r;
}

}  // namespace

Word evaluate_node(const Model& model, uint32_t index, const std::vector<Word>& values) {
  const Node& node = model.nodes[index];
  return evaluate(node, model.fanins.data() + node.fanin_begin, [&](uint32_t i) { return values[i]; });
}

Simulator::Simulator(const Model& model, Relax level) : model_(model) {
  size_t n = model.nodes.size();
  observed_.assign(n, 0);
  for (const auto& o : model.observes)
    if (o.observed_from <= level) observed_[o.node] = 1;
  reach_.assign(n, 0);
  for (size_t i = n; i-- > 0;) {
    if (observed_[i]) {
      reach_[i] = 1;
      continue;
    }
    const Node& node = model.nodes[i];
    for (uint32_t k = 0; k < node.fanout_count; ++k)
      if (reach_[model.fanouts[node.fanout_begin + k]]) {
        reach_[i] = 1;
        break;
      }
  }
}

void Simulator::good(const Batch& batch, std::vector<Word>& values) const {
  size_t n = model_.nodes.size();
  values.resize(n);
  const uint32_t* fanins = model_.fanins.data();
  for (size_t i = 0; i < n; ++i) {
    const Node& node = model_.nodes[i];
    if (node.op == Op::Input) {
      values[i] = batch.sources[node.source];
      continue;
    }
    values[i] = evaluate(node, fanins + node.fanin_begin, [&](uint32_t f) { return values[f]; });
  }
}

Simulator::Scratch Simulator::make_scratch() const {
  Scratch s;
  s.faulty.resize(model_.nodes.size());
  s.stamp.assign(model_.nodes.size(), 0);
  s.heap.reserve(1024);
  return s;
}

void Simulator::detect(const Fault& fault, const std::vector<Word>& good, uint64_t valid, Scratch& s,
                       uint64_t& detected, uint64_t& possible) const {
  detected = possible = 0;
  const Site& site = model_.sites[fault.site];
  bool transition = model_.model == FaultModel::Transition;
  uint32_t node = transition ? site.node[1] : site.node[0];
  if (!reach_[node]) return;

  Word stuck = word_of(fault.value);
  Word g = good[node];
  Word f = stuck;
  if (transition) {
    // Only patterns that hold the old value in the launch frame launch the fault
    const Word& launch = good[site.node[0]];
    uint64_t mask = fault.value == V0 ? launch.zero : launch.one;
    f.zero = (stuck.zero & mask) | (g.zero & ~mask);
    f.one = (stuck.one & mask) | (g.one & ~mask);
  }
  if (((f.zero ^ g.zero) | (f.one ^ g.one)) & valid) {
  } else {
    return;
  }

  if (++s.epoch == 0) {
    std::fill(s.stamp.begin(), s.stamp.end(), 0);
    s.epoch = 1;
  }
  uint32_t epoch = s.epoch;
  // stamp: epoch*2 = value set, epoch*2+1 = queued (values kept in separate arrays of flags)
  auto& faulty = s.faulty;
  auto& stamp = s.stamp;
  auto& heap = s.heap;
  heap.clear();

  auto observe = [&](uint32_t n, const Word& fv) {
    if (!observed_[n]) return;
    const Word& gv = good[n];
    detected |= ((gv.zero & fv.one) | (gv.one & fv.zero)) & valid;
    possible |= ((gv.zero | gv.one) & ~(fv.zero | fv.one)) & valid;
  };
  auto push_fanouts = [&](uint32_t n) {
    const Node& nd = model_.nodes[n];
    for (uint32_t k = 0; k < nd.fanout_count; ++k) {
      uint32_t o = model_.fanouts[nd.fanout_begin + k];
      if (stamp[o] == epoch || !reach_[o]) continue;
      stamp[o] = epoch;
      faulty[o] = good[o];   // placeholder until evaluated; marks the node as pending
      heap.push_back(o);
      std::push_heap(heap.begin(), heap.end(), std::greater<uint32_t>());
    }
  };

  // Faulty values live in faulty[] for nodes stamped this epoch; a stamped node not yet
  // evaluated still holds its good value there, which is what its readers must see until then.
  stamp[node] = epoch;
  faulty[node] = f;
  observe(node, f);
  push_fanouts(node);

  const uint32_t* fanins = model_.fanins.data();
  auto get = [&](uint32_t i) -> Word { return stamp[i] == epoch ? faulty[i] : good[i]; };
  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end(), std::greater<uint32_t>());
    uint32_t n = heap.back();
    heap.pop_back();
    const Node& nd = model_.nodes[n];
    Word v = evaluate(nd, fanins + nd.fanin_begin, get);
    faulty[n] = v;
    if (v == good[n]) continue;
    observe(n, v);
    push_fanouts(n);
  }
  possible &= ~detected;
}

}  // namespace atpg
