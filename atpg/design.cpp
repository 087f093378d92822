#include "design.h"

#include <algorithm>
#include <climits>
#include <deque>
#include <fstream>
#include <sstream>
#include <unordered_map>

#include "common.h"

namespace atpg {

const char* value_char(Value v) { return v == V0 ? "0" : v == V1 ? "1" : "X"; }

namespace {

bool is_signal_pin(const LibraryPin& pin) { return pin.direction != PinDirection::Internal; }

// Pins a recipe operand reads
void recipe_support(const LibraryCell& cell, int operand, std::vector<int>& pins) {
  if (operand < 0) {
    int variable = -(operand + 1);
    if (variable < static_cast<int>(cell.pins.size()) && std::find(pins.begin(), pins.end(), variable) == pins.end())
      pins.push_back(variable);
    return;
  }
  for (int o : cell.recipe.gates[operand].operands) recipe_support(cell, o, pins);
}

class Builder {
 public:
  explicit Builder(Design& design) : d_(design), m_(design.model) {}

  void run() {
    connect();
    assign_roles();
    setup_ports();
    trace_clocks();
    trace_chains();
    order_cells();
    make_sites();
    for (int f = 0; f < m_.frames; ++f) build_frame(f);
    finish_nodes();
    assign_units();
  }

 private:
  Design& d_;
  Model& m_;
  std::vector<std::vector<uint32_t>> net_node_;   // per frame
  std::vector<uint32_t> topo_;
  std::vector<uint32_t> flop_state_;              // per model flop, current frame
  std::vector<uint32_t> other_state_;             // per cell, current frame
  uint32_t floating_source_ = kNone;
  std::unordered_map<std::string, uint32_t> port_by_name_;
  std::vector<std::vector<uint32_t>> site_node_;  // per frame

  const FlatNetlist& n() const { return d_.netlist; }

  // Connectivity

  void connect() {
    uint32_t nets = n().net_count;
    d_.driver_cell.assign(nets, kNone);
    d_.driver_pin.assign(nets, kNone);
    d_.driver_port.assign(nets, -1);
    d_.net_output_ports.assign(nets, {});
    std::vector<uint32_t> count(nets + 1, 0);
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      const auto& cell = n().cells[c];
      for (size_t p = 0; p < cell.pin_net.size(); ++p) {
        uint32_t net = cell.pin_net[p];
        if (net == kNone) continue;
        if (cell.type->pins[p].direction == PinDirection::Output) {
          if (net < 2) throw Error(cell.name + ": output " + cell.type->pins[p].name + " drives a constant");
          if (d_.driver_cell[net] != kNone || d_.driver_port[net] >= 0)
            throw Error("net of " + cell.name + "/" + cell.type->pins[p].name + " has two drivers");
          d_.driver_cell[net] = c;
          d_.driver_pin[net] = static_cast<uint32_t>(p);
        } else if (cell.type->pins[p].direction == PinDirection::Input) {
          ++count[net];
        }
      }
    }
    for (uint32_t i = 0; i < n().ports.size(); ++i) {
      const auto& port = n().ports[i];
      port_by_name_[port.name] = i;
      if (port.input) {
        if (d_.driver_cell[port.net] != kNone || d_.driver_port[port.net] >= 0)
          throw Error("input port " + port.name + " shares its net with another driver");
        d_.driver_port[port.net] = static_cast<int32_t>(i);
      } else {
        d_.net_output_ports[port.net].push_back(i);
      }
    }
    d_.load_begin.assign(nets + 1, 0);
    for (uint32_t net = 0; net < nets; ++net) d_.load_begin[net + 1] = d_.load_begin[net] + count[net];
    d_.loads.resize(d_.load_begin[nets]);
    std::vector<uint32_t> fill(d_.load_begin.begin(), d_.load_begin.end() - 1);
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      const auto& cell = n().cells[c];
      for (size_t p = 0; p < cell.pin_net.size(); ++p) {
        uint32_t net = cell.pin_net[p];
        if (net == kNone || cell.type->pins[p].direction != PinDirection::Input) continue;
        d_.loads[fill[net]++] = {c, static_cast<uint32_t>(p)};
      }
    }
  }

