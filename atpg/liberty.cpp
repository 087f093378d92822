#include "liberty.h"

#include <algorithm>
#include <cctype>
#include <climits>
#include <cstring>
#include <mutex>

#include "common.h"

namespace atpg {

// Function syntax

int Expression::variable_index(const std::string& name) {
  for (size_t i = 0; i < names.size(); ++i)
    if (names[i] == name) return static_cast<int>(i);
  names.push_back(name);
  return static_cast<int>(names.size() - 1);
}

namespace {

class FunctionParser {
 public:
  FunctionParser(const std::string& text, Expression& expression) : text_(text), expression_(expression) {}

  int parse() {
    int root = parse_or();
    skip_space();
    if (position_ != text_.size()) fail("unexpected '" + text_.substr(position_, 1) + "'");
    return root;
  }

 private:
  const std::string& text_;
  Expression& expression_;
  size_t position_ = 0;

  [[noreturn]] void fail(const std::string& what) {
    throw Error("function \"" + text_ + "\": " + what);
  }

  void skip_space() {
    while (position_ < text_.size() && (text_[position_] == ' ' || text_[position_] == '\t' ||
                                        text_[position_] == '\n' || text_[position_] == '\r' ||
                                        text_[position_] == '\\'))
      ++position_;
  }

  char peek() {
    skip_space();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  int add(Expression::Kind kind, std::vector<int> operands, int variable = -1) {
    expression_.terms.push_back({kind, variable, std::move(operands)});
    return static_cast<int>(expression_.terms.size() - 1);
  }

  static bool starts_primary(char c) {
    return c == '(' || c == '!' || c == '_' || std::isalnum(static_cast<unsigned char>(c));
  }

  int parse_or() {
    std::vector<int> operands{parse_and()};
    for (;;) {
      char c = peek();
      if (c == '+' || c == '|') {
        ++position_;
        operands.push_back(parse_and());
      } else {
        break;
      }
    }
    return operands.size() == 1 ? operands[0] : add(Expression::Or, operands);
  }

  int parse_and() {
    std::vector<int> operands{parse_xor()};
    for (;;) {
      char c = peek();
      if (c == '*' || c == '&') {
        ++position_;
        operands.push_back(parse_xor());
      } else if (starts_primary(c)) {
        operands.push_back(parse_xor());
      } else {
        break;
      }
    }
    return operands.size() == 1 ? operands[0] : add(Expression::And, operands);
  }

  int parse_xor() {
    int left = parse_unary();
    while (peek() == '^') {
      ++position_;
      int right = parse_unary();
      left = add(Expression::Xor, {left, right});
    }
    return left;
  }

  int parse_unary() {
    char c = peek();
    if (c == '!') {
      ++position_;
      return add(Expression::Not, {parse_unary()});
    }
    int operand = parse_primary();
    while (peek() == '\'') {
      ++position_;
      operand = add(Expression::Not, {operand});
    }
    return operand;
  }

  int parse_primary() {
    char c = peek();
    if (c == '(') {
      ++position_;
      int inner = parse_or();
      if (peek() != ')') fail("missing ')'");
      ++position_;
      return inner;
    }
    if (c == '\0') fail("ends early");
    size_t begin = position_;
    while (position_ < text_.size() &&
           (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
            text_[position_] == '[' || text_[position_] == ']' || text_[position_] == '.'))
      ++position_;
    if (begin == position_) fail("unexpected '" + std::string(1, c) + "'");
    std::string word = text_.substr(begin, position_ - begin);
    if (word == "0") return add(Expression::Zero, {});
    if (word == "1") return add(Expression::One, {});
    return add(Expression::Variable, {}, expression_.variable_index(word));
  }
};

}  // namespace

Expression parse_function(const std::string& text) {
  Expression expression;
  FunctionParser parser(text, expression);
  expression.root = parser.parse();
  return expression;
}

int Recipe::add(Op op, std::vector<int> operands) {
  gates.push_back({op, std::move(operands)});
  return static_cast<int>(gates.size() - 1);
}

// Compilation into primitives

namespace {

bool evaluate(const Expression& expression, int term, const std::vector<int>& support_position, uint32_t assignment) {
  const auto& t = expression.terms[term];
  switch (t.kind) {
    case Expression::Variable: return (assignment >> support_position[t.variable]) & 1;
    case Expression::Zero: return false;
    case Expression::One: return true;
    case Expression::Not: return !evaluate(expression, t.operands[0], support_position, assignment);
    case Expression::And:
      for (int o : t.operands)
        if (!evaluate(expression, o, support_position, assignment)) return false;
      return true;
    case Expression::Or:
      for (int o : t.operands)
        if (evaluate(expression, o, support_position, assignment)) return true;
      return false;
    case Expression::Xor: {
      bool value = false;
      for (int o : t.operands) value ^= evaluate(expression, o, support_position, assignment);
      return value;
    }
  }
  return false;
}

int compile_direct(const Expression& expression, int term, const std::vector<int>& variable_of_name, Recipe& recipe) {
  const auto& t = expression.terms[term];
  switch (t.kind) {
    case Expression::Variable: return -(variable_of_name[t.variable] + 1);
    case Expression::Zero: return recipe.add(Op::Const0, {});
    case Expression::One: return recipe.add(Op::Const1, {});
    case Expression::Not: return recipe.add(Op::Not, {compile_direct(expression, t.operands[0], variable_of_name, recipe)});
    case Expression::And:
    case Expression::Or: {
      std::vector<int> operands;
      for (int o : t.operands) operands.push_back(compile_direct(expression, o, variable_of_name, recipe));
      return recipe.add(t.kind == Expression::And ? Op::And : Op::Or, operands);
    }
    case Expression::Xor: {
      int left = compile_direct(expression, t.operands[0], variable_of_name, recipe);
      for (size_t i = 1; i < t.operands.size(); ++i)
        left = recipe.add(Op::Xor, {left, compile_direct(expression, t.operands[i], variable_of_name, recipe)});
      return left;
    }
  }
  return 0;
}

Op inverted(Op op) {
  switch (op) {
    case Op::And: return Op::Nand;
    case Op::Or: return Op::Nor;
    case Op::Xor: return Op::Xnor;
    default: return op;
  }
}

}  // namespace

// Cells with few inputs are rebuilt from their truth table: a unate function becomes its prime
// sum or product (whichever is smaller), a parity function an XOR chain, and anything else keeps
// the Liberty form. The kit writes OA cells as long sums of products, which this shrinks.
int compile_expression(const Expression& expression, const std::vector<int>& variable_of_name, Recipe& recipe) {
  std::vector<int> support;
  for (const auto& t : expression.terms)
    if (t.kind == Expression::Variable &&
        std::find(support.begin(), support.end(), t.variable) == support.end())
      support.push_back(t.variable);
  std::sort(support.begin(), support.end(), [&](int a, int b) { return variable_of_name[a] < variable_of_name[b]; });
  int n = static_cast<int>(support.size());
  if (n > 12) return compile_direct(expression, expression.root, variable_of_name, recipe);

  std::vector<int> position(expression.names.size(), 0);
  for (int i = 0; i < n; ++i) position[support[i]] = i;
  uint32_t size = 1u << n;
  std::vector<uint8_t> table(size);
  for (uint32_t a = 0; a < size; ++a) table[a] = evaluate(expression, expression.root, position, a);

  auto operand_of = [&](int i) { return -(variable_of_name[support[i]] + 1); };

  // Constants and single literals
  bool all_zero = std::all_of(table.begin(), table.end(), [](uint8_t v) { return v == 0; });
  bool all_one = std::all_of(table.begin(), table.end(), [](uint8_t v) { return v == 1; });
  if (all_zero) return recipe.add(Op::Const0, {});
  if (all_one) return recipe.add(Op::Const1, {});

  // Unateness of every variable
  std::vector<int> polarity(n, 0);  // 1 positive, -1 negative, 0 binate, 2 independent
  bool unate = true;
  for (int i = 0; i < n; ++i) {
    bool rises = false, falls = false;
    for (uint32_t a = 0; a < size; ++a) {
      if (a & (1u << i)) continue;
      uint8_t low = table[a], high = table[a | (1u << i)];
      if (high > low) rises = true;
      if (high < low) falls = true;
    }
    polarity[i] = rises && falls ? 0 : rises ? 1 : falls ? -1 : 2;
    if (polarity[i] == 0) unate = false;
  }

  // Parity
  if (!unate && n >= 2) {
    bool parity = true, complement = true;
    for (uint32_t a = 0; a < size; ++a) {
      uint8_t odd = __builtin_popcount(a) & 1;
      if (table[a] != odd) parity = false;
      if (table[a] == odd) complement = false;
    }
    if (parity || complement) {
      int left = operand_of(0);
      for (int i = 1; i < n; ++i) {
        bool last = i == n - 1;
        left = recipe.add(last && complement ? Op::Xnor : Op::Xor, {left, operand_of(i)});
      }
      return left;
    }
  }
  if (!unate) return compile_direct(expression, expression.root, variable_of_name, recipe);

  // Work on the complement when most variables are negative, so the root takes the inversion
  int negatives = 0, positives = 0;
  for (int p : polarity) {
    if (p == -1) ++negatives;
    if (p == 1) ++positives;
  }
  bool invert = negatives > positives;
  std::vector<uint8_t> g(size);
  std::vector<int> g_polarity(n);
  for (uint32_t a = 0; a < size; ++a) g[a] = invert ? !table[a] : table[a];
  for (int i = 0; i < n; ++i) g_polarity[i] = polarity[i] == 2 ? 2 : (invert ? -polarity[i] : polarity[i]);

  // Map to a monotone function m over u, where u_i = x_i for positive and !x_i for negative
  auto to_x = [&](uint32_t u) {
    uint32_t x = 0;
    for (int i = 0; i < n; ++i) {
      bool bit = (u >> i) & 1;
      if (g_polarity[i] == -1) bit = !bit;
      if (bit) x |= 1u << i;
    }
    return x;
  };
  std::vector<uint8_t> m(size);
  for (uint32_t u = 0; u < size; ++u) m[u] = g[to_x(u)];
  uint32_t relevant = 0;
  for (int i = 0; i < n; ++i)
    if (g_polarity[i] != 2) relevant |= 1u << i;

  std::vector<uint32_t> cubes, clauses;
  for (uint32_t u = 0; u < size; ++u) {
    if (u & ~relevant) continue;
    if (m[u]) {
      bool minimal = true;
      for (int i = 0; i < n && minimal; ++i)
        if ((u >> i) & 1 && m[u & ~(1u << i)]) minimal = false;
      if (minimal) cubes.push_back(u);
    } else {
      bool maximal = true;
      for (int i = 0; i < n && maximal; ++i)
        if ((relevant >> i) & 1 && !((u >> i) & 1) && !m[u | (1u << i)]) maximal = false;
      if (maximal) clauses.push_back(relevant & ~u);
    }
  }

  auto gate_cost = [](const std::vector<uint32_t>& sets) {
    int cost = sets.size() > 1 ? 1 : 0;
    for (uint32_t s : sets)
      if (__builtin_popcount(s) > 1) ++cost;
    return cost;
  };
  bool use_sum = gate_cost(cubes) <= gate_cost(clauses);
  const auto& sets = use_sum ? cubes : clauses;
  Op inner = use_sum ? Op::And : Op::Or;
  Op outer = use_sum ? Op::Or : Op::And;

  std::vector<int> literal(n, INT_MIN);
  auto literal_of = [&](int i) {
    if (literal[i] == INT_MIN) literal[i] = g_polarity[i] == -1 ? recipe.add(Op::Not, {operand_of(i)}) : operand_of(i);
    return literal[i];
  };
  auto members = [&](uint32_t s) {
    std::vector<int> operands;
    for (int i = 0; i < n; ++i)
      if ((s >> i) & 1) operands.push_back(i);
    return operands;
  };

  // A single set is the root gate itself
  if (sets.size() == 1) {
    auto variables = members(sets[0]);
    if (variables.size() == 1) {
      int i = variables[0];
      bool negate = (g_polarity[i] == -1) != invert;
      return negate ? recipe.add(Op::Not, {operand_of(i)}) : operand_of(i);
    }
    std::vector<int> operands;
    for (int i : variables) operands.push_back(literal_of(i));
    return recipe.add(invert ? inverted(inner) : inner, operands);
  }
  std::vector<int> terms;
  for (uint32_t s : sets) {
    auto variables = members(s);
    if (variables.size() == 1) {
      terms.push_back(literal_of(variables[0]));
    } else {
      std::vector<int> operands;
      for (int i : variables) operands.push_back(literal_of(i));
      terms.push_back(recipe.add(inner, operands));
    }
  }
  return recipe.add(invert ? inverted(outer) : outer, terms);
}

// Liberty reader

namespace {

struct Group {
  std::string type;
  std::vector<std::string> arguments;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<Group> groups;

