// The design under test: netlist, test model and the scan structure around it
#pragma once

#include <map>
#include <string>
#include <vector>

#include "liberty.h"
#include "model.h"
#include "netlist.h"

namespace atpg {

struct Options {
  std::vector<std::string> liberty, verilog;
  std::string top, chains, clock = "clk", scan_enable = "scan_en", out;
  std::vector<std::pair<std::string, Value>> holds;
  FaultModel model = FaultModel::StuckAt;
  unsigned threads = 1;
  uint64_t seed = 1;
  uint32_t effort = 100;
  uint32_t launch_limit = 0;   // 0: no limit
  bool free_ports = false;
};

enum class CellRole : uint8_t { Logic, Buffer, Inverter, ScanFlop, OtherFlop, Latch, ClockGate, Macro, Empty };

// One element of a scan chain as traced in the netlist
struct ChainElement {
  uint32_t cell;
  bool lockup;
  uint32_t position;
  int parity;                  // of the bit held there against the stream at scan_in
};

struct Chain {
  int index;
  std::string scan_in, scan_out;
  std::vector<ChainElement> elements;
  std::vector<uint32_t> flops;   // model flop indices in shift order
  uint32_t length = 0;
  int latches = 0, inversions = 0, parity = 0;
  bool is_return = false;
};

struct Design {
  Options options;
  Library library;
  FlatNetlist netlist;
  Model model;

  // Connectivity
  std::vector<uint32_t> driver_cell, driver_pin;   // per net; kNone for ports and constants
  std::vector<int32_t> driver_port;                // per net; -1 when no input port drives it
  std::vector<uint32_t> load_begin;                // CSR of (cell, pin) loads per net
  std::vector<std::pair<uint32_t, uint32_t>> loads;
  std::vector<std::vector<uint32_t>> net_output_ports;  // only nets that reach an output port
  std::vector<CellRole> role;

  // Sites of each cell: first site, in library pin order over signal pins
  std::vector<uint32_t> cell_site_begin;
  std::vector<int> site_pin;                       // library pin of each site
  std::vector<uint32_t> site_cell;

  // Scan structure
  std::vector<Chain> chains;                       // chains, then return lanes
  uint32_t longest_chain = 0;
  std::vector<uint32_t> flop_cell;                 // per model flop
  std::vector<int> flop_parity;                    // per model flop
  std::vector<std::vector<uint32_t>> flop_gates;   // per model flop: clock gate cells on its clock path
  std::vector<uint32_t> cell_flop;                 // per cell: model flop or kNone
  std::map<uint32_t, std::vector<uint32_t>> gate_enable_node;  // clock gate cell -> (ENA|SE) node per frame
  std::vector<uint32_t> clock_inversions;          // per cell with a traced clock pin, else kNone
  std::vector<std::string> falling_edge_flops;
  std::vector<std::string> notes;                  // facts for the report

  // Ports
  uint32_t scan_enable_port = kNone, clock_port = kNone;
  std::vector<uint32_t> port_source;               // per port, source index or kNone
  std::map<std::string, uint32_t> output_node;     // output port -> its node in the first frame

  std::string unit_of_level;                       // unit name of cells at the level itself
};

Design build_design(const Options& options);

// Printing
const char* value_char(Value v);

}  // namespace atpg
