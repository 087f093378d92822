#include "faults.h"

#include <algorithm>
#include <climits>
#include <functional>
#include <map>

#include "common.h"

namespace atpg {

namespace {

struct UnionFind {
  std::vector<uint32_t> parent;
  explicit UnionFind(size_t n) : parent(n) {
    for (size_t i = 0; i < n; ++i) parent[i] = static_cast<uint32_t>(i);
  }
  uint32_t find(uint32_t x) {
    while (parent[x] != x) {
      parent[x] = parent[parent[x]];
      x = parent[x];
    }
    return x;
  }
  void unite(uint32_t a, uint32_t b) {
    a = find(a);
    b = find(b);
    if (a == b) return;
    if (b < a) std::swap(a, b);
    parent[b] = a;   // the smaller ID stays the root
  }
};

uint32_t site_of(const Design& d, uint32_t cell, int pin) {
  for (uint32_t s = d.cell_site_begin[cell]; s < d.cell_site_begin[cell + 1]; ++s)
    if (d.site_pin[s] == pin) return s;
  return kNone;
}

}  // namespace

std::string collapsing_rule(FaultModel model) {
  if (model == FaultModel::StuckAt)
    return "stuck-at equivalence: an input pin at v is merged with the output at w where v on that pin forces the "
           "output of a single-output combinational cell to w (from its truth table), and an output whose net has "
           "exactly one load pin and no port is merged with that load pin";
  return "transition equivalence: the input and output of a buffer (same old value) or inverter (opposite old "
         "value), and an output whose net has exactly one load pin and no port with that load pin";
}

void make_faults(Design& d) {
  Model& m = d.model;
  size_t sites = m.sites.size();
  m.faults.resize(sites * 2);
  for (size_t s = 0; s < sites; ++s)
    for (int v = 0; v < 2; ++v) m.faults[2 * s + v] = {static_cast<uint32_t>(s), v ? V1 : V0, static_cast<uint32_t>(2 * s + v)};

  UnionFind classes(m.faults.size());
  bool stuck = m.model == FaultModel::StuckAt;
  const auto& cells = d.netlist.cells;
  for (uint32_t c = 0; c < cells.size(); ++c) {
    CellRole r = d.role[c];
    if (r != CellRole::Logic && r != CellRole::Buffer && r != CellRole::Inverter) continue;
    const LibraryCell& t = *cells[c].type;
    int outputs = 0, out = -1;
    for (size_t p = 0; p < t.pins.size(); ++p)
      if (t.pins[p].direction == PinDirection::Output) {
        ++outputs;
        out = static_cast<int>(p);
      }
    if (outputs != 1 || t.truth.empty() || t.truth[out].empty()) continue;
    uint32_t out_site = site_of(d, c, out);
    const auto& table = t.truth[out];
    int n = static_cast<int>(t.truth_inputs.size());
    for (int k = 0; k < n; ++k) {
      uint32_t in_site = site_of(d, c, t.truth_inputs[k]);
      if (!stuck) {
        if (r == CellRole::Buffer || r == CellRole::Inverter)
          for (int v = 0; v < 2; ++v) classes.unite(2 * in_site + v, 2 * out_site + (r == CellRole::Inverter ? 1 - v : v));
        continue;
      }
      for (int v = 0; v < 2; ++v) {
        int forced = -1;
        bool constant = true;
        for (uint32_t a = 0; a < table.size() && constant; ++a) {
          if (((a >> k) & 1) != static_cast<uint32_t>(v)) continue;
          if (forced < 0) forced = table[a];
          else if (forced != table[a]) constant = false;
        }
        if (constant && forced >= 0) classes.unite(2 * in_site + v, 2 * out_site + forced);
      }
    }
  }

  // Fanout-free stems
  for (uint32_t c = 0; c < cells.size(); ++c) {
    CellRole r = d.role[c];
    if (r == CellRole::Macro || r == CellRole::Empty) continue;
    const LibraryCell& t = *cells[c].type;
    for (size_t p = 0; p < t.pins.size(); ++p) {
      if (t.pins[p].direction != PinDirection::Output) continue;
      uint32_t net = cells[c].pin_net[p];
      if (net == kNone || net < 2 || !d.net_output_ports[net].empty()) continue;
      if (d.load_begin[net + 1] - d.load_begin[net] != 1) continue;
      auto [load_cell, load_pin] = d.loads[d.load_begin[net]];
      CellRole lr = d.role[load_cell];
      if (lr == CellRole::Macro || lr == CellRole::Empty) continue;
      uint32_t a = site_of(d, c, static_cast<int>(p)), b = site_of(d, load_cell, static_cast<int>(load_pin));
      for (int v = 0; v < 2; ++v) classes.unite(2 * a + v, 2 * b + v);
    }
  }
  for (size_t f = 0; f < m.faults.size(); ++f) m.faults[f].representative = classes.find(static_cast<uint32_t>(f));
}

// Chain test

namespace {

constexpr int32_t kNever = INT32_MAX;

inline Value and3(Value a, Value b) {
  if (a == V0 || b == V0) return V0;
  if (a == V1 && b == V1) return V1;
  return VX;
}
inline Value or3(Value a, Value b) {
  if (a == V1 || b == V1) return V1;
  if (a == V0 && b == V0) return V0;
  return VX;
}
inline Value not3(Value a) { return a == VX ? VX : a == V0 ? V1 : V0; }
inline Value choose(Value select, Value one, Value zero) {
  if (select == V1) return one;
  if (select == V0) return zero;
  return one == zero ? one : VX;
}

// Stream bit applied at cycle t: 0,0,1,1,...
inline int stream(int64_t t) { return ((t % 4) + 4) % 4 >= 2 ? 1 : 0; }

// Three-valued shift simulation by phase. Every flop's value in the shift is either unknown
// or the value it holds once the stream has filled the chain, and the stream repeats every four
// cycles. So each node has, per phase, a steady value and the first cycle from which it is
// known, and one pass over the model per phase gives every cycle of the chain test.
struct ShiftValues {
  std::vector<Value> value[4];
  std::vector<int32_t> from[4];

