#include <algorithm>
#include <cctype>
#include <cstring>
#include <map>
#include <memory>
#include <unordered_map>

#include "common.h"
#include "netlist.h"

namespace atpg {

namespace {

constexpr int kBitZero = -1;
constexpr int kBitOne = -2;
constexpr int kBitOpen = -3;

struct Signal {
  std::string name;
  int msb = 0, lsb = 0;
  int offset = 0;            // first bit in the module's bit space
  int direction = 0;         // 0 wire, 1 input, 2 output
  bool vector = false;       // declared with a range, even [0:0]
  int width() const { return std::abs(msb - lsb) + 1; }
};

// A reference to part of a signal or a constant, before resolution
struct Piece {
  std::string name;          // empty for a constant
  bool select = false, range = false;
  int high = 0, low = 0;
  std::vector<int> constant; // bits of a constant, most significant first
};

struct Connection {
  std::string pin;
  std::vector<Piece> pieces;
  std::vector<int> bits;     // resolved, least significant first
};

struct Instance {
  std::string type, name;
  std::vector<Connection> connections;
};

struct Module {
  std::string name;
  std::vector<std::string> port_order;
  std::vector<Signal> signals;
  std::unordered_map<std::string, int> signal_index;
  int bit_count = 0;
  std::vector<std::pair<std::vector<Piece>, std::vector<Piece>>> assign_pieces;
  std::vector<std::pair<int, int>> assigns;   // resolved bit pairs
  std::vector<Instance> instances;
  bool resolved = false;
};

class Lexer {
 public:
  Lexer(const std::string& text, const std::string& path) : text_(text), path_(path) {}

  // Token kinds: identifier (escaped ones without backslash), number, or a punctuation character
  enum Kind { End, Identifier, Number, Symbol };
  Kind kind = End;
  std::string token;

  void next() {
    skip();
    token.clear();
    if (position_ >= text_.size()) {
      kind = End;
      return;
    }
    char c = text_[position_];
    if (c == '\\') {
      size_t begin = ++position_;
      while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
      token.assign(text_, begin, position_ - begin);
      kind = Identifier;
      return;
    }
    if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
      size_t begin = position_;
      while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) ||
                                          text_[position_] == '_' || text_[position_] == '$'))
        ++position_;
      token.assign(text_, begin, position_ - begin);
      kind = Identifier;
      return;
    }
    if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
      size_t begin = position_;
      while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) ||
                                          text_[position_] == '\'' || text_[position_] == '_'))
        ++position_;
      token.assign(text_, begin, position_ - begin);
      kind = Number;
      return;
    }
    token.assign(1, c);
    ++position_;
    kind = Symbol;
  }

  bool is(const char* symbol) const { return kind == Symbol && token == symbol; }

  void expect(const char* symbol) {
    if (!is(symbol)) fail(std::string("expected '") + symbol + "', found '" + token + "'");
    next();
  }

  std::string identifier() {
    if (kind != Identifier) fail("expected a name, found '" + token + "'");
    std::string name = token;
    next();
    return name;
  }

  [[noreturn]] void fail(const std::string& what) const {
    size_t line = 1 + std::count(text_.begin(), text_.begin() + std::min(position_, text_.size()), '\n');
    throw Error(path_ + ":" + std::to_string(line) + ": " + what);
  }

 private:
  const std::string& text_;
  const std::string& path_;
  size_t position_ = 0;

  void skip() {
    for (;;) {
      while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
      if (text_.compare(position_, 2, "//") == 0) {
        size_t end = text_.find('\n', position_);
        position_ = end == std::string::npos ? text_.size() : end;
      } else if (text_.compare(position_, 2, "/*") == 0) {
        size_t end = text_.find("*/", position_ + 2);
        if (end == std::string::npos) fail("open comment");
        position_ = end + 2;
      } else if (text_.compare(position_, 2, "(*") == 0) {
        size_t end = text_.find("*)", position_ + 2);
        if (end == std::string::npos) fail("open attribute");
        position_ = end + 2;
      } else if (position_ < text_.size() && text_[position_] == '`') {
        size_t end = text_.find('\n', position_);
        position_ = end == std::string::npos ? text_.size() : end;
      } else {
        return;
      }
    }
  }
};

