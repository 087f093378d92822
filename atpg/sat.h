// Test generation as a satisfiability instance of the fault's cone
#pragma once

#include <cstddef>
#include <cstdint>

#include "model.h"

namespace atpg {

// Same contract as generate(), but complete within the cone: Untestable is a proof, and Aborted
// means the solver ran out of its resource limit (Z3's rlimit, so that runs repeat exactly).
// The cube gets a value for every free controllable source in the cone. A cone of more nodes than
// node_limit is not tried (Aborted, with too_large set).
Outcome generate_sat(const Model& model, const Fault& fault, Relax relax, uint64_t resource_limit, Cube& cube,
                     size_t node_limit = SIZE_MAX, bool* too_large = nullptr);

}  // namespace atpg
