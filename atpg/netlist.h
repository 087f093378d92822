// Flat gate-level netlist
#pragma once

#include <memory>
#include <string>
#include <vector>

#include "liberty.h"

namespace atpg {

constexpr uint32_t kNetZero = 0;   // tied low (1'b0)
constexpr uint32_t kNetOne = 1;    // tied high (1'b1)

struct FlatCell {
  std::string name;                // instance path, levels joined by '/'
  const LibraryCell* type;
  std::vector<uint32_t> pin_net;   // per library pin, kNone where unconnected
};

struct FlatPort {
  std::string name;                // NAME or NAME[i]
  bool input;
  uint32_t net;
};

struct FlatNetlist {
  std::string top;
  uint32_t net_count = 2;
  std::vector<FlatCell> cells;
  std::vector<FlatPort> ports;
  // Cells in no Liberty file and without connections (fill, tap and decap cells)
  std::vector<std::unique_ptr<LibraryCell>> placeholders;
};

// Reads structural Verilog and flattens the hierarchy below top
FlatNetlist read_verilog(const std::vector<std::string>& paths, const std::string& top, const Library& library);

}  // namespace atpg