int parse_integer(Lexer& lexer) {
  if (lexer.kind != Lexer::Number) lexer.fail("expected a number, found '" + lexer.token + "'");
  int value = std::stoi(lexer.token);
  lexer.next();
  return value;
}

// Bits of a sized or plain constant, most significant first
std::vector<int> constant_bits(const std::string& text, Lexer& lexer) {
  size_t quote = text.find('\'');
  if (quote == std::string::npos) {
    long long value = std::stoll(text);
    std::vector<int> bits;
    for (int i = 31; i >= 0; --i) bits.push_back((value >> i) & 1 ? kBitOne : kBitZero);
    return bits;
  }
  int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
  size_t p = quote + 1;
  if (p < text.size() && (text[p] == 's' || text[p] == 'S')) ++p;
  if (p >= text.size()) lexer.fail("bad constant " + text);
  char base = static_cast<char>(std::tolower(text[p]));
  std::string digits;
  for (char c : text.substr(p + 1))
    if (c != '_') digits += static_cast<char>(std::tolower(c));
  std::vector<int> lsb_first;
  auto push = [&](int value, int bits_per_digit, bool unknown) {
    for (int i = 0; i < bits_per_digit; ++i) lsb_first.push_back(unknown ? kBitOpen : ((value >> i) & 1 ? kBitOne : kBitZero));
  };
  if (base == 'b' || base == 'h' || base == 'o') {
    int per = base == 'b' ? 1 : base == 'h' ? 4 : 3;
    for (auto it = digits.rbegin(); it != digits.rend(); ++it) {
      char c = *it;
      if (c == 'x' || c == 'z' || c == '?') push(0, per, true);
      else push(std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : c - 'a' + 10, per, false);
    }
  } else if (base == 'd') {
    unsigned long long value = std::stoull(digits);
    for (int i = 0; i < 64; ++i) lsb_first.push_back((value >> i) & 1 ? kBitOne : kBitZero);
  } else {
    lexer.fail("bad constant " + text);
  }
  lsb_first.resize(width, kBitZero);
  return std::vector<int>(lsb_first.rbegin(), lsb_first.rend());
}

void parse_expression(Lexer& lexer, std::vector<Piece>& pieces) {
  if (lexer.is("{")) {
    lexer.next();
    for (;;) {
      // Replication {N{...}}
      if (lexer.kind == Lexer::Number && lexer.token.find('\'') == std::string::npos) {
        int count = parse_integer(lexer);
        lexer.expect("{");
        std::vector<Piece> inner;
        for (;;) {
          parse_expression(lexer, inner);
          if (lexer.is(",")) lexer.next();
          else break;
        }
        lexer.expect("}");
        for (int i = 0; i < count; ++i) pieces.insert(pieces.end(), inner.begin(), inner.end());
      } else {
        parse_expression(lexer, pieces);
      }
      if (lexer.is(",")) {
        lexer.next();
        continue;
      }
      lexer.expect("}");
      return;
    }
  }
  if (lexer.kind == Lexer::Number) {
    Piece piece;
    piece.constant = constant_bits(lexer.token, lexer);
    lexer.next();
    pieces.push_back(piece);
    return;
  }
  Piece piece;
  piece.name = lexer.identifier();
  if (lexer.is("[")) {
    lexer.next();
    piece.select = true;
    piece.high = parse_integer(lexer);
    piece.low = piece.high;
    if (lexer.is(":")) {
      lexer.next();
      piece.range = true;
      piece.low = parse_integer(lexer);
    }
    lexer.expect("]");
  }
  pieces.push_back(piece);
}

void declare(Module& module, const std::string& name, int msb, int lsb, bool vector, int direction) {
  auto it = module.signal_index.find(name);
  if (it != module.signal_index.end()) {
    Signal& s = module.signals[it->second];
    if (direction) s.direction = direction;
    if (vector) s.vector = true;
    return;
  }
  Signal s;
  s.name = name;
  s.msb = msb;
  s.lsb = lsb;
  s.vector = vector;
  s.direction = direction;
  s.offset = module.bit_count;
  module.bit_count += s.width();
  module.signal_index[name] = static_cast<int>(module.signals.size());
  module.signals.push_back(s);
}

