// Cell library as the engine needs it: pins, functions and storage
#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "model.h"

namespace atpg {

// Boolean expression of a Liberty function, in an arena
struct Expression {
  enum Kind : uint8_t { Variable, Zero, One, Not, And, Or, Xor };
  struct Term {
    Kind kind;
    int variable;             // for Variable
    std::vector<int> operands;
  };
  std::vector<Term> terms;
  int root = -1;
  std::vector<std::string> names;  // variable names, by index

  int variable_index(const std::string& name);
};

// Parses Liberty function syntax: ! and ' negate, * & and juxtaposition are AND, + | OR, ^ XOR
Expression parse_function(const std::string& text);

// A small network of primitives that computes a cell's outputs from its variables. An operand
// below zero names variable -(operand + 1); zero or above names gate operand.
struct Recipe {
  struct Gate {
    Op op;
    std::vector<int> operands;
  };
  std::vector<Gate> gates;
  int add(Op op, std::vector<int> operands);
};

enum class PinDirection : uint8_t { Input, Output, Internal };

struct LibraryPin {
  std::string name;
  PinDirection direction = PinDirection::Input;
  std::string function;
  bool clock = false;
  bool gate_enable = false;
  bool gate_test = false;
  bool gate_output = false;
};

enum class CellKind : uint8_t { Combinational, Flop, Latch, ClockGate, Macro, Empty };

struct LibraryCell {
  std::string name;
  CellKind kind = CellKind::Combinational;
  std::vector<LibraryPin> pins;          // bus pins of macros expanded as NAME[i]
  std::map<std::string, int> pin_index;

  // Storage: state variable names, the flop or latch functions, in Liberty text
  std::vector<std::string> states;
  std::string clocked_on, next_state, clear, preset, enable, data_in;
  bool scan = false;                      // mux-D scan flop with pins SE and SI

  // Built from the text: variables are the pins, then the state variables
  Recipe recipe;
  std::vector<int> output_operand;        // per pin, the recipe operand of an output, else INT_MIN
  int next_operand = 0, clear_operand = 0, preset_operand = 0;  // for flops; 0 gate never used
  bool has_clear = false, has_preset = false;
  bool negative_edge = false;
  // Truth table of each combinational output over all inputs, for collapsing
  std::vector<std::vector<uint8_t>> truth;  // per pin; empty unless computed
  std::vector<int> truth_inputs;            // pin indices in truth table bit order

  int variable_count() const { return static_cast<int>(pins.size() + states.size()); }
};

struct Library {
  std::vector<std::unique_ptr<LibraryCell>> cells;
  std::map<std::string, LibraryCell*> by_name;

  const LibraryCell* find(const std::string& name) const {
    auto it = by_name.find(name);
    return it == by_name.end() ? nullptr : it->second;
  }
};

// Reads every file (threads in parallel), later files never override earlier cells
Library read_liberty(const std::vector<std::string>& paths, unsigned threads);

// Builds the recipe of one expression whose variables are resolved by the callback
int compile_expression(const Expression& expression, const std::vector<int>& variable_of_name, Recipe& recipe);

}  // namespace atpg