  void assign_roles() {
    d_.role.assign(n().cells.size(), CellRole::Logic);
    int macros = 0, empties = 0;
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      const LibraryCell& t = *n().cells[c].type;
      CellRole r = CellRole::Logic;
      switch (t.kind) {
        case CellKind::Empty: r = CellRole::Empty; ++empties; break;
        case CellKind::Macro: r = CellRole::Macro; ++macros; break;
        case CellKind::ClockGate: r = CellRole::ClockGate; break;
        case CellKind::Latch: r = CellRole::Latch; break;
        case CellKind::Flop: r = t.scan ? CellRole::ScanFlop : CellRole::OtherFlop; break;
        case CellKind::Combinational: {
          int inputs = 0, outputs = 0, output = -1;
          for (size_t p = 0; p < t.pins.size(); ++p) {
            if (t.pins[p].direction == PinDirection::Input) ++inputs;
            if (t.pins[p].direction == PinDirection::Output) {
              ++outputs;
              output = static_cast<int>(p);
            }
          }
          if (inputs == 1 && outputs == 1 && !t.truth.empty() && t.truth[output].size() == 2) {
            if (t.truth[output][0] == 0 && t.truth[output][1] == 1) r = CellRole::Buffer;
            if (t.truth[output][0] == 1 && t.truth[output][1] == 0) r = CellRole::Inverter;
          }
          break;
        }
      }
      d_.role[c] = r;
    }
    d_.notes.push_back("cells " + std::to_string(n().cells.size()) + ", of which " + std::to_string(macros) +
                       " macros (black boxes) and " + std::to_string(empties) + " without signal pins");
  }

  void setup_ports() {
    auto find_port = [&](const std::string& name) -> uint32_t {
      auto it = port_by_name_.find(name);
      if (it == port_by_name_.end()) throw Error("no port " + name + " on " + n().top);
      return it->second;
    };
    d_.clock_port = find_port(d_.options.clock);
    d_.scan_enable_port = find_port(d_.options.scan_enable);
    for (const auto& [name, value] : d_.options.holds) {
      uint32_t p = find_port(name);
      if (!n().ports[p].input) throw Error("held port " + name + " is an output");
    }
  }

  // Clock paths

  struct ClockTrace {
    bool done = false, ok = false, on_clock = false;
    int inversions = 0;
    std::vector<uint32_t> gates;
    std::string failure;
  };
  std::vector<ClockTrace> clock_of_net_;

  const ClockTrace& trace_clock_net(uint32_t net, int depth = 0) {
    ClockTrace& memo = clock_of_net_[net];
    if (memo.done) return memo;
    ClockTrace result;
    result.done = true;
    if (depth > 200) {
      result.failure = "clock path longer than 200 cells";
    } else if (d_.driver_port[net] >= 0) {
      if (static_cast<uint32_t>(d_.driver_port[net]) == d_.clock_port) {
        result.ok = result.on_clock = true;
      } else {
        result.failure = "reaches port " + n().ports[d_.driver_port[net]].name;
      }
    } else if (d_.driver_cell[net] == kNone) {
      result.failure = net < 2 ? "is tied to a constant" : "is undriven";
    } else {
      uint32_t c = d_.driver_cell[net];
      const auto& cell = n().cells[c];
      CellRole r = d_.role[c];
      uint32_t input = kNone;
      if (r == CellRole::Buffer || r == CellRole::Inverter) {
        for (size_t p = 0; p < cell.pin_net.size(); ++p)
          if (cell.type->pins[p].direction == PinDirection::Input) input = cell.pin_net[p];
      } else if (r == CellRole::ClockGate) {
        for (size_t p = 0; p < cell.pin_net.size(); ++p)
          if (cell.type->pins[p].clock) input = cell.pin_net[p];
      } else {
        result.failure = "passes through " + cell.name + " (" + cell.type->name + ")";
      }
      if (result.failure.empty()) {
        if (input == kNone) {
          result.failure = "is open at " + cell.name;
        } else {
          const ClockTrace& up = trace_clock_net(input, depth + 1);
          result.ok = up.ok;
          result.on_clock = up.on_clock;
          result.failure = up.failure;
          result.inversions = up.inversions + (r == CellRole::Inverter ? 1 : 0);
          result.gates = up.gates;
          if (r == CellRole::ClockGate) result.gates.push_back(c);
        }
      }
    }
    clock_of_net_[net] = result;
    return clock_of_net_[net];
  }

  int clock_pin(uint32_t c) const {
    const auto& t = *n().cells[c].type;
    for (size_t p = 0; p < t.pins.size(); ++p)
      if (t.pins[p].clock && t.pins[p].direction == PinDirection::Input) return static_cast<int>(p);
    auto it = t.pin_index.find("CLK");
    return it == t.pin_index.end() ? -1 : it->second;
  }

  void trace_clocks() {
    clock_of_net_.assign(n().net_count, {});
    d_.clock_inversions.assign(n().cells.size(), kNone);
    d_.cell_flop.assign(n().cells.size(), kNone);
    int other_on_clock = 0, other_elsewhere = 0;
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      CellRole r = d_.role[c];
      if (r != CellRole::ScanFlop && r != CellRole::OtherFlop && r != CellRole::Latch && r != CellRole::ClockGate) continue;
      int pin = clock_pin(c);
      const auto& cell = n().cells[c];
      if (pin < 0 || cell.pin_net[pin] == kNone) {
        if (r == CellRole::OtherFlop) {
          ++other_elsewhere;
          continue;
        }
        throw Error(cell.name + ": clock pin is open");
      }
      const ClockTrace& trace = trace_clock_net(cell.pin_net[pin]);
      if (!trace.ok) {
        if (r == CellRole::OtherFlop) {
          ++other_elsewhere;
          continue;
        }
        throw Error("clock path of " + cell.name + " " + trace.failure);
      }
      d_.clock_inversions[c] = trace.inversions;
      if (r == CellRole::OtherFlop) ++other_on_clock;
      if (r == CellRole::ScanFlop || r == CellRole::OtherFlop) {
        bool falling = (trace.inversions % 2 == 1) != cell.type->negative_edge;
        if (falling) d_.falling_edge_flops.push_back(cell.name);
      }
    }
    d_.notes.push_back("flops outside the chains: " + std::to_string(other_on_clock) + " on " + d_.options.clock + ", " +
                       std::to_string(other_elsewhere) + " on other clocks");
  }

  // Scan chains

  struct Step {
    enum Kind { Flop, Lockup, Port } kind;
    uint32_t cell = kNone;
    int inversions = 0;
    std::vector<uint32_t> path;
  };

  void find_steps(uint32_t net, int inversions, std::vector<uint32_t>& path, const std::string& end_port,
                  std::vector<Step>& found, int depth) {
    if (depth > 500) throw Error("scan path through more than 500 buffers");
    for (uint32_t l = d_.load_begin[net]; l < d_.load_begin[net + 1]; ++l) {
      auto [c, p] = d_.loads[l];
      CellRole r = d_.role[c];
      const auto& t = *n().cells[c].type;
      if (r == CellRole::ScanFlop && t.pins[p].name == "SI") {
        found.push_back({Step::Flop, c, inversions, path});
      } else if (r == CellRole::Latch) {
        std::vector<int> data;
        recipe_support(t, t.next_operand, data);
        if (std::find(data.begin(), data.end(), static_cast<int>(p)) != data.end())
          found.push_back({Step::Lockup, c, inversions, path});
      } else if (r == CellRole::Buffer || r == CellRole::Inverter) {
        uint32_t out = kNone;
        for (size_t q = 0; q < t.pins.size(); ++q)
          if (t.pins[q].direction == PinDirection::Output) out = n().cells[c].pin_net[q];
        if (out == kNone) continue;
        path.push_back(c);
        find_steps(out, inversions + (r == CellRole::Inverter ? 1 : 0), path, end_port, found, depth + 1);
        path.pop_back();
      }
    }
    for (uint32_t port : d_.net_output_ports[net])
      if (n().ports[port].name == end_port) found.push_back({Step::Port, kNone, inversions, path});
  }

  uint32_t output_net(uint32_t c, const char* preferred = nullptr) const {
    const auto& t = *n().cells[c].type;
    if (preferred) {
      auto it = t.pin_index.find(preferred);
      if (it != t.pin_index.end()) return n().cells[c].pin_net[it->second];
    }
    for (size_t q = 0; q < t.pins.size(); ++q)
      if (t.pins[q].direction == PinDirection::Output) return n().cells[c].pin_net[q];
    return kNone;
  }

  std::vector<std::pair<uint32_t, int>> scan_pins_;   // (cell, pin) on the scan path; pin -1 for all pins

  Chain trace_chain(int index, const std::string& in, const std::string& out, bool is_return) {
    Chain chain;
    chain.index = index;
    chain.scan_in = in;
    chain.scan_out = out;
    chain.is_return = is_return;
    auto it = port_by_name_.find(in);
    if (it == port_by_name_.end() || !n().ports[it->second].input) throw Error("no input port " + in);
    if (!port_by_name_.count(out)) throw Error("no output port " + out);
    uint32_t net = n().ports[it->second].net;
    int inversions = 0;
    uint32_t position = 0;
    for (int guard = 0;; ++guard) {
      if (guard > 1000000) throw Error("chain " + in + " does not end");
      std::vector<Step> found;
      std::vector<uint32_t> path;
      find_steps(net, 0, path, out, found, 0);
      if (found.size() != 1) {
        std::string where = d_.driver_cell[net] != kNone ? n().cells[d_.driver_cell[net]].name : in;
        throw Error("chain from " + in + ": after " + where + " the scan path reaches " + std::to_string(found.size()) +
                    " scan inputs, lockup latches or " + out + " instead of one");
      }
      const Step& step = found[0];
      for (uint32_t b : step.path) {
        scan_pins_.push_back({b, -1});
        if (d_.role[b] == CellRole::Inverter) ++chain.inversions;
      }
      inversions += step.inversions;
      if (step.kind == Step::Port) break;
      if (is_return) throw Error("return lane " + in + " holds scan cell " + n().cells[step.cell].name);
      const auto& t = *n().cells[step.cell].type;
      if (step.kind == Step::Flop) {
        chain.elements.push_back({step.cell, false, position, inversions & 1});
        ++position;
        auto qn = t.pin_index.find("QN");
        if (qn == t.pin_index.end() || t.output_operand[qn->second] != -(static_cast<int>(t.pins.size()) + 1))
          throw Error(n().cells[step.cell].name + ": a scan flop must pass its bit on from QN, the complement of its state");
        scan_pins_.push_back({step.cell, t.pin_index.at("SI")});
        scan_pins_.push_back({step.cell, qn->second});
        inversions += 1;
        ++chain.inversions;
        net = n().cells[step.cell].pin_net[qn->second];
      } else {
        chain.elements.push_back({step.cell, true, position == 0 ? 0 : position - 1, inversions & 1});
        ++chain.latches;
        std::vector<int> data;
        recipe_support(t, t.next_operand, data);
        for (int p : data) scan_pins_.push_back({step.cell, p});
        uint32_t q = kNone;
        for (size_t p = 0; p < t.pins.size(); ++p)
          if (t.pins[p].direction == PinDirection::Output) {
            q = n().cells[step.cell].pin_net[p];
            scan_pins_.push_back({step.cell, static_cast<int>(p)});
            if (t.output_operand[p] != -(static_cast<int>(t.pins.size()) + 1))
              throw Error(n().cells[step.cell].name + ": a lockup latch must pass its state on unchanged");
          }
        net = q;
      }
      if (net == kNone) throw Error("chain from " + in + " is open after " + n().cells[step.cell].name);
    }
    chain.length = position;
    chain.parity = inversions & 1;
    if (chain.inversions != inversions) throw Error("inversion count mismatch in chain from " + in);
    return chain;
  }

  void trace_chains() {
    std::ifstream file(d_.options.chains);
    if (!file) throw Error("cannot read chain file " + d_.options.chains);
    struct Expected {
      std::string in, out;
      uint32_t length = 0;
      int latches = 0, inversions = 0, parity = 0;
      bool is_return = false;
      std::vector<std::tuple<uint32_t, bool, int, std::string>> cells;   // position, lockup, parity, name
    };
    std::map<std::pair<int, int>, Expected> expected;   // (kind 0 chain 1 return, index)
    std::string line;
    int line_number = 0;
    while (std::getline(file, line)) {
      ++line_number;
      if (line.empty() || line[0] == '#') continue;
      auto words = split_words(line);
      if (words.empty()) continue;
      auto bad = [&]() { return Error(d_.options.chains + ":" + std::to_string(line_number) + ": cannot read this line"); };
      try {
        if (words[0] == "chain" && words.size() == 8) {
          auto& e = expected[{0, std::stoi(words[1])}];
          e.in = words[2];
          e.out = words[3];
          e.length = std::stoul(words[4]);
          e.latches = std::stoi(words[5]);
          e.inversions = std::stoi(words[6]);
          e.parity = std::stoi(words[7]);
        } else if (words[0] == "cell" && words.size() == 6) {
          if (words[3] != "flop" && words[3] != "lockup") throw bad();
          expected[{0, std::stoi(words[1])}].cells.emplace_back(std::stoul(words[2]), words[3] == "lockup",
                                                                std::stoi(words[4]), words[5]);
        } else if (words[0] == "return" && words.size() == 6) {
          auto& e = expected[{1, std::stoi(words[1])}];
          e.in = words[2];
          e.out = words[3];
          e.inversions = std::stoi(words[4]);
          e.parity = std::stoi(words[5]);
          e.is_return = true;
        } else {
          throw bad();
        }
      } catch (const Error&) {
        throw;
      } catch (...) {
        throw bad();
      }
    }
    if (expected.empty()) throw Error(d_.options.chains + " defines no chain");

    for (auto& [key, e] : expected) {
      Chain chain = trace_chain(key.second, e.in, e.out, e.is_return);
      std::string label = (e.is_return ? "return lane " : "chain ") + std::to_string(key.second);
      if (chain.parity != e.parity || chain.inversions != e.inversions)
        throw Error(label + ": netlist gives " + std::to_string(chain.inversions) + " inversions, parity " +
                    std::to_string(chain.parity) + ", chain file " + std::to_string(e.inversions) + ", " +
                    std::to_string(e.parity));
      if (!e.is_return) {
        if (chain.length != e.length || chain.latches != e.latches)
          throw Error(label + ": netlist gives " + std::to_string(chain.length) + " flops and " +
                      std::to_string(chain.latches) + " latches, chain file " + std::to_string(e.length) + " and " +
                      std::to_string(e.latches));
        if (chain.elements.size() != e.cells.size())
          throw Error(label + ": netlist gives " + std::to_string(chain.elements.size()) + " cells, chain file " +
                      std::to_string(e.cells.size()));
        for (size_t i = 0; i < chain.elements.size(); ++i) {
          const auto& got = chain.elements[i];
          const auto& [position, lockup, parity, name] = e.cells[i];
          const std::string& actual = n().cells[got.cell].name;
          if (actual != name || got.lockup != lockup || got.position != position || got.parity != parity)
            throw Error(label + " element " + std::to_string(i) + ": netlist gives " + actual + " at " +
                        std::to_string(got.position) + (got.lockup ? " lockup" : " flop") + " parity " +
                        std::to_string(got.parity) + ", chain file " + name + " at " + std::to_string(position) +
                        (lockup ? " lockup" : " flop") + " parity " + std::to_string(parity));
        }
      }
      d_.chains.push_back(std::move(chain));
    }

    // Model flops in chain order
    for (auto& chain : d_.chains) {
      if (chain.is_return) continue;
      d_.longest_chain = std::max(d_.longest_chain, chain.length);
      for (const auto& element : chain.elements) {
        if (element.lockup) continue;
        if (d_.cell_flop[element.cell] != kNone) throw Error(n().cells[element.cell].name + " is in two chains");
        Flop flop;
        flop.name = n().cells[element.cell].name;
        flop.chain = static_cast<uint32_t>(chain.index);
        flop.position = element.position;
        flop.source = kNone;
        flop.next[0] = flop.next[1] = kNone;
        uint32_t index = static_cast<uint32_t>(m_.flops.size());
        d_.cell_flop[element.cell] = index;
        chain.flops.push_back(index);
        m_.flops.push_back(flop);
        d_.flop_cell.push_back(element.cell);
        d_.flop_parity.push_back(element.parity);
        d_.flop_gates.push_back(trace_clock_net(n().cells[element.cell].pin_net[clock_pin(element.cell)]).gates);
      }
    }

    // Every scan flop must be in a chain, and every latch on one
    int unchained = 0, loose_latches = 0;
    std::vector<uint8_t> latch_on_chain(n().cells.size(), 0);
    for (const auto& chain : d_.chains)
      for (const auto& element : chain.elements)
        if (element.lockup) latch_on_chain[element.cell] = 1;
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      if (d_.role[c] == CellRole::ScanFlop && d_.cell_flop[c] == kNone) ++unchained;
      if (d_.role[c] == CellRole::Latch && !latch_on_chain[c]) ++loose_latches;
    }
    if (unchained) throw Error(std::to_string(unchained) + " scan flops are in no chain");
    if (loose_latches)
      d_.notes.push_back(std::to_string(loose_latches) + " latches are on no chain; they are modelled as transparent");
  }

  // Topological order of the cells whose outputs the combinational model computes

  std::map<const LibraryCell*, std::vector<int>> early_pins_;

  // Input pins that the cell's outputs read within a frame
  const std::vector<int>& early_pins(uint32_t c) {
    const LibraryCell* t = n().cells[c].type;
    auto it = early_pins_.find(t);
    if (it != early_pins_.end()) return it->second;
    std::vector<int> pins;
    switch (d_.role[c]) {
      case CellRole::Logic:
      case CellRole::Buffer:
      case CellRole::Inverter:
      case CellRole::ClockGate:
        for (size_t p = 0; p < t->pins.size(); ++p)
          if (t->pins[p].direction == PinDirection::Input) pins.push_back(static_cast<int>(p));
        break;
      case CellRole::Latch:
        recipe_support(*t, t->next_operand, pins);
        break;
      case CellRole::OtherFlop:
        if (t->has_clear) recipe_support(*t, t->clear_operand, pins);
        if (t->has_preset) recipe_support(*t, t->preset_operand, pins);
        break;
      default:
        break;
    }
    return early_pins_[t] = pins;
  }

  void order_cells() {
    uint32_t count = static_cast<uint32_t>(n().cells.size());
    std::vector<uint32_t> pending(count, 0);
    std::vector<std::vector<uint32_t>> users(count);
    for (uint32_t c = 0; c < count; ++c) {
      CellRole r = d_.role[c];
      if (r == CellRole::Macro || r == CellRole::Empty) continue;
      for (int p : early_pins(c)) {
        uint32_t net = n().cells[c].pin_net[p];
        if (net == kNone) continue;
        uint32_t driver = d_.driver_cell[net];
        if (driver == kNone || d_.role[driver] == CellRole::Macro) continue;
        ++pending[c];
        users[driver].push_back(c);
      }
    }
    std::deque<uint32_t> ready;
    for (uint32_t c = 0; c < count; ++c) {
      CellRole r = d_.role[c];
      if (r != CellRole::Macro && r != CellRole::Empty && pending[c] == 0) ready.push_back(c);
    }
    while (!ready.empty()) {
      uint32_t c = ready.front();
      ready.pop_front();
      topo_.push_back(c);
      for (uint32_t u : users[c])
        if (--pending[u] == 0) ready.push_back(u);
    }
    for (uint32_t c = 0; c < count; ++c)
      if (pending[c]) throw Error("combinational loop through " + n().cells[c].name);
  }

  // Sites

  void make_sites() {
    d_.cell_site_begin.assign(n().cells.size() + 1, 0);
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      d_.cell_site_begin[c] = static_cast<uint32_t>(m_.sites.size());
      CellRole r = d_.role[c];
      if (r == CellRole::Macro || r == CellRole::Empty) continue;
      const auto& cell = n().cells[c];
      for (size_t p = 0; p < cell.type->pins.size(); ++p) {
        const auto& pin = cell.type->pins[p];
        if (!is_signal_pin(pin)) continue;
        Site site;
        site.cell = cell.name;
        site.pin = pin.name;
        site.cell_type = cell.type->name;
        site.output = pin.direction == PinDirection::Output;
        site.scan_path = false;
        site.clock_path = false;
        site.node[0] = site.node[1] = kNone;
        m_.sites.push_back(site);
        d_.site_pin.push_back(static_cast<int>(p));
        d_.site_cell.push_back(c);
      }
    }
    d_.cell_site_begin[n().cells.size()] = static_cast<uint32_t>(m_.sites.size());

    for (auto [c, pin] : scan_pins_) {
      for (uint32_t s = d_.cell_site_begin[c]; s < d_.cell_site_begin[c + 1]; ++s)
        if (pin < 0 || d_.site_pin[s] == pin) m_.sites[s].scan_path = true;
    }

    // Clock path: the traced clock trees, the clock gates' clock pins and every clock pin fed from them
    std::vector<uint8_t> clock_net(n().net_count, 0);
    for (uint32_t net = 0; net < n().net_count; ++net)
      if (clock_of_net_[net].done && clock_of_net_[net].ok) clock_net[net] = 1;
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      CellRole r = d_.role[c];
      if (r == CellRole::Macro || r == CellRole::Empty) continue;
      const auto& cell = n().cells[c];
      for (uint32_t s = d_.cell_site_begin[c]; s < d_.cell_site_begin[c + 1]; ++s) {
        int p = d_.site_pin[s];
        uint32_t net = cell.pin_net[p];
        const auto& pin = cell.type->pins[p];
        bool on_clock_net = net != kNone && clock_net[net];
        bool mark = false;
        if (r == CellRole::Buffer || r == CellRole::Inverter) {
          uint32_t out = output_net(c);
          mark = on_clock_net || (out != kNone && clock_net[out]);
        } else if (r == CellRole::ClockGate) {
          mark = pin.clock || pin.direction == PinDirection::Output;
        } else if (pin.clock && on_clock_net) {
          mark = true;
        }
        m_.sites[s].clock_path = mark;
      }
    }
  }

  // Model nodes

  uint32_t add_node(Op op, int frame, const std::vector<uint32_t>& fanins, uint32_t source = kNone) {
    Node node;
    node.op = op;
    node.frame = static_cast<uint8_t>(frame);
    node.fanin_count = static_cast<uint16_t>(fanins.size());
    node.fanin_begin = static_cast<uint32_t>(m_.fanins.size());
    node.fanout_count = 0;
    node.fanout_begin = 0;
    node.source = source;
    if (fanins.size() > 65535) throw Error("gate with too many inputs");
    for (uint32_t f : fanins) m_.fanins.push_back(f);
    m_.nodes.push_back(node);
    return static_cast<uint32_t>(m_.nodes.size() - 1);
  }

  uint32_t add_source(SourceKind kind, int frame, Value fixed, Relax from, const std::string& name, uint32_t flop = kNone) {
    Source source;
    source.kind = kind;
    source.flop = flop;
    source.fixed = fixed;
    source.controllable_from = from;
    source.name = name;
    uint32_t index = static_cast<uint32_t>(m_.sources.size());
    source.node = add_node(Op::Input, frame, {}, index);
    m_.sources.push_back(source);
    return source.node;
  }

  uint32_t floating(int frame) {
    if (floating_source_ == kNone)
      floating_source_ = add_source(SourceKind::Port, frame, VX, kRelaxLevels, "(unconnected)");
    return floating_source_;
  }

  uint32_t net_value(int frame, uint32_t net) {
    if (net == kNone) return floating(frame);
    uint32_t node = net_node_[frame][net];
    if (node == kNone) {
      if (d_.driver_cell[net] == kNone && d_.driver_port[net] < 0) {
        ++undriven_;
        return net_node_[frame][net] = floating(frame);
      }
      throw Error("internal: net value used before its driver");
    }
    return node;
  }
  int undriven_ = 0;

  uint32_t pin_node(int frame, uint32_t c, int pin) {
    uint32_t site = d_.cell_site_begin[c];
    const auto& t = *n().cells[c].type;
    for (int p = 0; p < pin; ++p)
      if (is_signal_pin(t.pins[p])) ++site;
    uint32_t& node = site_node_[frame][site];
    if (node == kNone) node = add_node(Op::Buf, frame, {net_value(frame, n().cells[c].pin_net[pin])});
    return node;
  }

  struct Instance {
    uint32_t cell;
    int frame;
    uint32_t state = kNone;
    uint32_t state_complement = kNone;
    std::vector<uint32_t> gate_node;
  };

  uint32_t instantiate(Instance& inst, int operand) {
    const LibraryCell& t = *n().cells[inst.cell].type;
    if (operand < 0) {
      int variable = -(operand + 1);
      int pins = static_cast<int>(t.pins.size());
      if (variable < pins) return pin_node(inst.frame, inst.cell, variable);
      if (inst.state == kNone) throw Error(n().cells[inst.cell].name + ": state used before it is known");
      if (variable == pins) return inst.state;
      if (inst.state_complement == kNone) inst.state_complement = add_node(Op::Not, inst.frame, {inst.state});
      return inst.state_complement;
    }
    if (inst.gate_node.empty()) inst.gate_node.assign(t.recipe.gates.size(), kNone);
    if (inst.gate_node[operand] != kNone) return inst.gate_node[operand];
    const auto& gate = t.recipe.gates[operand];
    std::vector<uint32_t> fanins;
    for (int o : gate.operands) fanins.push_back(instantiate(inst, o));
    return inst.gate_node[operand] = add_node(gate.op, inst.frame, fanins);
  }

  void set_outputs(Instance& inst) {
    const auto& cell = n().cells[inst.cell];
    const LibraryCell& t = *cell.type;
    for (size_t p = 0; p < t.pins.size(); ++p) {
      if (t.pins[p].direction != PinDirection::Output) continue;
      int operand = t.output_operand[p];
      uint32_t node = instantiate(inst, operand);
      // An output equal to an input pin gets a node of its own, so both pins carry their own faults
      if (operand < 0 && -(operand + 1) < static_cast<int>(t.pins.size())) node = add_node(Op::Buf, inst.frame, {node});
      set_output(inst.frame, inst.cell, static_cast<int>(p), node);
    }
  }

  void set_output(int frame, uint32_t c, int pin, uint32_t node) {
    uint32_t site = d_.cell_site_begin[c];
    const auto& t = *n().cells[c].type;
    for (int p = 0; p < pin; ++p)
      if (is_signal_pin(t.pins[p])) ++site;
    site_node_[frame][site] = node;
    uint32_t net = n().cells[c].pin_net[pin];
    if (net != kNone) net_node_[frame][net] = node;
  }

  void build_frame(int frame) {
    bool last = frame == m_.frames - 1;
    net_node_.emplace_back(n().net_count, kNone);
    site_node_.emplace_back(m_.sites.size(), kNone);
    net_node_[frame][kNetZero] = add_node(Op::Const0, frame, {});
    net_node_[frame][kNetOne] = add_node(Op::Const1, frame, {});

    // Ports keep their value over both pulses
    if (frame == 0) {
      d_.port_source.assign(n().ports.size(), kNone);
      for (uint32_t i = 0; i < n().ports.size(); ++i) {
        const auto& port = n().ports[i];
        if (!port.input) continue;
        Value fixed = VX;
        Relax from = d_.options.free_ports ? kConstrained : kPorts;
        bool held = false;
        for (const auto& [name, value] : d_.options.holds)
          if (name == port.name) {
            fixed = value;
            held = true;
          }
        if (i == d_.scan_enable_port) {
          fixed = V0;
          held = true;
        }
        if (held || i == d_.clock_port) from = kPorts;
        uint32_t node = add_source(SourceKind::Port, 0, fixed, from, port.name);
        d_.port_source[i] = m_.nodes[node].source;
        if (net_node_[0][port.net] == kNone || port.net >= 2) net_node_[0][port.net] = node;
      }
    } else {
      for (uint32_t i = 0; i < n().ports.size(); ++i)
        if (n().ports[i].input && n().ports[i].net >= 2)
          net_node_[frame][n().ports[i].net] = m_.sources[d_.port_source[i]].node;
    }

    // Macro outputs are unknown at every pulse
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      if (d_.role[c] != CellRole::Macro) continue;
      const auto& cell = n().cells[c];
      for (size_t p = 0; p < cell.type->pins.size(); ++p) {
        if (cell.type->pins[p].direction != PinDirection::Output || cell.pin_net[p] == kNone) continue;
        std::string name = cell.name + "/" + cell.type->pins[p].name + (frame ? " (pulse 2)" : "");
        net_node_[frame][cell.pin_net[p]] = add_source(SourceKind::Macro, frame, VX, kMacroOutputs, name);
      }
    }

    // Scan flop state: loaded, or after the launch pulse what it captured
    flop_state_.assign(m_.flops.size(), kNone);
    for (uint32_t f = 0; f < m_.flops.size(); ++f) {
      if (frame == 0) {
        flop_state_[f] = add_source(SourceKind::ScanFlop, 0, VX, kConstrained, m_.flops[f].name, f);
        m_.flops[f].source = m_.nodes[flop_state_[f]].source;
      } else {
        flop_state_[f] = m_.flops[f].next[frame - 1];
      }
    }

    // Cells in order
    for (uint32_t c : topo_) {
      Instance inst{c, frame};
      const auto& cell = n().cells[c];
      const LibraryCell& t = *cell.type;
      switch (d_.role[c]) {
        case CellRole::ScanFlop:
          inst.state = flop_state_[d_.cell_flop[c]];
          set_outputs(inst);
          break;
        case CellRole::OtherFlop: {
          uint32_t held = add_source(SourceKind::NonScan, frame, VX, kPorts, cell.name + (frame ? " (pulse 2)" : ""));
          uint32_t state = held;
          if (t.has_clear) {
            uint32_t clear = instantiate(inst, t.clear_operand);
            state = add_node(Op::And, frame, {add_node(Op::Not, frame, {clear}), state});
          }
          if (t.has_preset) state = add_node(Op::Or, frame, {instantiate(inst, t.preset_operand), state});
          inst.state = state;
          set_outputs(inst);
          break;
        }
        case CellRole::Latch:
          // Transparent at every pulse: the clock is low before each rising edge
          inst.state = instantiate(inst, t.next_operand);
          set_outputs(inst);
          break;
        case CellRole::ClockGate: {
          int clock = -1, enable = -1, test = -1, out = -1;
          for (size_t p = 0; p < t.pins.size(); ++p) {
            const auto& pin = t.pins[p];
            if (pin.direction == PinDirection::Output) out = static_cast<int>(p);
            else if (pin.clock) clock = static_cast<int>(p);
            else if (pin.gate_enable) enable = static_cast<int>(p);
            else if (pin.gate_test) test = static_cast<int>(p);
          }
          if (test < 0)
            for (size_t p = 0; p < t.pins.size(); ++p)
              if (t.pins[p].direction == PinDirection::Input && static_cast<int>(p) != clock &&
                  static_cast<int>(p) != enable)
                test = static_cast<int>(p);
          if (clock < 0 || enable < 0 || test < 0 || out < 0) throw Error(t.name + ": clock gate pins not recognized");
          uint32_t open = add_node(Op::Or, frame, {pin_node(frame, c, enable), pin_node(frame, c, test)});
          auto& enables = d_.gate_enable_node[c];
          enables.resize(m_.frames, kNone);
          enables[frame] = open;
          set_output(frame, c, out, add_node(Op::And, frame, {pin_node(frame, c, clock), open}));
          break;
        }
        default:
          set_outputs(inst);
          break;
      }
    }

    // Every remaining input pin
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      CellRole r = d_.role[c];
      if (r == CellRole::Macro || r == CellRole::Empty) continue;
      const auto& t = *n().cells[c].type;
      for (size_t p = 0; p < t.pins.size(); ++p)
        if (t.pins[p].direction == PinDirection::Input) pin_node(frame, c, static_cast<int>(p));
    }

    // Captured values: next = gate ? function : old, with the consensus term
    std::map<std::vector<uint32_t>, uint32_t> gate_cache;
    for (uint32_t f = 0; f < m_.flops.size(); ++f) {
      uint32_t c = d_.flop_cell[f];
      Instance inst{c, frame};
      inst.state = flop_state_[f];
      uint32_t function = instantiate(inst, n().cells[c].type->next_operand);
      uint32_t next = function;
      const auto& gates = d_.flop_gates[f];
      if (!gates.empty()) {
        uint32_t& gate = gate_cache[gates];
        if (gate == kNone || gate == 0) {
          std::vector<uint32_t> enables;
          for (uint32_t g : gates) enables.push_back(d_.gate_enable_node.at(g)[frame]);
          gate = enables.size() == 1 ? enables[0] : add_node(Op::And, frame, enables);
        }
        uint32_t old = flop_state_[f];
        uint32_t take = add_node(Op::And, frame, {gate, function});
        uint32_t keep = add_node(Op::And, frame, {add_node(Op::Not, frame, {gate}), old});
        uint32_t agree = add_node(Op::And, frame, {function, old});
        next = add_node(Op::Or, frame, {take, keep, agree});
      } else if (function == flop_state_[f] || m_.nodes[function].op == Op::Input) {
        next = add_node(Op::Buf, frame, {function});
      }
      m_.flops[f].next[frame] = next;
      if (last) m_.observes.push_back({next, f, kConstrained, m_.flops[f].name});
    }

    if (frame == 0)
      for (const auto& port : n().ports)
        if (!port.input) d_.output_node[port.name] = net_value(0, port.net);
    if (!last) return;
    for (uint32_t i = 0; i < n().ports.size(); ++i) {
      const auto& port = n().ports[i];
      if (port.input) continue;
      m_.observes.push_back({net_value(frame, port.net), kNone, d_.options.free_ports ? kConstrained : kPorts, port.name});
    }
    for (uint32_t c = 0; c < n().cells.size(); ++c) {
      const auto& cell = n().cells[c];
      if (d_.role[c] == CellRole::Macro) {
        for (size_t p = 0; p < cell.type->pins.size(); ++p)
          if (cell.type->pins[p].direction == PinDirection::Input && cell.pin_net[p] != kNone)
            m_.observes.push_back({net_value(frame, cell.pin_net[p]), kNone, kMacroInputs, cell.name + "/" + cell.type->pins[p].name});
      } else if (d_.role[c] == CellRole::OtherFlop) {
        std::vector<int> data;
        recipe_support(*cell.type, cell.type->next_operand, data);
        for (int p : data) m_.observes.push_back({pin_node(frame, c, p), kNone, kPorts, cell.name + "/" + cell.type->pins[p].name});
      }
    }
  }

  void finish_nodes() {
    for (size_t s = 0; s < m_.sites.size(); ++s)
      for (int f = 0; f < m_.frames; ++f) {
        if (site_node_[f][s] == kNone) throw Error("internal: site without node " + m_.sites[s].cell + "/" + m_.sites[s].pin);
        m_.sites[s].node[f] = site_node_[f][s];
      }

    // Fanouts
    std::vector<uint32_t> count(m_.nodes.size(), 0);
    for (size_t i = 0; i < m_.nodes.size(); ++i) {
      const Node& node = m_.nodes[i];
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        uint32_t f = m_.fanins[node.fanin_begin + k];
        if (f >= i) throw Error("internal: model not in topological order");
        ++count[f];
      }
    }
    uint32_t total = 0;
    for (size_t i = 0; i < m_.nodes.size(); ++i) {
      m_.nodes[i].fanout_begin = total;
      m_.nodes[i].fanout_count = count[i];
      total += count[i];
    }
    m_.fanouts.assign(total, 0);
    std::vector<uint32_t> fill(m_.nodes.size(), 0);
    for (size_t i = 0; i < m_.nodes.size(); ++i) {
      const Node& node = m_.nodes[i];
      for (uint32_t k = 0; k < node.fanin_count; ++k) {
        uint32_t f = m_.fanins[node.fanin_begin + k];
        m_.fanouts[m_.nodes[f].fanout_begin + fill[f]++] = static_cast<uint32_t>(i);
      }
    }
    if (undriven_) d_.notes.push_back(std::to_string(undriven_) + " pins read undriven nets, modelled as unknown");
  }

  // Units: a cell named by the RTL takes the first name of its path, an anonymous cell the
  // majority unit of the first named flops or macros its outputs reach

  std::string named_unit(uint32_t c, bool& named) const {
    const std::string& name = n().cells[c].name;
    named = true;
    size_t slash = name.find('/');
    if (slash != std::string::npos) return name.substr(0, slash);
    size_t dot = name.find('.');
    if (dot != std::string::npos) return name.substr(0, dot);
    CellRole r = d_.role[c];
    if ((r == CellRole::ScanFlop || r == CellRole::OtherFlop || r == CellRole::Macro) && name.find('$') != std::string::npos)
      return d_.unit_of_level;
    named = false;
    return {};
  }

  void assign_units() {
    d_.unit_of_level = n().top;
    uint32_t count = static_cast<uint32_t>(n().cells.size());
    std::vector<std::string> unit(count);
    std::vector<uint8_t> named(count, 0), anchor(count, 0);
    for (uint32_t c = 0; c < count; ++c) {
      bool is_named = false;
      unit[c] = named_unit(c, is_named);
      named[c] = is_named;
      CellRole r = d_.role[c];
      anchor[c] = is_named && (r == CellRole::ScanFlop || r == CellRole::OtherFlop || r == CellRole::Macro);
    }
    std::vector<uint32_t> stamp(count, 0);
    uint32_t current = 0;
    int by_fanin = 0, by_level = 0, by_fanout = 0;
    for (uint32_t c = 0; c < count; ++c) {
      if (named[c] || d_.role[c] == CellRole::Empty) continue;
      std::string found;
      for (int direction = 0; direction < 2 && found.empty(); ++direction) {
        ++current;
        std::vector<uint32_t> frontier{c}, next;
        stamp[c] = current;
        for (int depth = 0; depth < 64 && !frontier.empty() && found.empty(); ++depth) {
          std::map<std::string, int> votes;
          next.clear();
          for (uint32_t x : frontier) {
            const auto& cell = n().cells[x];
            for (size_t p = 0; p < cell.pin_net.size(); ++p) {
              uint32_t net = cell.pin_net[p];
              if (net == kNone || net < 2) continue;
              bool output = cell.type->pins[p].direction == PinDirection::Output;
              if (direction == 0 && output) {
                for (uint32_t l = d_.load_begin[net]; l < d_.load_begin[net + 1]; ++l) {
                  uint32_t y = d_.loads[l].first;
                  if (stamp[y] == current) continue;
                  stamp[y] = current;
                  if (anchor[y]) ++votes[unit[y]];
                  else if (d_.role[y] != CellRole::ScanFlop && d_.role[y] != CellRole::OtherFlop && d_.role[y] != CellRole::Macro)
                    next.push_back(y);
                }
              } else if (direction == 1 && !output && cell.type->pins[p].direction == PinDirection::Input) {
                uint32_t y = d_.driver_cell[net];
                if (y == kNone || stamp[y] == current) continue;
                stamp[y] = current;
                if (anchor[y]) ++votes[unit[y]];
                else if (d_.role[y] != CellRole::ScanFlop && d_.role[y] != CellRole::OtherFlop && d_.role[y] != CellRole::Macro)
                  next.push_back(y);
              }
            }
          }
          if (!votes.empty()) {
            int best = -1;
            for (const auto& [name, v] : votes)
              if (v > best) {
                best = v;
                found = name;
              }
          }
          frontier.swap(next);
        }
        if (!found.empty()) (direction == 0 ? by_fanout : by_fanin)++;
      }
      if (found.empty()) {
        found = d_.unit_of_level;
        ++by_level;
      }
      unit[c] = found;
    }
    for (size_t s = 0; s < m_.sites.size(); ++s) m_.sites[s].unit = unit[d_.site_cell[s]];
    d_.notes.push_back("anonymous cells given a unit by the named flops or macros they reach: " + std::to_string(by_fanout) +
                       " forward, " + std::to_string(by_fanin) + " backward (none forward), " + std::to_string(by_level) +
                       " left to the level itself");
  }
};

}  // namespace

Design build_design(const Options& options) {
  Design design;
  design.options = options;
  log_line("reading Liberty (" + std::to_string(options.liberty.size()) + " files)");
  design.library = read_liberty(options.liberty, options.threads);
  log_line("reading Verilog");
  design.netlist = read_verilog(options.verilog, options.top, design.library);
  log_line("netlist: " + std::to_string(design.netlist.cells.size()) + " cells, " +
           std::to_string(design.netlist.net_count) + " nets, " + std::to_string(design.netlist.ports.size()) + " port bits");
  design.model.model = options.model;
  design.model.frames = options.model == FaultModel::Transition ? 2 : 1;
  Builder builder(design);
  builder.run();
  log_line("model: " + std::to_string(design.model.nodes.size()) + " nodes, " + std::to_string(design.model.sources.size()) +
           " sources, " + std::to_string(design.model.observes.size()) + " observe points, " +
           std::to_string(design.model.flops.size()) + " scan flops, " + std::to_string(design.model.sites.size()) + " sites");
  return design;
}

}  // namespace atpg
