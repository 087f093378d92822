#include "sat.h"

#include <z3++.h>

#include <algorithm>
#include <string>
#include <utility>
#include <vector>

namespace atpg {
namespace {

// Node marks of one thread, cleared through the lists after every call
struct Marks {
  std::vector<uint8_t> fanout, cone;
  std::vector<uint32_t> position;
  std::vector<uint32_t> fanout_list, cone_list, stack;

  void prepare(size_t count) {
    if (fanout.size() == count) return;
    fanout.assign(count, 0);
    cone.assign(count, 0);
    position.assign(count, kNone);
  }
  void clear() {
    for (uint32_t n : fanout_list) fanout[n] = 0;
    for (uint32_t n : cone_list) {
      cone[n] = 0;
      position[n] = kNone;
    }
    fanout_list.clear();
    cone_list.clear();
    stack.clear();
  }
};

// Conjunction and disjunction with the constants folded, so that fixed sources and X prune the
// instance before the solver sees it
z3::expr all_of(z3::context& context, const std::vector<z3::expr>& items) {
  z3::expr_vector kept(context);
  for (const z3::expr& item : items) {
    if (item.is_false()) return context.bool_val(false);
    if (!item.is_true()) kept.push_back(item);
  }
  if (kept.empty()) return context.bool_val(true);
  if (kept.size() == 1) return kept[0];
  return z3::mk_and(kept);
}

z3::expr any_of(z3::context& context, const std::vector<z3::expr>& items) {
  z3::expr_vector kept(context);
  for (const z3::expr& item : items) {
    if (item.is_true()) return context.bool_val(true);
    if (!item.is_false()) kept.push_back(item);
  }
  if (kept.empty()) return context.bool_val(false);
  if (kept.size() == 1) return kept[0];
  return z3::mk_or(kept);
}

// Dual-rail values of a cone: one rail true means 1, the zero rail true means 0, neither means X
struct Rails {
  std::vector<z3::expr> one, zero;
};

// Three-valued gate over dual rails, exactly as the simulator evaluates it
template <typename Get>
void evaluate(z3::context& context, const Node& node, const uint32_t* fanin, Get get, z3::expr& one, z3::expr& zero) {
  std::vector<z3::expr> ones, zeros;
  switch (node.op) {
    case Op::Const0:
      one = context.bool_val(false);
      zero = context.bool_val(true);
      return;
    case Op::Const1:
      one = context.bool_val(true);
      zero = context.bool_val(false);
      return;
    case Op::Buf:
    case Op::Not: {
      auto [a_one, a_zero] = get(fanin[0]);
      one = node.op == Op::Buf ? a_one : a_zero;
      zero = node.op == Op::Buf ? a_zero : a_one;
      return;
    }
    case Op::And:
    case Op::Nand:
    case Op::Or:
    case Op::Nor: {
      for (uint32_t i = 0; i < node.fanin_count; ++i) {
        auto [a_one, a_zero] = get(fanin[i]);
        ones.push_back(a_one);
        zeros.push_back(a_zero);
      }
      bool and_type = node.op == Op::And || node.op == Op::Nand;
      z3::expr high = and_type ? all_of(context, ones) : any_of(context, ones);
      z3::expr low = and_type ? any_of(context, zeros) : all_of(context, zeros);
      bool inverting = node.op == Op::Nand || node.op == Op::Nor;
      one = inverting ? low : high;
      zero = inverting ? high : low;
      return;
    }
    case Op::Xor:
    case Op::Xnor: {
      auto [r_one, r_zero] = get(fanin[0]);
      z3::expr x_one = r_one, x_zero = r_zero;
      for (uint32_t i = 1; i < node.fanin_count; ++i) {
        auto [b_one, b_zero] = get(fanin[i]);
        z3::expr next_one = any_of(context, {all_of(context, {x_one, b_zero}), all_of(context, {x_zero, b_one})});
        z3::expr next_zero = any_of(context, {all_of(context, {x_one, b_one}), all_of(context, {x_zero, b_zero})});
        x_one = next_one;
        x_zero = next_zero;
      }
      one = node.op == Op::Xor ? x_one : x_zero;
      zero = node.op == Op::Xor ? x_zero : x_one;
      return;
    }
    case Op::Input:
      break;
  }
}

Outcome solve(const Model& model, const Fault& fault, Relax relax, uint64_t resource_limit, size_t node_limit,
              bool& too_large, Cube& cube, Marks& marks) {
  const Site& site = model.sites[fault.site];
  uint32_t fault_node = site.node[model.frames - 1];
  uint32_t launch_node = model.frames > 1 ? site.node[0] : kNone;

  // Fan-out of the fault site
  marks.stack.push_back(fault_node);
  marks.fanout[fault_node] = 1;
  marks.fanout_list.push_back(fault_node);
  while (!marks.stack.empty()) {
    uint32_t n = marks.stack.back();
    marks.stack.pop_back();
    const Node& node = model.nodes[n];
    for (uint32_t k = 0; k < node.fanout_count; ++k) {
      uint32_t o = model.fanouts[node.fanout_begin + k];
      if (marks.fanout[o]) continue;
      marks.fanout[o] = 1;
      marks.fanout_list.push_back(o);
      marks.stack.push_back(o);
    }
  }

  // Counted observe points it reaches
  std::vector<uint32_t> observed;
  for (const Observe& observe : model.observes) {
    if (observe.observed_from > relax || !marks.fanout[observe.node]) continue;
    if (model.frames > 1 && model.nodes[observe.node].frame != model.frames - 1) continue;
    observed.push_back(observe.node);
  }
  std::sort(observed.begin(), observed.end());
  observed.erase(std::unique(observed.begin(), observed.end()), observed.end());
  if (observed.empty()) return Outcome::Untestable;

  // Fan-in of those points and of the launch site
  auto enter = [&](uint32_t n) {
    if (marks.cone[n]) return;
    marks.cone[n] = 1;
    marks.cone_list.push_back(n);
    marks.stack.push_back(n);
  };
  for (uint32_t n : observed) enter(n);
  if (launch_node != kNone) enter(launch_node);
  while (!marks.stack.empty()) {
    uint32_t n = marks.stack.back();
    marks.stack.pop_back();
    const Node& node = model.nodes[n];
    for (uint32_t i = 0; i < node.fanin_count; ++i) enter(model.fanins[node.fanin_begin + i]);
    if (marks.cone_list.size() > node_limit) {
      too_large = true;
      return Outcome::Aborted;
    }
  }
  std::vector<uint32_t> cone = marks.cone_list;
  std::sort(cone.begin(), cone.end());
  for (uint32_t i = 0; i < cone.size(); ++i) marks.position[cone[i]] = i;

  // A context of its own for every call: expression ids then never depend on earlier calls,
  // and the solver's choices with them
  z3::context context;
  z3::expr no = context.bool_val(false), yes = context.bool_val(true);
  Rails good{std::vector<z3::expr>(cone.size(), no), std::vector<z3::expr>(cone.size(), no)};
  Rails faulty{std::vector<z3::expr>(cone.size(), no), std::vector<z3::expr>(cone.size(), no)};
  std::vector<std::pair<uint32_t, z3::expr>> free_sources;

  auto good_of = [&](uint32_t n) { return std::pair<z3::expr, z3::expr>(good.one[marks.position[n]], good.zero[marks.position[n]]); };
  auto faulty_of = [&](uint32_t n) {
    uint32_t p = marks.position[n];
    return marks.fanout[n] ? std::pair<z3::expr, z3::expr>(faulty.one[p], faulty.zero[p])
                           : std::pair<z3::expr, z3::expr>(good.one[p], good.zero[p]);
  };

  // The rails of a node never both hold. The solver would have to learn that through the whole
  // cone, so it is stated for every gate.
  std::vector<z3::expr> exclusions;
  auto exclude = [&](const z3::expr& one, const z3::expr& zero) {
    if (!one.is_false() && !zero.is_false()) exclusions.push_back(!(one && zero));
  };

  for (uint32_t p = 0; p < cone.size(); ++p) {
    uint32_t n = cone[p];
    const Node& node = model.nodes[n];
    const uint32_t* fanin = model.fanins.data() + node.fanin_begin;
    if (node.op == Op::Input) {
      const Source& source = model.sources[node.source];
      Value fixed = source.fixed;
      if (source.controllable_from <= relax) {
        fixed = node.source < cube.source_values.size() ? cube.source_values[node.source] : VX;
        if (fixed == VX) {
          z3::expr variable = context.bool_const(("s" + std::to_string(node.source)).c_str());
          good.one[p] = variable;
          good.zero[p] = !variable;
          free_sources.emplace_back(node.source, variable);
        }
      }
      if (fixed == V1) good.one[p] = yes;
      if (fixed == V0) good.zero[p] = yes;
    } else {
      evaluate(context, node, fanin, good_of, good.one[p], good.zero[p]);
      exclude(good.one[p], good.zero[p]);
    }

    if (!marks.fanout[n]) continue;
    if (n == fault_node) {
      faulty.one[p] = fault.value == V1 ? yes : no;
      faulty.zero[p] = fault.value == V0 ? yes : no;
    } else {
      evaluate(context, node, fanin, faulty_of, faulty.one[p], faulty.zero[p]);
    }

    // Where the faulty rails come out as the very same expressions as the good ones, the node
    // carries no effect, and its fanouts can read the good copy
    if (z3::eq(faulty.one[p], good.one[p]) && z3::eq(faulty.zero[p], good.zero[p])) {
      marks.fanout[n] = 0;
      continue;
    }
    exclude(faulty.one[p], faulty.zero[p]);
  }

  // Good and faulty known and different at some counted observe point
  std::vector<z3::expr> differences;
  for (uint32_t n : observed) {
    if (!marks.fanout[n]) continue;
    uint32_t p = marks.position[n];
    differences.push_back(all_of(context, {good.one[p], faulty.zero[p]}));
    differences.push_back(all_of(context, {good.zero[p], faulty.one[p]}));
  }
  std::vector<z3::expr> goal{any_of(context, differences)};
  if (launch_node != kNone) {
    uint32_t p = marks.position[launch_node];
    goal.push_back(fault.value == V1 ? good.one[p] : good.zero[p]);
  }
  z3::expr target = all_of(context, goal);
  if (target.is_false()) return Outcome::Untestable;

  z3::solver solver(context);
  z3::params params(context);
  params.set("rlimit", static_cast<unsigned>(std::min<uint64_t>(resource_limit, UINT32_MAX)));
  solver.set(params);
  solver.add(target);
  for (const z3::expr& exclusion : exclusions) solver.add(exclusion);
  z3::check_result result = solver.check();
  if (result == z3::unsat) return Outcome::Untestable;
  if (result != z3::sat) return Outcome::Aborted;

  z3::model values = solver.get_model();
  if (cube.source_values.size() < model.sources.size()) cube.source_values.resize(model.sources.size(), VX);
  for (const auto& [source, variable] : free_sources)
    cube.source_values[source] = values.eval(variable, true).is_true() ? V1 : V0;
  return Outcome::Detected;
}

}  // namespace

Outcome generate_sat(const Model& model, const Fault& fault, Relax relax, uint64_t resource_limit, Cube& cube,
                     size_t node_limit, bool* too_large) {
  if (fault.site >= model.sites.size() || (fault.value != V0 && fault.value != V1)) return Outcome::Aborted;
  if (relax >= kRelaxLevels) relax = kPorts;
  thread_local Marks marks;
  marks.prepare(model.nodes.size());
  Outcome outcome = Outcome::Aborted;
  bool over = false;
  try {
    outcome = solve(model, fault, relax, resource_limit, node_limit, over, cube, marks);
  } catch (const z3::exception&) {
    outcome = Outcome::Aborted;
  }
  marks.clear();
  if (too_large) *too_large = over;
  return outcome;
}

}  // namespace atpg