  Value at(uint32_t node, int64_t t) const {
    int phase = static_cast<int>(t & 3);
    return t >= from[phase][node] ? value[phase][node] : VX;
  }
};

ShiftValues simulate_shift(const Design& d) {
  const Model& m = d.model;
  size_t n = m.nodes.size();
  ShiftValues s;
  std::vector<int32_t> flop_position(m.flops.size());
  for (int phase = 0; phase < 4; ++phase) {
    auto& value = s.value[phase];
    auto& from = s.from[phase];
    value.assign(n, VX);
    from.assign(n, kNever);
    for (size_t i = 0; i < n; ++i) {
      const Node& node = m.nodes[i];
      if (node.frame != 0) continue;
      Value v = VX;
      int32_t t = kNever;
      switch (node.op) {
        case Op::Input: {
          const Source& source = m.sources[node.source];
          if (source.kind == SourceKind::ScanFlop) {
            const Flop& flop = m.flops[source.flop];
            int bit = stream(phase - 1 - static_cast<int64_t>(flop.position)) ^ d.flop_parity[source.flop];
            v = bit ? V0 : V1;   // the source is QN, the complement of the bit held
            t = static_cast<int32_t>(flop.position) + 1;
          } else if (source.kind == SourceKind::Port) {
            if (source.name == d.options.scan_enable) {
              v = V1;
              t = 0;
            } else if (source.fixed != VX) {
              v = source.fixed;
              t = 0;
            } else if (source.name.rfind("scan_in[", 0) == 0 || source.name.rfind("scan_ret_in[", 0) == 0) {
              v = stream(phase) ? V1 : V0;
              t = 0;
            }
          }
          break;
        }
        case Op::Const0: v = V0; t = 0; break;
        case Op::Const1: v = V1; t = 0; break;
        default: {
          const uint32_t* fanins = m.fanins.data() + node.fanin_begin;
          uint32_t count = node.fanin_count;
          Op op = node.op;
          bool invert = op == Op::Not || op == Op::Nand || op == Op::Nor || op == Op::Xnor;
          if (op == Op::Buf || op == Op::Not) {
            v = value[fanins[0]];
            t = from[fanins[0]];
          } else if (op == Op::And || op == Op::Nand || op == Op::Or || op == Op::Nor) {
            Value control = (op == Op::And || op == Op::Nand) ? V0 : V1;
            int32_t earliest = kNever, latest = 0;
            bool controlled = false, unknown = false;
            for (uint32_t k = 0; k < count; ++k) {
              Value a = value[fanins[k]];
              if (a == control) {
                controlled = true;
                earliest = std::min(earliest, from[fanins[k]]);
              } else if (a == VX) {
                unknown = true;
              } else {
                latest = std::max(latest, from[fanins[k]]);
              }
            }
            if (controlled) {
              v = control;
              t = earliest;
            } else if (!unknown) {
              v = control == V0 ? V1 : V0;
              t = latest;
            }
          } else if (op == Op::Xor || op == Op::Xnor) {
            int parity = 0;
            int32_t latest = 0;
            bool unknown = false;
            for (uint32_t k = 0; k < count; ++k) {
              Value a = value[fanins[k]];
              if (a == VX) unknown = true;
              else parity ^= a == V1;
              latest = std::max(latest, from[fanins[k]]);
            }
            if (!unknown) {
              v = parity ? V1 : V0;
              t = latest;
            }
          }
          if (invert) v = not3(v);
          if (v == VX) t = kNever;
          break;
        }
      }
      value[i] = v;
      from[i] = t;
    }
  }
  return s;
}

// Steady value and first known cycle of one node per phase, with some flops unknown. This
// over-approximates a faulty shift in which those flops may hold anything.
class ConeEvaluator {
 public:
  ConeEvaluator(const Design& d, const ShiftValues& shift) : d_(d), shift_(shift) {
    size_t n = d.model.nodes.size();
    stamp_.assign(n, 0);
    for (int p = 0; p < 4; ++p) {
      value_[p].assign(n, VX);
      from_[p].assign(n, kNever);
    }
  }

