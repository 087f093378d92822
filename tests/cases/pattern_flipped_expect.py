#!/usr/bin/env python3
"""Pattern file with one known expected bit flipped, checksum renewed.

Usage: pattern_flipped_expect.py IN OUT PATTERN
Prints the pattern and flop index of the flipped bit.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from pattern_files import read_patterns, write_patterns  # noqa: E402

source, target, wanted = sys.argv[1], sys.argv[2], int(sys.argv[3])
patterns = read_patterns(source)
index = min(wanted, len(patterns.unloads) - 1)
unload = patterns.unloads[index]
known = [flop for flop, value in enumerate(unload) if value != "X"]
if not known:
    raise SystemExit(f"pattern {index} of {source} has no known expected bit")
flop = known[len(known) // 2]
patterns.unloads[index] = unload[:flop] + ("1" if unload[flop] == "0" else "0") + unload[flop + 1:]
write_patterns(target, patterns.level, patterns.set, patterns.flops, patterns.loads, patterns.unloads,
               [f"{source} with the expected bit of flop {flop} in pattern {index} flipped"])
print(f"pattern {index} flop {flop}")