void parse_module(Lexer& lexer, std::map<std::string, Module>& modules) {
  Module module;
  module.name = lexer.identifier();
  if (lexer.is("#")) lexer.fail("parameterized module " + module.name + " is not supported");
  if (lexer.is("(")) {
    lexer.next();
    while (!lexer.is(")")) {
      if (lexer.is(",")) {
        lexer.next();
        continue;
      }
      if (lexer.kind == Lexer::Identifier && (lexer.token == "input" || lexer.token == "output" || lexer.token == "inout"))
        lexer.fail("ANSI port declarations are not supported in " + module.name);
      module.port_order.push_back(lexer.identifier());
    }
    lexer.next();
  }
  lexer.expect(";");

  for (;;) {
    if (lexer.kind == Lexer::End) lexer.fail("module " + module.name + " has no endmodule");
    std::string word = lexer.identifier();
    if (word == "endmodule") break;
    if (word == "input" || word == "output" || word == "inout" || word == "wire" || word == "tri" ||
        word == "supply0" || word == "supply1") {
      int direction = word == "input" ? 1 : (word == "output" || word == "inout") ? 2 : 0;
      if (lexer.kind == Lexer::Identifier && (lexer.token == "wire" || lexer.token == "reg")) lexer.next();
      int msb = 0, lsb = 0;
      bool vector = lexer.is("[");
      if (vector) {
        lexer.next();
        msb = parse_integer(lexer);
        lexer.expect(":");
        lsb = parse_integer(lexer);
        lexer.expect("]");
      }
      for (;;) {
        std::string name = lexer.identifier();
        declare(module, name, msb, lsb, vector, direction);
        if (word == "supply0" || word == "supply1") {
          Piece left;
          left.name = name;
          Piece right;
          right.constant.push_back(word == "supply1" ? kBitOne : kBitZero);
          module.assign_pieces.push_back({{left}, {right}});
        }
        if (lexer.is(",")) {
          lexer.next();
          continue;
        }
        lexer.expect(";");
        break;
      }
      continue;
    }
    if (word == "assign") {
      for (;;) {
        std::vector<Piece> left, right;
        parse_expression(lexer, left);
        lexer.expect("=");
        parse_expression(lexer, right);
        module.assign_pieces.push_back({left, right});
        if (lexer.is(",")) {
          lexer.next();
          continue;
        }
        lexer.expect(";");
        break;
      }
      continue;
    }

    // Instance: TYPE NAME ( .PIN(expr), ... );
    Instance instance;
    instance.type = word;
    if (lexer.is("#")) lexer.fail("parameters on instance of " + word + " are not supported");
    instance.name = lexer.identifier();
    lexer.expect("(");
    while (!lexer.is(")")) {
      if (lexer.is(",")) {
        lexer.next();
        continue;
      }
      if (!lexer.is(".")) lexer.fail("positional connections on " + instance.name + " are not supported");
      lexer.next();
      Connection connection;
      connection.pin = lexer.identifier();
      lexer.expect("(");
      if (!lexer.is(")")) parse_expression(lexer, connection.pieces);
      lexer.expect(")");
      instance.connections.push_back(std::move(connection));
    }
    lexer.next();
    lexer.expect(";");
    module.instances.push_back(std::move(instance));
  }
  std::string name = module.name;
  modules[name] = std::move(module);
}

// Bits of pieces in the module's bit space, least significant first
std::vector<int> resolve(Module& module, const std::vector<Piece>& pieces) {
  std::vector<int> msb_first;
  for (const auto& piece : pieces) {
    if (piece.name.empty()) {
      msb_first.insert(msb_first.end(), piece.constant.begin(), piece.constant.end());
      continue;
    }
    auto it = module.signal_index.find(piece.name);
    if (it == module.signal_index.end()) {
      if (piece.select) throw Error("module " + module.name + ": undeclared bus " + piece.name);
      declare(module, piece.name, 0, 0, false, 0);
      it = module.signal_index.find(piece.name);
    }
    const Signal& s = module.signals[it->second];
    auto bit_of = [&](int index) {
      int position = s.msb >= s.lsb ? index - s.lsb : s.lsb - index;
      if (position < 0 || position >= s.width())
        throw Error("module " + module.name + ": index " + std::to_string(index) + " outside " + piece.name);
      return s.offset + position;
    };
    if (!piece.select) {
      for (int position = s.width() - 1; position >= 0; --position) msb_first.push_back(s.offset + position);
    } else {
      int step = piece.high >= piece.low ? -1 : 1;
      for (int index = piece.high;; index += step) {
        msb_first.push_back(bit_of(index));
        if (index == piece.low) break;
      }
    }
  }
  return std::vector<int>(msb_first.rbegin(), msb_first.rend());
}