  // unknown(flop) tells which scan flops to treat as unknown
  template <typename Unknown>
  void evaluate(uint32_t target, Unknown unknown, Value value[4], int32_t from[4]) {
    const Model& m = d_.model;
    ++epoch_;
    cone_.clear();
    stack_.assign(1, target);
    stamp_[target] = epoch_;
    while (!stack_.empty()) {
      uint32_t i = stack_.back();
      stack_.pop_back();
      cone_.push_back(i);
      const Node& node = m.nodes[i];
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        uint32_t f = m.fanins[node.fanin_begin + k];
        if (stamp_[f] != epoch_) {
          stamp_[f] = epoch_;
          stack_.push_back(f);
        }
      }
    }
    std::sort(cone_.begin(), cone_.end());
    for (uint32_t i : cone_) {
      const Node& node = m.nodes[i];
      for (int phase = 0; phase < 4; ++phase) {
        Value v = shift_.value[phase][i];
        int32_t t = shift_.from[phase][i];
        if (node.op == Op::Input) {
          const Source& source = m.sources[node.source];
          if (source.kind == SourceKind::ScanFlop && unknown(source.flop)) {
            v = VX;
            t = kNever;
          }
        } else if (node.op != Op::Const0 && node.op != Op::Const1) {
          combine(node, phase, v, t);
        }
        value_[phase][i] = v;
        from_[phase][i] = t;
      }
    }
    for (int phase = 0; phase < 4; ++phase) {
      value[phase] = value_[phase][target];
      from[phase] = from_[phase][target];
    }
  }

 private:
  const Design& d_;
  const ShiftValues& shift_;
  std::vector<uint32_t> stamp_, cone_, stack_;
  uint32_t epoch_ = 0;
  std::vector<Value> value_[4];
  std::vector<int32_t> from_[4];

