#!/usr/bin/env python3
"""STIL (IEEE 1450-1999) pattern file of one set, from patterns.txt and the level's chain definitions.

Usage: stil.py PATTERNS CHAINS OUT.stil
"""

import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_files import FormatError, check_flops, read_chains, read_patterns  # noqa: E402

# Shift timing in ns. The first pulse edge comes 6 ns after the inputs change, so scan_in has settled
# 4 ns after the edge before it, and scan_out is strobed in the low phase 2 ns before the edge.
PERIOD = 10
INPUT_TIME = 0
STROBE_TIME = 4
PULSE_RISE = 6
PULSE_FALL = 9

# At-speed pair, 1.176 ns apart (850 MHz)
LAUNCH_RISE = 4.0
AT_SPEED = 1.176

ZERO, ONE, X = 48, 49, 88


def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def ns(value):
    return f"'{value:g}ns'"


class Level:
    def __init__(self, patterns, chains):
        self.name = patterns.level
        self.top = patterns.level == "esp_top"
        self.stuck = patterns.set == "stuck-at"
        self.chains = [chains.chains[k] for k in range(8)]
        self.returns = chains.returns
        self.longest = chains.longest()
        self.held = [("test_mode", "1"), ("rst_n", "1")] + ([("trst_n", "0")] if self.top else [])
        self.scan_inputs = [chain.scan_in for chain in self.chains]
        self.scan_outputs = [chain.scan_out for chain in self.chains]
        if self.top and self.returns:
            raise FormatError("the top's chain definitions list return lanes")
        if not self.top and sorted(self.returns) != list(range(8)):
            raise FormatError("the partition's chain definitions need a return line for every lane")
        self.return_inputs = [self.returns[k][0] for k in sorted(self.returns)]
        self.return_outputs = [self.returns[k][1] for k in sorted(self.returns)]

        # Flop index and parity in shift order, last flop first, as the data leave scan_out
        index = {(chain, position): flop for flop, (chain, position, _) in enumerate(patterns.flops)}
        self.order = []
        self.parity = []
        for chain in self.chains:
            self.order.append(numpy.array([index[(chain.number, p)] for p in reversed(range(chain.length))]))
            self.parity.append(numpy.array([chain.flops[p][1] for p in reversed(range(chain.length))],
                                           dtype=numpy.uint8))

    def inputs(self):
        return self.scan_inputs + self.return_inputs

    def outputs(self):
        return self.scan_outputs + self.return_outputs

    def held_value(self):
        return "".join(value for _, value in self.held)

    def scan_in_data(self, load):
        """Bits applied at each scan_in, first applied first, shorter chains padded ahead."""
        bits = numpy.frombuffer(load.encode(), dtype=numpy.uint8) - ZERO
        data = []
        for chain, order, parity in zip(self.chains, self.order, self.parity):
            applied = (bits[order] ^ parity) + ZERO
            data.append("0" * (self.longest - chain.length) + applied.tobytes().decode())
        return data

    def scan_out_data(self, unload):
        """Expected strobes at each scan_out, first strobed first, X where nothing is compared."""
        if unload is None:
            return ["X" * self.longest] * 8
        values = numpy.frombuffer(unload.encode(), dtype=numpy.uint8)
        data = []
        for chain, order, parity in zip(self.chains, self.order, self.parity):
            picked = values[order]
            unknown = picked == X
            seen = ((picked - ZERO) & 1) ^ parity ^ chain.parity
            text = numpy.where(unknown, X, numpy.where(seen == 1, ord("H"), ord("L"))).astype(numpy.uint8)
            data.append(text.tobytes().decode() + "X" * (self.longest - chain.length))
        return data


def vector(level, clock, scan_enable, inputs, outputs):
    held = f'"held"={level.held_value()};'
    return (f'V {{ "clk"={clock}; "scan_en"={scan_enable}; {held} "scan_inputs"={inputs}; '
            f'"scan_outputs"={outputs}; }}')


