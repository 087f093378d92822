// Pattern generation run: phases, classification and output files
#pragma once

#include "design.h"

namespace atpg {

int run_engine(const Options& options);

}  // namespace atpg