void resolve_module(Module& module) {
  if (module.resolved) return;
  for (const auto& name : module.port_order)
    if (!module.signal_index.count(name)) throw Error("module " + module.name + ": port " + name + " has no direction");
  for (const auto& [left, right] : module.assign_pieces) {
    auto l = resolve(module, left);
    auto r = resolve(module, right);
    for (size_t i = 0; i < l.size(); ++i) module.assigns.push_back({l[i], i < r.size() ? r[i] : kBitZero});
  }
  for (auto& instance : module.instances)
    for (auto& connection : instance.connections) connection.bits = resolve(module, connection.pieces);
  module.resolved = true;
}

struct UnionFind {
  std::vector<uint32_t> parent;
  uint32_t add() {
    parent.push_back(static_cast<uint32_t>(parent.size()));
    return static_cast<uint32_t>(parent.size() - 1);
  }
  uint32_t find(uint32_t x) {
    while (parent[x] != x) {
      parent[x] = parent[parent[x]];
      x = parent[x];
    }
    return x;
  }
  // Constants stay roots, so a net tied to one is known by its root
  void unite(uint32_t a, uint32_t b) {
    a = find(a);
    b = find(b);
    if (a == b) return;
    if (b < 2) std::swap(a, b);
    if (a < 2 && b < 2) throw Error("a net is tied both high and low");
    parent[b] = a;
  }
};

struct BusRange {
  int low = 0, high = -1;
};

class Flattener {
 public:
  Flattener(std::map<std::string, Module>& modules, const Library& library, FlatNetlist& out)
      : modules_(modules), library_(library), out_(out) {
    nets_.add();
    nets_.add();
  }

  uint32_t instantiate(Module& module, const std::string& prefix, int depth) {
    if (depth > 32) throw Error("hierarchy deeper than 32 levels at " + prefix);
    resolve_module(module);
    uint32_t base = static_cast<uint32_t>(nets_.parent.size());
    for (int i = 0; i < module.bit_count; ++i) nets_.add();
    auto net_of = [&](int bit) -> uint32_t {
      if (bit == kBitZero) return kNetZero;
      if (bit == kBitOne) return kNetOne;
      if (bit == kBitOpen) return kNone;
      return base + static_cast<uint32_t>(bit);
    };
    for (const auto& [left, right] : module.assigns) {
      uint32_t l = net_of(left), r = net_of(right);
      if (l == kNone || r == kNone) continue;
      nets_.unite(l, r);
    }

    for (auto& instance : module.instances) {
      std::string path = prefix + instance.name;
      auto child = modules_.find(instance.type);
      if (child != modules_.end()) {
        uint32_t child_base = instantiate(child->second, path + "/", depth + 1);
        Module& sub = child->second;
        for (const auto& connection : instance.connections) {
          auto it = sub.signal_index.find(connection.pin);
          if (it == sub.signal_index.end() || sub.signals[it->second].direction == 0)
            throw Error(path + ": module " + sub.name + " has no port " + connection.pin);
          const Signal& port = sub.signals[it->second];
          int width = std::min<int>(port.width(), static_cast<int>(connection.bits.size()));
          for (int i = 0; i < width; ++i) {
            uint32_t parent_net = net_of(connection.bits[i]);
            if (parent_net == kNone) continue;
            nets_.unite(child_base + port.offset + i, parent_net);
          }
        }
        continue;
      }

      const LibraryCell* type = library_.find(instance.type);
      if (!type) {
        if (!instance.connections.empty())
          throw Error(path + ": cell " + instance.type + " is in no Liberty file and no module");
        auto& placeholder = placeholders_[instance.type];
        if (!placeholder) {
          auto cell = std::make_unique<LibraryCell>();
          cell->name = instance.type;
          cell->kind = CellKind::Empty;
          placeholder = cell.get();
          out_.placeholders.push_back(std::move(cell));
        }
        type = placeholder;
      }
      FlatCell cell;
      cell.name = path;
      cell.type = type;
      cell.pin_net.assign(type->pins.size(), kNone);
      const auto& buses = bus_ranges(type);
      for (const auto& connection : instance.connections) {
        auto scalar = type->pin_index.find(connection.pin);
        if (scalar != type->pin_index.end()) {
          if (connection.bits.size() > 1) throw Error(path + ": pin " + connection.pin + " takes one bit");
          if (!connection.bits.empty()) cell.pin_net[scalar->second] = net_of(connection.bits[0]);
          continue;
        }
        auto bus = buses.find(connection.pin);
        if (bus == buses.end()) throw Error(path + ": cell " + type->name + " has no pin " + connection.pin);
        int width = bus->second.high - bus->second.low + 1;
        if (static_cast<int>(connection.bits.size()) > width) throw Error(path + ": bus " + connection.pin + " is wider than the cell's");
        for (size_t i = 0; i < connection.bits.size(); ++i) {
          int pin = type->pin_index.at(connection.pin + "[" + std::to_string(bus->second.low + i) + "]");
          cell.pin_net[pin] = net_of(connection.bits[i]);
        }
      }
      out_.cells.push_back(std::move(cell));
    }
    return base;
  }