def header(out, level, patterns, source):
    kind = "stuck-at" if level.stuck else "transition (launch off capture)"
    out.write("STIL 1.0;\n\n")
    out.write("Header {\n")
    out.write(f'    Title "{level.name} {kind} scan patterns";\n')
    out.write(f'    Source "{os.path.basename(source)} checksum {patterns.checksum}";\n')
    out.write("    Ann {* patterns.txt checksum (64-bit FNV-1a of every line above its checksum line): "
              f"{patterns.checksum} *}}\n")
    held = ", ".join(f"{name} = {value}" for name, value in level.held)
    out.write(f"    Ann {{* Chip requirement during test: {held} in every vector. Every other input of "
              f"{level.name} is unknown and no output other than the scan outputs is observed. *}}\n")
    out.write(f"    Ann {{* {len(patterns.loads)} patterns after the chain test, longest chain "
              f"{level.longest} flops. *}}\n")
    out.write("}\n\n")


def signals(out, level):
    out.write("Signals {\n")
    names = ["clk", "scan_en"] + [name for name, _ in level.held]
    for name in names:
        out.write(f"    {quoted(name)} In;\n")
    for name in level.scan_inputs:
        out.write(f"    {quoted(name)} In {{ ScanIn; }}\n")
    for name in level.return_inputs:
        out.write(f"    {quoted(name)} In;\n")
    for name in level.scan_outputs:
        out.write(f"    {quoted(name)} Out {{ ScanOut; }}\n")
    for name in level.return_outputs:
        out.write(f"    {quoted(name)} Out;\n")
    out.write("}\n\n")

    out.write("SignalGroups {\n")
    out.write(f'    "held" = {group([name for name, _ in level.held])};\n')
    out.write(f'    "scan_inputs" = {group(level.inputs())};\n')
    out.write(f'    "scan_outputs" = {group(level.outputs())};\n')
    out.write(f'    "all_inputs" = {group(["clk", "scan_en"] + [n for n, _ in level.held] + level.inputs())};\n')
    out.write("}\n\n")


def timing(out, level):
    out.write("Timing {\n")
    out.write('    WaveformTable "shift" {\n')
    out.write(f"        Period {ns(PERIOD)};\n")
    out.write("        Waveforms {\n")
    out.write(f'            "all_inputs" {{ 01 {{ {ns(INPUT_TIME)} D/U; }} }}\n')
    out.write(f'            "clk" {{ P {{ {ns(0)} D; {ns(PULSE_RISE)} U; {ns(PULSE_FALL)} D; }} }}\n')
    out.write(f'            "scan_outputs" {{ LHX {{ {ns(0)} X; {ns(STROBE_TIME)} L/H/X; }} }}\n')
    out.write("        }\n")
    out.write("    }\n")
    if not level.stuck:
        high = AT_SPEED / 2
        edges = [LAUNCH_RISE, LAUNCH_RISE + high, LAUNCH_RISE + AT_SPEED, LAUNCH_RISE + AT_SPEED + high]
        out.write('    WaveformTable "at_speed" {\n')
        out.write(f"        Period {ns(PERIOD)};\n")
        out.write("        Waveforms {\n")
        out.write(f'            "all_inputs" {{ 01 {{ {ns(INPUT_TIME)} D/U; }} }}\n')
        out.write(f'            "clk" {{ P {{ {ns(0)} D; {ns(edges[0])} U; {ns(edges[1])} D; '
                  f"{ns(edges[2])} U; {ns(edges[3])} D; }} }}\n")
        out.write(f'            "scan_outputs" {{ LHX {{ {ns(0)} X; {ns(STROBE_TIME)} L/H/X; }} }}\n')
        out.write("        }\n")
        out.write("    }\n")
    out.write("}\n\n")


def scan_structures(out, level):
    out.write("ScanStructures {\n")
    for chain in level.chains:
        out.write(f'    ScanChain "chain{chain.number}" {{\n')
        out.write(f"        ScanLength {chain.length};\n")
        out.write("        ScanCells\n")
        before = 0
        for name, parity in chain.flops:
            mark = "! " if parity != before else ""
            out.write(f"            {mark}{quoted(name)}\n")
            before = parity
        out.write("        ;\n")
        out.write(f"        ScanIn {quoted(chain.scan_in)};\n")
        out.write(f"        ScanOut {quoted(chain.scan_out)};\n")
        out.write('        ScanMasterClock "clk";\n')
        out.write(f"        ScanInversion {chain.parity};\n")
        out.write("    }\n")
    out.write("}\n\n")


