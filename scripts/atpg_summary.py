#!/usr/bin/env python3
"""Figures of the pattern sets, with the launch switching held to the workload's busiest cycle.

Usage: atpg_summary.py --set NAME REPORT PATTERNS CHAINS [--stil FILE]... [--set ...] --out SUMMARY
"""

import argparse
import os
import sys

KEYS = ["faults_uncollapsed", "faults_collapsed", "fault_coverage", "test_coverage", "patterns",
        "longest_chain", "tester_time_us", "engine_seconds", "threads", "seed", "patterns_checksum"]
CLASSES = ["DT", "DC", "PD", "UC", "UB", "UO", "RE", "AB"]


class SummaryError(Exception):
    pass


# Key and value lines of a report
def report_figures(path):
    figures = {}
    launches = []
    with open(path) as handle:
        lines = handle.read().split("\n# Figures for scripts\n")
    if len(lines) != 2:
        raise SummaryError(f"{path}: no figures section")
    for line in lines[1].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "launch" and len(words) == 3:
            launches.append(int(words[2]))
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise SummaryError(f"{path}: unparsed line '{line}'")
    for key in KEYS + [f"uncollapsed_{name}" for name in CLASSES]:
        if key not in figures:
            raise SummaryError(f"{path}: no {key}")
    return figures, launches


# Parity of every chain cell by instance
def chain_parity(path):
    parity = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell" and words[3] == "flop":
                parity[words[5]] = int(words[4])
    return parity


# Flops toggling per shift cycle: adjacent stream bits that differ, over the scan flops
def shift_activity(patterns_path, parity):
    order = {}
    loads = []
    with open(patterns_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "flop":
                name = words[4]
                if name not in parity:
                    raise SummaryError(f"{patterns_path}: flop {name} is not in the chain file")
                order[int(words[1])] = (int(words[2]), int(words[3]), parity[name])
            elif words[0] in ("load", "unload"):
                loads.append(words[1])
    if not order or not loads:
        raise SummaryError(f"{patterns_path}: no flops or no patterns")
    chains = {}
    for index, (chain, position, bit_parity) in order.items():
        chains.setdefault(chain, []).append((position, index, bit_parity))
    for cells in chains.values():
        cells.sort()
    fractions = []
    for bits in loads:
        toggles = 0
        for cells in chains.values():
            previous = None
            for _, index, bit_parity in cells:
                value = bits[index]
                if value not in "01":
                    previous = None
                    continue
                stream = int(value) ^ bit_parity
                if previous is not None and stream != previous:
                    toggles += 1
                previous = stream
        fractions.append(toggles / len(order))
    return sum(fractions) / len(fractions), max(fractions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "PATTERNS", "CHAINS"))
    parser.add_argument("--stil", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = []
    failed = False
    for name, report, patterns, chains in arguments.set:
        try:
            figures, launches = report_figures(report)
            mean_shift, max_shift = shift_activity(patterns, chain_parity(chains))
        except (OSError, SummaryError, ValueError, IndexError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        out.append(f"set {name}")
        for key in KEYS:
            out.append(f"{name} {key} {figures[key]}")
        for label in CLASSES:
            out.append(f"{name} uncollapsed_{label} {figures[f'uncollapsed_{label}']}")
        out.append(f"{name} shift_toggle_mean {100 * mean_shift:.1f}")
        out.append(f"{name} shift_toggle_max {100 * max_shift:.1f}")

        # Launch switching of every transition pattern against the workload's busiest cycle
        if "launch_limit" in figures:
            limit = int(figures["launch_limit"])
            if len(launches) != int(figures["patterns"]):
                print(f"FAIL {name}: {len(launches)} launch counts for {figures['patterns']} patterns")
                failed = True
            over = [count for count in launches if count > limit]
            if over:
                print(f"FAIL {name}: {len(over)} patterns switch more than {limit} flops at launch, up to {max(over)}")
                failed = True
            out.append(f"{name} launch_max {max(launches) if launches else 0}")
            out.append(f"{name} launch_limit {limit}")
    for path in arguments.stil:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL missing STIL file {path}")
            failed = True
            continue
        out.append(f"file {os.path.basename(path)} {os.path.getsize(path)}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(line for line in out if not line.startswith("set ")))
    if failed:
        sys.exit(1)
    print("PASS: pattern summary")


if __name__ == "__main__":
    main()