  void combine(const Node& node, int phase, Value& v, int32_t& t) {
    const uint32_t* fanins = d_.model.fanins.data() + node.fanin_begin;
    Op op = node.op;
    auto& value = value_[phase];
    auto& from = from_[phase];
    bool invert = op == Op::Not || op == Op::Nand || op == Op::Nor || op == Op::Xnor;
    v = VX;
    t = kNever;
    if (op == Op::Buf || op == Op::Not) {
      v = value[fanins[0]];
      t = from[fanins[0]];
    } else if (op == Op::And || op == Op::Nand || op == Op::Or || op == Op::Nor) {
      Value control = (op == Op::And || op == Op::Nand) ? V0 : V1;
      int32_t earliest = kNever, latest = 0;
      bool controlled = false, unknown = false;
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        Value a = value[fanins[k]];
        if (a == control) {
          controlled = true;
          earliest = std::min(earliest, from[fanins[k]]);
        } else if (a == VX) {
          unknown = true;
        } else {
          latest = std::max(latest, from[fanins[k]]);
        }
      }
      if (controlled) {
        v = control;
        t = earliest;
      } else if (!unknown) {
        v = control == V0 ? V1 : V0;
        t = latest;
      }
    } else if (op == Op::Xor || op == Op::Xnor) {
      int parity = 0;
      int32_t latest = 0;
      bool unknown = false;
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        Value a = value[fanins[k]];
        if (a == VX) unknown = true;
        else parity ^= a == V1;
        latest = std::max(latest, from[fanins[k]]);
      }
      if (!unknown) {
        v = parity ? V1 : V0;
        t = latest;
      }
    }
    if (invert) v = not3(v);
    if (v == VX) t = kNever;
  }
};

bool evaluate_enable(const std::string& text, bool clock_high) {
  Expression e = parse_function(text);
  std::function<bool(int)> eval = [&](int term) -> bool {
    const auto& t = e.terms[term];
    switch (t.kind) {
      case Expression::Variable: return clock_high;
      case Expression::Zero: return false;
      case Expression::One: return true;
      case Expression::Not: return !eval(t.operands[0]);
      case Expression::And:
        for (int o : t.operands)
          if (!eval(o)) return false;
        return true;
      case Expression::Or:
        for (int o : t.operands)
          if (eval(o)) return true;
        return false;
      case Expression::Xor: {
        bool r = false;
        for (int o : t.operands) r ^= eval(o);
        return r;
      }
    }
    return false;
  };
  return eval(e.root);
}

}  // namespace

