// Fault list, collapsing and the chain test's detections
#pragma once

#include <string>
#include <vector>

#include "design.h"

namespace atpg {

// Two faults a site, stuck-at or old value 0 then 1; fault ID = 2 x site + value
void make_faults(Design& design);
std::string collapsing_rule(FaultModel model);

struct ChainTestResult {
  std::vector<uint8_t> detected;     // per fault
  std::vector<std::string> notes;
  uint64_t cycles = 0;
  int scan_path = 0, clock_path = 0, scan_enable = 0, clock_gate = 0;
  int transparent_latch_clock = 0, enable_tree_skipped = 0;
};

ChainTestResult run_chain_test(const Design& design);

}  // namespace atpg