  void finish(Module& top, uint32_t base) {
    // Top ports, bit by bit
    for (const auto& name : top.port_order) {
      const Signal& s = top.signals[top.signal_index.at(name)];
      for (int position = 0; position < s.width(); ++position) {
        int index = s.msb >= s.lsb ? s.lsb + position : s.lsb - position;
        FlatPort port;
        port.name = !s.vector ? s.name : s.name + "[" + std::to_string(index) + "]";
        port.input = s.direction == 1;
        port.net = base + s.offset + position;
        out_.ports.push_back(port);
      }
    }

    // Dense net numbers with the constants first
    std::vector<uint32_t> number(nets_.parent.size(), kNone);
    number[0] = kNetZero;
    number[1] = kNetOne;
    uint32_t next = 2;
    auto renumber = [&](uint32_t net) -> uint32_t {
      if (net == kNone) return kNone;
      uint32_t root = nets_.find(net);
      if (number[root] == kNone) number[root] = next++;
      return number[root];
    };
    for (auto& port : out_.ports) port.net = renumber(port.net);
    for (auto& cell : out_.cells)
      for (auto& net : cell.pin_net) net = renumber(net);
    out_.net_count = next;
  }

 private:
  std::map<std::string, Module>& modules_;
  const Library& library_;
  FlatNetlist& out_;
  UnionFind nets_;
  std::map<const LibraryCell*, std::map<std::string, BusRange>> bus_cache_;
  std::map<std::string, LibraryCell*> placeholders_;

  const std::map<std::string, BusRange>& bus_ranges(const LibraryCell* type) {
    auto it = bus_cache_.find(type);
    if (it != bus_cache_.end()) return it->second;
    std::map<std::string, BusRange> ranges;
    for (const auto& pin : type->pins) {
      size_t open = pin.name.find('[');
      if (open == std::string::npos || pin.name.back() != ']') continue;
      std::string base = pin.name.substr(0, open);
      int index = std::stoi(pin.name.substr(open + 1));
      auto& r = ranges[base];
      if (r.high < r.low) r.low = r.high = index;
      r.low = std::min(r.low, index);
      r.high = std::max(r.high, index);
    }
    return bus_cache_[type] = ranges;
  }
};

}  // namespace

FlatNetlist read_verilog(const std::vector<std::string>& paths, const std::string& top, const Library& library) {
  std::map<std::string, Module> modules;
  for (const auto& path : paths) {
    std::string text = read_text_file(path);
    Lexer lexer(text, path);
    lexer.next();
    while (lexer.kind != Lexer::End) {
      std::string word = lexer.identifier();
      if (word != "module") lexer.fail("expected module, found " + word);
      parse_module(lexer, modules);
    }
  }
  auto it = modules.find(top);
  if (it == modules.end()) throw Error("no module " + top + " in the Verilog");
  FlatNetlist netlist;
  netlist.top = top;
  Flattener flattener(modules, library, netlist);
  uint32_t base = flattener.instantiate(it->second, "", 0);
  flattener.finish(it->second, base);
  return netlist;
}

}  // namespace atpg