ChainTestResult run_chain_test(const Design& d) {
  const Model& m = d.model;
  const auto& cells = d.netlist.cells;
  ChainTestResult result;
  result.detected.assign(m.faults.size(), 0);
  ShiftValues shift = simulate_shift(d);
  int64_t longest = d.longest_chain;
  int64_t cycles = 2 * longest;
  result.cycles = static_cast<uint64_t>(cycles);

  // The chains must carry the stream in this model, or nothing below holds
  const auto& output_node = d.output_node;
  for (const auto& chain : d.chains) {
    auto it = output_node.find(chain.scan_out);
    if (it == output_node.end()) throw Error("chain test: no observe point at " + chain.scan_out);
    for (int64_t t = chain.length; t < chain.length + 4; ++t) {
      Value v = shift.at(it->second, t);
      int expected = stream(t - chain.length) ^ chain.parity;
      if (v != (expected ? V1 : V0))
        throw Error("chain test: " + chain.scan_out + " does not carry the stream in the shift simulation (cycle " +
                    std::to_string(t) + ")");
    }
  }

  auto mark = [&](uint32_t site, int value, int& counter) {
    uint32_t f = 2 * site + value;
    if (!result.detected[f]) {
      result.detected[f] = 1;
      ++counter;
    }
  };
  bool stuck = m.model == FaultModel::StuckAt;

  // Scan path: the stream toggles every pin on it
  for (uint32_t s = 0; s < m.sites.size(); ++s)
    if (m.sites[s].scan_path)
      for (int v = 0; v < 2; ++v) mark(s, v, result.scan_path);

  // Clock path: a fault that stops the clock of a chain flop or latch breaks its chain
  std::vector<uint8_t> chain_latch(cells.size(), 0);
  for (const auto& chain : d.chains)
    for (const auto& e : chain.elements)
      if (e.lockup) chain_latch[e.cell] = 1;
  struct Below {
    bool done = false, flops = false;
    std::vector<std::pair<uint32_t, int>> latches;
  };
  std::vector<Below> below(d.netlist.net_count);
  std::function<const Below&(uint32_t)> clock_below = [&](uint32_t net) -> const Below& {
    Below& memo = below[net];
    if (memo.done) return memo;
    Below r;
    r.done = true;
    for (uint32_t l = d.load_begin[net]; l < d.load_begin[net + 1]; ++l) {
      auto [c, p] = d.loads[l];
      const auto& t = *cells[c].type;
      CellRole role = d.role[c];
      if (!t.pins[p].clock && role != CellRole::Buffer && role != CellRole::Inverter) continue;
      if (role == CellRole::ScanFlop) {
        r.flops = true;
      } else if (role == CellRole::Latch && chain_latch[c]) {
        r.latches.push_back({c, 0});
      } else if (role == CellRole::Buffer || role == CellRole::Inverter || role == CellRole::ClockGate) {
        uint32_t out = kNone;
        for (size_t q = 0; q < t.pins.size(); ++q)
          if (t.pins[q].direction == PinDirection::Output) out = cells[c].pin_net[q];
        if (out == kNone || out < 2) continue;
        const Below& sub = clock_below(out);
        r.flops = r.flops || sub.flops;
        for (auto [latch, parity] : sub.latches)
          r.latches.push_back({latch, role == CellRole::Inverter ? parity ^ 1 : parity});
      }
    }
    below[net] = r;
    return below[net];
  };
  for (uint32_t s = 0; s < m.sites.size(); ++s) {
    const Site& site = m.sites[s];
    if (!site.clock_path || site.scan_path) continue;
    uint32_t c = d.site_cell[s];
    int p = d.site_pin[s];
    CellRole role = d.role[c];
    const auto& t = *cells[c].type;
    Below reach;
    int parity = 0;
    if (role == CellRole::ScanFlop) {
      reach.flops = true;
    } else if (role == CellRole::Latch) {
      if (chain_latch[c]) reach.latches.push_back({c, 0});
    } else {
      uint32_t net = cells[c].pin_net[p];
      if (!site.output) {
        if (role == CellRole::ClockGate && !t.pins[p].clock) continue;
        net = kNone;
        for (size_t q = 0; q < t.pins.size(); ++q)
          if (t.pins[q].direction == PinDirection::Output) net = cells[c].pin_net[q];
        if (role == CellRole::Inverter) parity = 1;
      }
      if (net == kNone || net < 2) continue;
      reach = clock_below(net);
    }
    for (int v = 0; v < 2; ++v) {
      bool stops = reach.flops;
      if (!stops)
        for (auto [latch, latch_parity] : reach.latches) {
          // A latch whose clock sticks at its opaque level breaks the chain
          bool level = (v ^ parity ^ latch_parity) != 0;
          if (role == CellRole::ClockGate) {
            stops = true;
            break;
          }
          if (!evaluate_enable(cells[latch].type->enable, level)) {
            stops = true;
            break;
          }
        }
      if (stops) mark(s, v, result.clock_path);
      else if (!reach.latches.empty()) ++result.transparent_latch_clock;
    }
  }
  if (!stuck) return result;

  // Scan enable tree: buffers and inverters fed from the scan enable port
  uint32_t enable_net = d.netlist.ports[d.scan_enable_port].net;
  std::vector<int8_t> tree_parity(d.netlist.net_count, -1);
  std::vector<uint32_t> tree_nets{enable_net};
  tree_parity[enable_net] = 0;
  for (size_t i = 0; i < tree_nets.size(); ++i) {
    uint32_t net = tree_nets[i];
    for (uint32_t l = d.load_begin[net]; l < d.load_begin[net + 1]; ++l) {
      uint32_t c = d.loads[l].first;
      CellRole role = d.role[c];
      if (role != CellRole::Buffer && role != CellRole::Inverter) continue;
      const auto& t = *cells[c].type;
      for (size_t q = 0; q < t.pins.size(); ++q) {
        uint32_t out = cells[c].pin_net[q];
        if (t.pins[q].direction != PinDirection::Output || out == kNone || out < 2 || tree_parity[out] >= 0) continue;
        tree_parity[out] = static_cast<int8_t>(tree_parity[net] ^ (role == CellRole::Inverter));
        tree_nets.push_back(out);
      }
    }
  }

  // Clock gate of each cell, by its test pin
  auto test_pin = [&](uint32_t c) {
    const auto& t = *cells[c].type;
    for (size_t q = 0; q < t.pins.size(); ++q)
      if (t.pins[q].gate_test) return static_cast<int>(q);
    return t.pin_index.count("SE") ? t.pin_index.at("SE") : -1;
  };
  auto enable_pin = [&](uint32_t c) {
    const auto& t = *cells[c].type;
    for (size_t q = 0; q < t.pins.size(); ++q)
      if (t.pins[q].gate_enable) return static_cast<int>(q);
    return -1;
  };
  auto pin_site_node = [&](uint32_t c, int pin) {
    for (uint32_t s = d.cell_site_begin[c]; s < d.cell_site_begin[c + 1]; ++s)
      if (d.site_pin[s] == pin) return m.sites[s].node[0];
    return kNone;
  };

  // Flops gated by each clock gate
  std::map<uint32_t, std::vector<uint32_t>> gated;
  for (uint32_t f = 0; f < m.flops.size(); ++f)
    for (uint32_t g : d.flop_gates[f]) gated[g].push_back(f);
  std::map<uint32_t, uint32_t> chain_of_index;
  for (const auto& chain : d.chains)
    if (!chain.is_return) chain_of_index[chain.index] = chain.length;

  // What a fault on a tree net reaches: flop SE pins, clock gate test pins, other loads
  struct Reach {
    std::vector<std::pair<uint32_t, int>> flops, gates;   // (flop or gate cell, parity)
    bool functional = false;
  };
  std::function<void(uint32_t, int, Reach&)> collect = [&](uint32_t net, int parity, Reach& r) {
    for (uint32_t l = d.load_begin[net]; l < d.load_begin[net + 1]; ++l) {
      auto [c, p] = d.loads[l];
      CellRole role = d.role[c];
      const auto& t = *cells[c].type;
      if (role == CellRole::ScanFlop && t.pins[p].name == "SE") {
        r.flops.push_back({d.cell_flop[c], parity});
      } else if (role == CellRole::ClockGate && static_cast<int>(p) == test_pin(c)) {
        r.gates.push_back({c, parity});
      } else if (role == CellRole::Buffer || role == CellRole::Inverter) {
        uint32_t out = kNone;
        for (size_t q = 0; q < t.pins.size(); ++q)
          if (t.pins[q].direction == PinDirection::Output) out = cells[c].pin_net[q];
        if (out != kNone && out >= 2 && tree_parity[out] >= 0) collect(out, parity ^ (role == CellRole::Inverter), r);
        else r.functional = true;
      } else {
        r.functional = true;
      }
    }
    if (!d.net_output_ports[net].empty()) r.functional = true;
  };

  // First divergence between the faulty and the good shift, per affected flop
  auto diverge = [&](uint32_t f, bool enable_low, const std::vector<uint32_t>& closed_gates, int64_t& when,
                     bool& exact) {
    uint32_t c = d.flop_cell[f];
    const auto& t = *cells[c].type;
    uint32_t d_node = pin_site_node(c, t.pin_index.at("D"));
    uint32_t si_node = pin_site_node(c, t.pin_index.at("SI"));
    uint32_t se_node = pin_site_node(c, t.pin_index.at("SE"));
    uint32_t state = m.sources[m.flops[f].source].node;
    int32_t settle = 0;
    auto note = [&](uint32_t node) {
      for (int ph = 0; ph < 4; ++ph)
        if (shift.from[ph][node] != kNever) settle = std::max(settle, shift.from[ph][node]);
    };
    note(d_node);
    note(si_node);
    note(se_node);
    note(state);
    std::vector<std::pair<uint32_t, uint32_t>> gate_nodes;   // (enable of the gate, ENA pin or kNone)
    for (uint32_t g : d.flop_gates[f]) {
      uint32_t open = d.gate_enable_node.at(g)[0];
      bool closed = std::find(closed_gates.begin(), closed_gates.end(), g) != closed_gates.end();
      uint32_t ena = closed ? pin_site_node(g, enable_pin(g)) : kNone;
      gate_nodes.push_back({open, ena});
      note(open);
      if (ena != kNone) note(ena);
    }
    int64_t end = std::min<int64_t>(cycles, static_cast<int64_t>(settle) + 8);
    for (int64_t cycle = 0; cycle < end; ++cycle) {
      Value old = not3(shift.at(state, cycle));
      Value data = shift.at(d_node, cycle), scan = shift.at(si_node, cycle), select = shift.at(se_node, cycle);
      Value good_gate = V1, faulty_gate = V1;
      for (auto [open, ena] : gate_nodes) {
        good_gate = and3(good_gate, shift.at(open, cycle));
        faulty_gate = and3(faulty_gate, ena == kNone ? shift.at(open, cycle) : shift.at(ena, cycle));
      }
      Value good_next = choose(good_gate, choose(select, scan, data), old);
      Value faulty_next = choose(faulty_gate, choose(enable_low ? V0 : select, scan, data), old);
      if (good_next != faulty_next) {
        when = cycle;
        exact = good_next != VX && faulty_next != VX;
        return;
      }
    }
    when = INT64_MAX;
    exact = false;
  };

  ConeEvaluator cone(d, shift);

  // With SE held low, the affected flops and everything after the first of them in each chain
  // may differ from the good shift, so they are taken as unknown. The last affected flop of a
  // chain then captures its D pin, and when that is known and differs from the bit the good
  // shift brings, the wrong bit travels down fault-free flops to scan_out.
  auto enable_rule = [&](const std::vector<uint32_t>& low_flops, const std::vector<uint32_t>& closed_gates) -> bool {
    std::map<uint32_t, uint32_t> first_position, last;   // chain -> position, chain -> flop
    std::vector<uint32_t> affected = low_flops;
    for (uint32_t g : closed_gates) {
      auto it = gated.find(g);
      if (it != gated.end()) affected.insert(affected.end(), it->second.begin(), it->second.end());
    }
    for (uint32_t f : affected) {
      uint32_t chain = m.flops[f].chain, position = m.flops[f].position;
      auto it = first_position.find(chain);
      if (it == first_position.end() || position < it->second) first_position[chain] = position;
      auto jt = last.find(chain);
      if (jt == last.end() || m.flops[jt->second].position < position) last[chain] = f;
    }
    std::vector<uint8_t> low(m.flops.size(), 0);
    for (uint32_t f : low_flops) low[f] = 1;
    auto unknown = [&](uint32_t flop) {
      auto it = first_position.find(m.flops[flop].chain);
      return it != first_position.end() && m.flops[flop].position >= it->second;
    };
    for (const auto& [chain, f] : last) {
      if (!low[f]) continue;
      bool gate_closed = false;
      for (uint32_t g : d.flop_gates[f])
        if (std::find(closed_gates.begin(), closed_gates.end(), g) != closed_gates.end()) gate_closed = true;
      if (gate_closed) continue;
      uint32_t c = d.flop_cell[f];
      const auto& t = *cells[c].type;
      uint32_t d_node = pin_site_node(c, t.pin_index.at("D"));
      uint32_t si_node = pin_site_node(c, t.pin_index.at("SI"));
      Value value[4];
      int32_t from[4];
      cone.evaluate(d_node, unknown, value, from);
      int64_t length = chain_of_index[chain];
      for (int phase = 0; phase < 4; ++phase) {
        Value scan = shift.value[phase][si_node];
        if (value[phase] == VX || scan == VX || value[phase] == scan) continue;
        int64_t start = std::max<int64_t>(from[phase], shift.from[phase][si_node]);
        int64_t cycle = start + ((phase - start) % 4 + 4) % 4;
        bool open = true;
        for (uint32_t g : d.flop_gates[f])
          if (shift.at(d.gate_enable_node.at(g)[0], cycle) != V1) open = false;
        int64_t arrival = cycle + length - m.flops[f].position;
        if (open && arrival >= length && arrival <= cycles - 1) return true;
      }
    }
    return false;
  };

  // A closed gate alone: exact up to the first cycle at which the faulty shift departs
  auto gate_rule = [&](const std::vector<uint32_t>& closed_gates) -> bool {
    std::map<uint32_t, uint32_t> last;
    std::vector<uint32_t> affected;
    for (uint32_t g : closed_gates) {
      auto it = gated.find(g);
      if (it != gated.end()) affected.insert(affected.end(), it->second.begin(), it->second.end());
    }
    if (affected.empty()) return false;
    for (uint32_t f : affected) {
      auto it = last.find(m.flops[f].chain);
      if (it == last.end() || m.flops[it->second].position < m.flops[f].position) last[m.flops[f].chain] = f;
    }
    int64_t first = INT64_MAX;
    std::vector<std::tuple<uint32_t, int64_t, bool>> times;
    for (uint32_t f : affected) {
      int64_t when;
      bool exact;
      diverge(f, false, closed_gates, when, exact);
      times.emplace_back(f, when, exact);
      first = std::min(first, when);
    }
    if (first == INT64_MAX) return false;
    for (auto [f, when, exact] : times) {
      if (when != first || !exact || last[m.flops[f].chain] != f) continue;
      int64_t length = chain_of_index[m.flops[f].chain];
      int64_t arrival = when + length - m.flops[f].position;
      if (arrival >= length && arrival <= cycles - 1) return true;
    }
    return false;
  };

  auto judge = [&](const std::vector<uint32_t>& low_flops, const std::vector<uint32_t>& closed_gates) -> bool {
    if (low_flops.empty()) return gate_rule(closed_gates);
    return enable_rule(low_flops, closed_gates);
  };

  for (uint32_t s = 0; s < m.sites.size(); ++s) {
    const Site& site = m.sites[s];
    if (site.scan_path) continue;
    uint32_t c = d.site_cell[s];
    int p = d.site_pin[s];
    CellRole role = d.role[c];
    const auto& t = *cells[c].type;
    uint32_t net = cells[c].pin_net[p];
    Reach reach;
    int parity = 0;
    if (role == CellRole::ScanFlop && t.pins[p].name == "SE") {
      reach.flops.push_back({d.cell_flop[c], 0});
    } else if (role == CellRole::ClockGate && p == test_pin(c)) {
      reach.gates.push_back({c, 0});
    } else if ((role == CellRole::Buffer || role == CellRole::Inverter) && net != kNone && net >= 2 && tree_parity[net] >= 0) {
      uint32_t start = net;
      if (!site.output) {
        start = kNone;
        for (size_t q = 0; q < t.pins.size(); ++q)
          if (t.pins[q].direction == PinDirection::Output) start = cells[c].pin_net[q];
        parity = role == CellRole::Inverter;
        if (start == kNone || start < 2) continue;
      }
      collect(start, parity, reach);
    } else {
      continue;
    }
    if (reach.functional) {
      result.enable_tree_skipped += 2;
      continue;
    }
    for (int v = 0; v < 2; ++v) {
      if (result.detected[2 * s + v]) continue;
      std::vector<uint32_t> low_flops, closed;
      for (auto [f, q] : reach.flops)
        if ((v ^ q) == 0) low_flops.push_back(f);
      for (auto [g, q] : reach.gates)
        if ((v ^ q) == 0) closed.push_back(g);
      if (low_flops.empty() && closed.empty()) continue;
      if (judge(low_flops, closed)) {
        if (!closed.empty() && low_flops.empty()) mark(s, v, result.clock_gate);
        else mark(s, v, result.scan_enable);
      }
    }
  }
  return result;
}

}  // namespace atpg