  const std::string* attribute(const char* name) const {
    for (const auto& a : attributes)
      if (a.first == name) return &a.second;
    return nullptr;
  }
};

class LibertyParser {
 public:
  LibertyParser(const std::string& text, const std::string& path) : text_(text), path_(path) {}

  Group parse() {
    Group top;
    std::string word = next_word();
    if (word.empty()) fail("empty file");
    parse_statement_after(word, top);
    return top.groups.empty() ? Group{} : std::move(top.groups[0]);
  }

 private:
  const std::string& text_;
  const std::string& path_;
  size_t position_ = 0;

  [[noreturn]] void fail(const std::string& what) {
    size_t line = 1 + std::count(text_.begin(), text_.begin() + std::min(position_, text_.size()), '\n');
    throw Error(path_ + ":" + std::to_string(line) + ": " + what);
  }

  void skip_space() {
    for (;;) {
      while (position_ < text_.size()) {
        char c = text_[position_];
        if (c == ' ' || c == '\t' || c == '\n' || c == '\r' || c == '\\') ++position_;
        else break;
      }
      if (position_ + 1 < text_.size() && text_[position_] == '/' && text_[position_ + 1] == '*') {
        size_t end = text_.find("*/", position_ + 2);
        if (end == std::string::npos) fail("open comment");
        position_ = end + 2;
        continue;
      }
      if (position_ + 1 < text_.size() && text_[position_] == '/' && text_[position_ + 1] == '/') {
        size_t end = text_.find('\n', position_);
        position_ = end == std::string::npos ? text_.size() : end;
        continue;
      }
      break;
    }
  }