def procedures(out, level):
    stopped_inputs = "0" * len(level.inputs())
    no_compare = "X" * len(level.outputs())
    out.write("Procedures {\n")
    out.write('    "load_unload" {\n')
    out.write('        W "shift";\n')
    out.write(f"        {vector(level, 0, 1, stopped_inputs, no_compare)}\n")
    shift = [f'"clk"=P; "scan_en"=1; "held"={level.held_value()};']
    shift += [f"{quoted(name)}=#;" for name in level.scan_inputs + level.scan_outputs]
    shift += [f'"{name}"=0;' for name in level.return_inputs]
    shift += [f'"{name}"=X;' for name in level.return_outputs]
    out.write(f"        Shift {{ V {{ {' '.join(shift)} }} }}\n")
    out.write("    }\n")
    out.write('    "capture" {\n')
    out.write('        W "shift";\n')
    out.write(f"        {vector(level, 0, 0, stopped_inputs, no_compare)}\n")
    if level.stuck:
        out.write(f"        {vector(level, 'P', 0, stopped_inputs, no_compare)}\n")
    else:
        out.write('        W "at_speed";\n')
        out.write(f"        {vector(level, 'P', 0, stopped_inputs, no_compare)}\n")
    out.write("    }\n")
    out.write("}\n\n")


def chain_test(out, level):
    """0011 at every scan input for twice the longest chain, scan_en held at 1."""
    cycles = 2 * level.longest
    stream = [(cycle // 2) % 2 for cycle in range(cycles)]
    lengths = [chain.length for chain in level.chains]
    parities = [chain.parity for chain in level.chains]
    lanes = [level.returns[k][2] for k in sorted(level.returns)]
    out.write(f"    Ann {{* chain test: 0011 at every scan input for {cycles} shift cycles; each scan output "
              "is compared from its chain length on with the bit applied that many cycles earlier *}\n")
    stopped = "0" * len(level.inputs())
    out.write(f'    "chain_test": {vector(level, 0, 1, stopped, "X" * len(level.outputs()))}\n')
    for cycle in range(cycles):
        applied = str(stream[cycle]) * len(level.inputs())
        expected = []
        for length, parity in zip(lengths, parities):
            expected.append("X" if cycle < length else "LH"[stream[cycle - length] ^ parity])
        for parity in lanes:
            expected.append("LH"[stream[cycle] ^ parity])
        out.write(f"    {vector(level, 'P', 1, applied, ''.join(expected))}\n")


def load_unload(out, level, label, load, unload):
    inputs = level.scan_in_data(load) if load is not None else ["0" * level.longest] * 8
    outputs = level.scan_out_data(unload)
    out.write(f'    {label}Call "load_unload" {{\n')
    for name, data in zip(level.scan_inputs, inputs):
        out.write(f"        {quoted(name)}={data};\n")
    for name, data in zip(level.scan_outputs, outputs):
        out.write(f"        {quoted(name)}={data};\n")
    out.write("    }\n")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: stil.py PATTERNS CHAINS OUT.stil")
    source, chain_path, target = sys.argv[1:]
    try:
        patterns = read_patterns(source)
        chains = read_chains(chain_path)
        check_flops(patterns, chains)
        level = Level(patterns, chains)
    except (OSError, FormatError) as error:
        raise SystemExit(f"FAIL: {error}")

    name = f"{level.name}_{'stuck' if level.stuck else 'transition'}"
    partial = target + ".part"
    with open(partial, "w") as out:
        header(out, level, patterns, source)
        signals(out, level)
        timing(out, level)
        scan_structures(out, level)
        procedures(out, level)
        out.write(f'PatternBurst "{name}_burst" {{\n    PatList {{ "{name}"; }}\n}}\n\n')
        out.write(f'PatternExec {{\n    PatternBurst "{name}_burst";\n}}\n\n')
        out.write(f'Pattern "{name}" {{\n')
        out.write('    W "shift";\n')
        chain_test(out, level)
        previous = None
        for index, (load, unload) in enumerate(zip(patterns.loads, patterns.unloads)):
            load_unload(out, level, f'"pattern {index}": ', load, previous)
            out.write('    Call "capture";\n')
            previous = unload
        load_unload(out, level, '"last_unload": ', None, previous)
        out.write("}\n")
    os.replace(partial, target)
    print(f"{target}: chain test and {len(patterns.loads)} {patterns.set} patterns, "
          f"{level.longest} shift cycles each, patterns.txt checksum {patterns.checksum}")


if __name__ == "__main__":
    main()
