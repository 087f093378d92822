#!/usr/bin/env python3
"""Fault sample that contradicts the pattern generator.

Usage: pattern_wrong_faults.py moved|swapped IN OUT
moved: each detected fault goes to the same pin of another sampled cell, with its own pattern.
swapped: each redundant fault takes the cell, pin and value of a detected one; without redundant
faults, every second detected fault is called redundant instead.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from pattern_files import read_faults  # noqa: E402

mode, source, target = sys.argv[1:]
faults = read_faults(source)
detected = [fault for fault in faults if fault.fault_class == "DT"]
redundant = [fault for fault in faults if fault.fault_class == "RE"]
changed = 0

if mode == "moved":
    by_pin = {}
    for fault in detected:
        by_pin.setdefault(fault.pin, []).append(fault)
    for group in by_pin.values():
        cells = [fault.cell for fault in group]
        if len(set(cells)) < 2:
            continue
        for fault, cell in zip(group, cells[1:] + cells[:1]):
            if cell != fault.cell:
                fault.cell = cell
                changed += 1
elif mode == "swapped":
    if redundant:
        for fault, donor in zip(redundant, detected * len(redundant)):
            fault.cell, fault.pin, fault.value = donor.cell, donor.pin, donor.value
            changed += 1
    else:
        for fault in detected[::2]:
            fault.fault_class, fault.pattern = "RE", None
            changed += 1
else:
    raise SystemExit("usage: pattern_wrong_faults.py moved|swapped IN OUT")

if changed == 0:
    raise SystemExit(f"{mode}: nothing to change in {source}")
with open(target, "w") as handle:
    handle.write(f"# {source} with {changed} faults {mode}\n")
    for fault in faults:
        handle.write(fault.line() + "\n")
print(f"{target}: {changed} faults {mode}")