  static bool is_punctuation(char c) {
    return c == '(' || c == ')' || c == '{' || c == '}' || c == ':' || c == ';' || c == ',' || c == '"';
  }

  // A word or a quoted string (quotes removed); empty at the end
  std::string next_word() {
    skip_space();
    if (position_ >= text_.size()) return {};
    if (text_[position_] == '"') {
      size_t end = text_.find('"', position_ + 1);
      if (end == std::string::npos) fail("open string");
      std::string word = text_.substr(position_ + 1, end - position_ - 1);
      position_ = end + 1;
      return word;
    }
    size_t begin = position_;
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (is_punctuation(c) || c == ' ' || c == '\t' || c == '\n' || c == '\r') break;
      ++position_;
    }
    if (begin == position_) fail(std::string("unexpected '") + text_[position_] + "'");
    return text_.substr(begin, position_ - begin);
  }

  char peek() {
    skip_space();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  void expect(char c) {
    if (peek() != c) fail(std::string("expected '") + c + "'");
    ++position_;
  }

  // Skips a group body after its '{', strings and nested braces included
  void skip_body() {
    int depth = 1;
    while (position_ < text_.size()) {
      char c = text_[position_++];
      if (c == '"') {
        size_t end = text_.find('"', position_);
        if (end == std::string::npos) fail("open string");
        position_ = end + 1;
      } else if (c == '{') {
        ++depth;
      } else if (c == '}') {
        if (--depth == 0) return;
      } else if (c == '/' && position_ < text_.size() && text_[position_] == '*') {
        size_t end = text_.find("*/", position_ + 1);
        if (end == std::string::npos) fail("open comment");
        position_ = end + 2;
      }
    }
    fail("open group");
  }

  static bool wanted(const std::string& type) {
    static const char* names[] = {"library", "cell", "pin", "bus", "ff", "latch", "type", "statetable", "test_cell"};
    for (const char* n : names)
      if (type == n) return true;
    return false;
  }

  void parse_body(Group& group) {
    for (;;) {
      char c = peek();
      if (c == '}') {
        ++position_;
        return;
      }
      if (c == '\0') fail("file ends inside group " + group.type);
      if (c == ';') {
        ++position_;
        continue;
      }
      std::string word = next_word();
      parse_statement_after(word, group);
    }
  }

  void parse_statement_after(const std::string& word, Group& parent) {
    char c = peek();
    if (c == ':') {
      ++position_;
      // The kit leaves out some semicolons, so a value is one word
      std::string value = next_word();
      if (peek() == ';') ++position_;
      parent.attributes.emplace_back(word, value);
      return;
    }
    if (c != '(') fail("expected ':' or '(' after " + word);
    ++position_;
    std::vector<std::string> arguments;
    while (peek() != ')') {
      if (peek() == ',') {
        ++position_;
        continue;
      }
      if (peek() == '\0') fail("open argument list");
      arguments.push_back(next_word());
    }
    ++position_;
    if (peek() == '{') {
      ++position_;
      if (wanted(word)) {
        Group group;
        group.type = word;
        group.arguments = std::move(arguments);
        parse_body(group);
        parent.groups.push_back(std::move(group));
      } else {
        skip_body();
      }
    } else {
      if (peek() == ';') ++position_;
      Group complex;
      complex.type = word;
      complex.arguments = std::move(arguments);
      parent.attributes.emplace_back(word, complex.arguments.empty() ? "" : complex.arguments[0]);
    }
  }
};

struct BusType {
  int from = 0, to = 0;
};

void add_pin(LibraryCell& cell, const Group& group, const std::string& name) {
  LibraryPin pin;
  pin.name = name;
  if (const std::string* d = group.attribute("direction")) {
    if (*d == "output") pin.direction = PinDirection::Output;
    else if (*d == "internal") pin.direction = PinDirection::Internal;
    else if (*d == "input") pin.direction = PinDirection::Input;
    else if (*d == "inout") pin.direction = PinDirection::Output;
  }
  if (const std::string* f = group.attribute("function")) pin.function = *f;
  if (const std::string* f = group.attribute("state_function")) {
    if (pin.function.empty()) pin.function = *f;
  }
  if (const std::string* v = group.attribute("clock")) pin.clock = *v == "true";
  if (const std::string* v = group.attribute("clock_gate_clock_pin")) pin.clock = pin.clock || *v == "true";
  if (const std::string* v = group.attribute("clock_gate_enable_pin")) pin.gate_enable = *v == "true";
  if (const std::string* v = group.attribute("clock_gate_test_pin")) pin.gate_test = *v == "true";
  if (const std::string* v = group.attribute("clock_gate_out_pin")) pin.gate_output = *v == "true";
  if (cell.pin_index.count(name)) return;
  cell.pin_index[name] = static_cast<int>(cell.pins.size());
  cell.pins.push_back(pin);
}

void compile_cell(LibraryCell& cell) {
  int pin_count = static_cast<int>(cell.pins.size());
  auto resolve = [&](const Expression& expression) {
    std::vector<int> variables;
    for (const auto& name : expression.names) {
      auto it = cell.pin_index.find(name);
      if (it != cell.pin_index.end()) {
        variables.push_back(it->second);
        continue;
      }
      auto s = std::find(cell.states.begin(), cell.states.end(), name);
      if (s == cell.states.end()) throw Error("cell " + cell.name + ": unknown name " + name + " in a function");
      variables.push_back(pin_count + static_cast<int>(s - cell.states.begin()));
    }
    return variables;
  };

  cell.output_operand.assign(cell.pins.size(), INT_MIN);
  if (cell.kind == CellKind::Macro || cell.kind == CellKind::Empty || cell.kind == CellKind::ClockGate) return;

  // Storage functions
  if (cell.kind == CellKind::Flop) {
    Expression next = parse_function(cell.next_state);
    cell.next_operand = compile_expression(next, resolve(next), cell.recipe);
    if (!cell.clear.empty()) {
      Expression e = parse_function(cell.clear);
      cell.clear_operand = compile_expression(e, resolve(e), cell.recipe);
      cell.has_clear = true;
    }
    if (!cell.preset.empty()) {
      Expression e = parse_function(cell.preset);
      cell.preset_operand = compile_expression(e, resolve(e), cell.recipe);
      cell.has_preset = true;
    }
    std::string clock = cell.clocked_on;
    clock.erase(std::remove(clock.begin(), clock.end(), ' '), clock.end());
    if (!clock.empty() && (clock[0] == '!' || clock.back() == '\'')) cell.negative_edge = true;
  }
  if (cell.kind == CellKind::Latch) {
    Expression e = parse_function(cell.data_in);
    cell.next_operand = compile_expression(e, resolve(e), cell.recipe);
  }

  // Output functions
  for (int p = 0; p < pin_count; ++p) {
    const auto& pin = cell.pins[p];
    if (pin.direction != PinDirection::Output) continue;
    if (pin.function.empty()) throw Error("cell " + cell.name + ": output " + pin.name + " has no function");
    Expression e = parse_function(pin.function);
    cell.output_operand[p] = compile_expression(e, resolve(e), cell.recipe);
  }

  // Truth tables of combinational outputs for collapsing
  if (cell.kind != CellKind::Combinational) return;
  for (int p = 0; p < pin_count; ++p)
    if (cell.pins[p].direction == PinDirection::Input) cell.truth_inputs.push_back(p);
  int n = static_cast<int>(cell.truth_inputs.size());
  if (n > 12) return;
  cell.truth.assign(cell.pins.size(), {});
  for (int p = 0; p < pin_count; ++p) {
    if (cell.pins[p].direction != PinDirection::Output) continue;
    Expression e = parse_function(cell.pins[p].function);
    std::vector<int> position(e.names.size());
    for (size_t v = 0; v < e.names.size(); ++v) {
      int pin = cell.pin_index.at(e.names[v]);
      position[v] = static_cast<int>(std::find(cell.truth_inputs.begin(), cell.truth_inputs.end(), pin) - cell.truth_inputs.begin());
    }
    std::vector<uint8_t> table(1u << n);
    for (uint32_t a = 0; a < table.size(); ++a) table[a] = evaluate(e, e.root, position, a);
    cell.truth[p] = std::move(table);
  }
}

void read_cells(const Group& library, Library& result, std::mutex& mutex) {
  std::map<std::string, BusType> types;
  for (const auto& g : library.groups) {
    if (g.type != "type" || g.arguments.empty()) continue;
    BusType type;
    if (const std::string* v = g.attribute("bit_from")) type.from = std::stoi(*v);
    if (const std::string* v = g.attribute("bit_to")) type.to = std::stoi(*v);
    types[g.arguments[0]] = type;
  }

  for (const auto& g : library.groups) {
    if (g.type != "cell" || g.arguments.empty()) continue;
    auto cell = std::make_unique<LibraryCell>();
    cell->name = g.arguments[0];
    bool gating = g.attribute("clock_gating_integrated_cell") != nullptr;
    bool has_ff = false, has_latch = false;
    for (const auto& sub : g.groups) {
      if (sub.type == "pin" && !sub.arguments.empty()) {
        add_pin(*cell, sub, sub.arguments[0]);
      } else if (sub.type == "bus" && !sub.arguments.empty()) {
        const std::string* type_name = sub.attribute("bus_type");
        if (!type_name || !types.count(*type_name)) throw Error("cell " + cell->name + ": bus " + sub.arguments[0] + " has no known bus_type");
        BusType type = types[*type_name];
        int low = std::min(type.from, type.to), high = std::max(type.from, type.to);
        for (int i = low; i <= high; ++i) add_pin(*cell, sub, sub.arguments[0] + "[" + std::to_string(i) + "]");
      } else if (sub.type == "ff" || sub.type == "latch") {
        for (const auto& a : sub.arguments) cell->states.push_back(a);
        if (sub.type == "ff") {
          has_ff = true;
          if (auto v = sub.attribute("clocked_on")) cell->clocked_on = *v;
          if (auto v = sub.attribute("next_state")) cell->next_state = *v;
          if (auto v = sub.attribute("clear")) cell->clear = *v;
          if (auto v = sub.attribute("preset")) cell->preset = *v;
        } else {
          has_latch = true;
          if (auto v = sub.attribute("enable")) cell->enable = *v;
          if (auto v = sub.attribute("data_in")) cell->data_in = *v;
        }
      }
    }

    bool any_signal = false, output_without_function = false;
    for (const auto& pin : cell->pins) {
      if (pin.direction == PinDirection::Internal) continue;
      any_signal = true;
      if (pin.direction == PinDirection::Output && pin.function.empty()) output_without_function = true;
    }
    if (gating) cell->kind = CellKind::ClockGate;
    else if (has_ff) cell->kind = CellKind::Flop;
    else if (has_latch) cell->kind = CellKind::Latch;
    else if (!any_signal) cell->kind = CellKind::Empty;
    else if (output_without_function) cell->kind = CellKind::Macro;
    else cell->kind = CellKind::Combinational;
    cell->scan = cell->kind == CellKind::Flop && cell->pin_index.count("SE") && cell->pin_index.count("SI");

    // Internal pins such as the clock gate's latch node are not cell pins
    if (cell->kind == CellKind::ClockGate) {
      std::vector<LibraryPin> kept;
      for (auto& pin : cell->pins)
        if (pin.direction != PinDirection::Internal) kept.push_back(pin);
      cell->pins = kept;
      cell->pin_index.clear();
      for (size_t i = 0; i < cell->pins.size(); ++i) cell->pin_index[cell->pins[i].name] = static_cast<int>(i);
    }
    compile_cell(*cell);

    std::lock_guard<std::mutex> lock(mutex);
    if (result.by_name.count(cell->name)) continue;
    result.by_name[cell->name] = cell.get();
    result.cells.push_back(std::move(cell));
  }
}

}  // namespace

Library read_liberty(const std::vector<std::string>& paths, unsigned threads) {
  Library result;
  std::mutex mutex;
  std::vector<std::vector<std::unique_ptr<LibraryCell>>> per_file(paths.size());
  std::vector<Library> parts(paths.size());
  parallel_for(std::max(1u, threads), paths.size(), 1, [&](size_t begin, size_t end, unsigned) {
    for (size_t i = begin; i < end; ++i) {
      std::string text = read_text_file(paths[i]);
      LibertyParser parser(text, paths[i]);
      Group library = parser.parse();
      if (library.type != "library") throw Error(paths[i] + ": no library group");
      std::mutex own;
      read_cells(library, parts[i], own);
      if (parts[i].cells.empty()) throw Error(paths[i] + ": no cells");
    }
  });

  // Merge in the order given, so the first file that defines a cell wins
  for (auto& part : parts)
    for (auto& cell : part.cells) {
      if (result.by_name.count(cell->name)) continue;
      result.by_name[cell->name] = cell.get();
      result.cells.push_back(std::move(cell));
    }
  return result;
}

}  // namespace atpg
