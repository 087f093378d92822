// Combinational test model of a scanned netlist
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

constexpr uint32_t kNone = UINT32_MAX;

// Three-valued logic
enum Value : uint8_t { V0 = 0, V1 = 1, VX = 2 };

// Primitive nodes. Every cell's Liberty function is broken into these, and every cell input pin
// gets a Buf node of its own, so that a fault on one pin leaves the net's other loads alone.
enum class Op : uint8_t { Input, Const0, Const1, Buf, Not, And, Nand, Or, Nor, Xor, Xnor };

// Classification runs lift the test constraints in this order, each step keeping the ones before
enum Relax : uint8_t {
  kConstrained = 0,    // as the tester applies patterns
  kMacroOutputs = 1,   // macro outputs controllable
  kMacroInputs = 2,    // macro inputs observed as well
  kPorts = 3,          // functional and constrained ports controllable, outputs observed as well
  kRelaxLevels = 4,
};

enum class SourceKind : uint8_t { ScanFlop, Port, Macro, NonScan };

struct Node {
  Op op;
  uint8_t frame;           // 0 for the launch frame, 1 for the capture frame of a two-frame model
  uint16_t fanin_count;
  uint32_t fanin_begin;    // into Model::fanins
  uint32_t fanout_count;
  uint32_t fanout_begin;   // into Model::fanouts
  uint32_t source;         // index into Model::sources for Op::Input, else kNone
};

// A value the pattern or the environment gives to the combinational logic
struct Source {
  SourceKind kind;
  uint32_t node;
  uint32_t flop;           // scan flop index for ScanFlop, else kNone
  Value fixed;             // value while not controllable: a held port, a constant flop, or X
  Relax controllable_from; // first level at which the pattern may set it; kRelaxLevels for never
  std::string name;
};

// A value the tester reads after the last pulse, or that a relaxation treats as read
struct Observe {
  uint32_t node;
  uint32_t flop;           // scan flop index, else kNone
  Relax observed_from;
  std::string name;
};

// A scan flop. Its value is the one at its QN pin, as the netlist carries it.
struct Flop {
  std::string name;        // hierarchical instance name, levels joined by '/'
  uint32_t source;         // frame-0 source
  uint32_t next[2];        // value captured by the first and (two-frame models) second pulse
  uint32_t chain, position;
};

// A cell pin that carries faults
struct Site {
  std::string cell;        // hierarchical instance name
  std::string pin;
  std::string cell_type;
  std::string unit;        // hierarchy below the level, for the report
  bool output;
  bool scan_path;          // on a chain between scan_in and scan_out, lockup latches included
  bool clock_path;         // on the clock tree, clock gates and the flops' clock pins included
  uint32_t node[2];        // the pin's node in each frame; node[1] is kNone in a one-frame model
};

enum class FaultModel : uint8_t { StuckAt, Transition };

// A fault. For a transition fault, value is the old value: the site must hold it in the launch
// frame, and in the capture frame it still holds it, as a stuck-at fault would.
struct Fault {
  uint32_t site;
  Value value;
  uint32_t representative; // the fault it collapses into; itself when it is one
};

struct Model {
  FaultModel model;
  int frames;                     // 1 for stuck-at, 2 for transition
  std::vector<Node> nodes;        // topological: every fanin has a lower index
  std::vector<uint32_t> fanins;
  std::vector<uint32_t> fanouts;
  std::vector<Source> sources;
  std::vector<Observe> observes;
  std::vector<Flop> flops;
  std::vector<Site> sites;
  std::vector<Fault> faults;
};

// A test cube: values for controllable sources, all others X
struct Cube {
  std::vector<Value> source_values; // one a source, VX where free
};

enum class Outcome : uint8_t { Detected, Untestable, Aborted };

// Deterministic pattern generation for one fault under one relaxation. The cube may hold care
// bits of earlier faults (dynamic compaction); they are kept, and the fault's are added to them.
// The effort limit counts backtracks.
Outcome generate(const Model& model, const Fault& fault, Relax relax, uint32_t backtrack_limit, Cube& cube);

}  // namespace atpg
