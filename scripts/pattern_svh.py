#!/usr/bin/env python3
"""Testbench include and data files for pattern_tb.sv.

Usage: pattern_svh.py --patterns FILE --chains FILE --netlist FILE [--netlist FILE] --out DIR
                      [--stil FILE --serial N --seed N]
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_files import FormatError, check_flops, read_chains, read_patterns  # noqa: E402

MACRO_OUTPUTS = {"fakeram_256x128": "rd_out", "fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out"}
PARTITION = "esp_stage"
HELD = {"test_mode": "1'b1", "rst_n": "1'b1"}
DRIVEN = {"clk", "scan_en", "scan_in", "scan_ret_in", "trst_n"}
OBSERVED = {"scan_out", "scan_ret_out"}

# Tags of serial vectors
CHAIN_TEST = 0xFFFFFF
NO_UNLOAD = 0xFFFFFE


def fail(text):
    raise SystemExit(f"FAIL: {text}")


# Netlist reading

def modules(path):
    """Module name, header ports, declarations and instances of every module in a netlist."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            direction, high, low, port = declaration.groups()
            width = int(high) - int(low) + 1 if high is not None else 1
            ports[port] = (direction, width)
        instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
        found[name] = (ports, instances)
    return found


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


def path_of(name):
    """Hierarchical reference below the testbench for a name with levels joined by '/'."""
    return "dut." + ".".join(f"\\{part} " for part in name.split("/"))


def macros(level, design):
    """Macro instances of the level as (name, output port), partitions' own included."""
    ports, instances = design[level]
    found = []
    for cell, name in instances:
        name = instance_name(name)
        if cell in MACRO_OUTPUTS:
            found.append((name, MACRO_OUTPUTS[cell]))
        elif cell == PARTITION and level != PARTITION:
            for inner, output in macros(PARTITION, design):
                found.append((f"{name}/{inner}", output))
    return found


def dut_instance(level, ports):
    lines = []
    for port, (direction, width) in sorted(ports.items()):
        if direction == "input":
            if port in HELD:
                value = HELD[port]
            elif port in DRIVEN:
                value = port
            else:
                value = f"{width}'bx" if width > 1 else "1'bx"
        elif port in OBSERVED:
            value = port
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    for needed in ("clk", "scan_en", "scan_in", "scan_out", "test_mode", "rst_n"):
        if needed not in ports:
            fail(f"{level} has no port {needed}")
    return f"  {level} dut (\n" + ",\n".join(lines) + "\n  );\n"


# Pattern data

def hex_line(bits):
    """A string of 0/1 with flop 0 first, as a hex word with flop 0 in bit 0."""
    width = (len(bits) + 3) // 4
    return f"{int(bits[::-1], 2):0{width}x}"


def write_data(patterns, out):
    with open(os.path.join(out, "loads.hex"), "w") as loads, \
            open(os.path.join(out, "expects.hex"), "w") as expects, \
            open(os.path.join(out, "cares.hex"), "w") as cares:
        for load, unload in zip(patterns.loads, patterns.unloads):
            loads.write(hex_line(load) + "\n")
            expects.write(hex_line(unload.replace("X", "0")) + "\n")
            cares.write(hex_line(unload.replace("0", "1").replace("X", "0")) + "\n")
    with open(os.path.join(out, "flops.txt"), "w") as names:
        for chain, position, name in patterns.flops:
            names.write(f"{chain} {position} {name}\n")


# STIL reading for the serial run

class Stil:
    """The subset of STIL that stil.py writes: tables, procedures and the pattern body."""

    def __init__(self, path, keep):
        self.path = path
        self.keep = keep         # indices of the calls whose scan data are kept
        self.tables = {}
        self.groups = {}
        self.procedures = {}
        self.chain_test = []
        self.calls = []          # (label, {signal: data}) of every load_unload, in order
        self.captures = 0
        self.checksum = None
        self.read()

    def error(self, number, text):
        fail(f"{self.path}:{number}: {text}")

    def read(self):
        section = None
        table = None
        procedure = None
        call = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                if section is None:
                    match = re.match(r"Source \".* checksum (\w+)\";", line)
                    if match:
                        self.checksum = match.group(1)
                    match = re.match(r'"(\w+)" = \'(.*)\';', line)
                    if match:
                        self.groups[match.group(1)] = re.findall(r'"([^"]+)"', match.group(2))
                    elif line == "Timing {":
                        section = "timing"
                        depth = 1
                    elif line == "Procedures {":
                        section = "procedures"
                    elif line.startswith("Pattern \""):
                        section = "pattern"
                    continue
                if section == "timing":
                    match = re.match(r'WaveformTable "(\w+)" \{', line)
                    if match:
                        table = self.tables.setdefault(match.group(1), {})
                    match = re.match(r"Period '([\d.]+)ns';", line)
                    if match:
                        table["period"] = float(match.group(1))
                    match = re.match(r'"clk" \{ P \{ (.*) \} \}', line)
                    if match:
                        events = re.findall(r"'([\d.]+)ns' ([DU]);", match.group(1))
                        table["clock"] = [(float(time), 1 if edge == "U" else 0) for time, edge in events]
                    match = re.match(r'"scan_outputs" \{ LHX \{ .* \'([\d.]+)ns\' L/H/X; \} \}', line)
                    if match:
                        table["strobe"] = float(match.group(1))
                    match = re.match(r'"all_inputs" \{ 01 \{ \'([\d.]+)ns\' D/U; \} \}', line)
                    if match:
                        table["input"] = float(match.group(1))
                    depth += line.count("{") - line.count("}")
                    if depth == 0:
                        section = None
                    continue
                if section == "procedures":
                    match = re.match(r'"(\w+)" \{', line)
                    if match:
                        procedure = self.procedures.setdefault(match.group(1), [])
                        table_name = None
                    elif line.startswith("W "):
                        table_name = line.split('"')[1]
                    elif line.startswith("V {"):
                        procedure.append(("V", table_name, self.assignments(number, line)))
                    elif line.startswith("Shift {"):
                        procedure.append(("Shift", table_name, self.assignments(number, line[7:].strip()[:-1].strip())))
                    elif line == "}" and procedure is not None:
                        procedure = None
                    elif line == "}":
                        section = None
                    else:
                        self.error(number, f"unparsed line in Procedures: {line[:80]}")
                    continue
                if section == "pattern":
                    label = None
                    match = re.match(r'"([^"]+)": (.*)', line)
                    if match:
                        label, line = match.group(1), match.group(2)
                    if call is not None:
                        if line == "}":
                            self.calls.append((call[0], call[1] if len(self.calls) in self.keep else None))
                            call = None
                        else:
                            match = re.match(r'"([^"]+)"=(\w+);', line)
                            if not match:
                                self.error(number, f"unparsed scan data: {line[:80]}")
                            call[1][match.group(1)] = match.group(2)
                    elif line.startswith("V {"):
                        if self.calls:
                            self.error(number, "vector after the first load")
                        self.chain_test.append(self.assignments(number, line))
                    elif line == 'Call "load_unload" {':
                        call = (label, {})
                    elif line == 'Call "capture";':
                        self.captures += 1
                    elif line.startswith("W ") or line.startswith("Ann "):
                        pass
                    elif line == "}":
                        section = "done"
                    else:
                        self.error(number, f"unparsed line in Pattern: {line[:80]}")
        if section != "done":
            fail(f"{self.path}: the pattern block does not end")
        for name in ("shift",):
            if name not in self.tables or not {"period", "clock", "strobe", "input"} <= set(self.tables[name]):
                fail(f"{self.path}: waveform table {name} incomplete")
        if {"held", "scan_inputs", "scan_outputs"} - set(self.groups):
            fail(f"{self.path}: signal group held, scan_inputs or scan_outputs missing")
        self.inputs = self.groups["scan_inputs"]
        self.outputs = self.groups["scan_outputs"]
        if {"load_unload", "capture"} - set(self.procedures):
            fail(f"{self.path}: procedure load_unload or capture missing")
        if self.captures != len(self.calls) - 1:
            fail(f"{self.path}: {self.captures} captures for {len(self.calls)} loads")

    def assignments(self, number, text):
        match = re.fullmatch(r"V \{ (.*) \}", text)
        if not match:
            self.error(number, f"unparsed vector: {text[:80]}")
        found = {}
        for item in match.group(1).split(";"):
            item = item.strip()
            if not item:
                continue
            name, _, value = item.partition("=")
            found[name.strip().strip('"')] = value.strip()
        return found


class Program:
    """Serial vectors as the bench reads them, one hex word each."""

    def __init__(self, stil):
        self.stil = stil
        self.inputs = stil.inputs
        self.outputs = stil.outputs
        self.words = []

    def kind(self, table, clock):
        if clock == "0":
            return 0
        if clock != "P":
            fail(f"{self.stil.path}: clk={clock} in a vector")
        return 1 if table == "shift" else 2

    def add(self, table, values, tag):
        """One vector from the signal and group values it assigns."""
        bits = {}
        for name, value in values.items():
            members = self.stil.groups.get(name, [name])
            if len(members) != len(value):
                fail(f"{self.stil.path}: {name}={value} does not fit its {len(members)} signals")
            for member, character in zip(members, value):
                bits[member] = character
        for name, value in list(HELD.items()) + [("trst_n", "0")]:
            if name in self.stil.groups["held"] and bits.get(name) != value[-1]:
                fail(f"{self.stil.path}: {name}={bits.get(name)} in a vector, the bench holds it at {value[-1]}")
        clock = bits.get("clk")
        enable = bits.get("scan_en")
        if clock is None or enable not in ("0", "1"):
            fail(f"{self.stil.path}: a vector without clk or scan_en")
        applied = 0
        expected = 0
        care = 0
        for index, name in enumerate(self.inputs):
            character = bits.get(name)
            if character not in ("0", "1"):
                fail(f"{self.stil.path}: {name}={character} in a vector")
            applied |= int(character) << index
        for index, name in enumerate(self.outputs):
            character = bits.get(name)
            if character not in ("L", "H", "X"):
                fail(f"{self.stil.path}: {name}={character} in a vector")
            if character != "X":
                care |= 1 << index
                expected |= (character == "H") << index
        word = (self.kind(table, clock) << 76) | (int(enable) << 72) | (tag << 48) | (applied << 32) \
            | (expected << 16) | care
        self.words.append(f"{word:020x}")

    def call(self, name, data, tag):
        table = None
        for statement, table_name, values in self.stil.procedures[name]:
            table = table_name or table
            if statement == "V":
                self.add(table, values, tag)
                continue
            lengths = {len(data[signal]) for signal, value in values.items() if value == "#"}
            if len(lengths) != 1:
                fail(f"{self.stil.path}: scan data of unequal length in a call of {name}")
            for cycle in range(lengths.pop()):
                shifted = {signal: (data[signal][cycle] if value == "#" else value) for signal, value in values.items()}
                self.add(table, shifted, tag)


def serial_program(stil, chains, sample, out):
    program = Program(stil)
    lanes = len(program.inputs) // 8
    if program.inputs != [f"{port}[{k}]" for port in ("scan_in", "scan_ret_in")[:lanes] for k in range(8)] \
            or program.outputs != [f"{port}[{k}]" for port in ("scan_out", "scan_ret_out")[:lanes] for k in range(8)]:
        fail(f"{stil.path}: scan groups are not scan_in and scan_out bits 0 to 7, then the return lanes")

    # Chain test as the file gives it
    for values in stil.chain_test:
        program.add("shift", values, CHAIN_TEST)

    # Each sampled pattern loads from its own call and unloads through the call after it
    calls = stil.calls
    scan_inputs = [chain.scan_in for chain in chains]
    previous = None
    for index in sample + [None]:
        data = {}
        if index is None:
            data.update({name: "0" * chains_longest(chains) for name in scan_inputs})
        else:
            data.update({name: calls[index][1][name] for name in scan_inputs})
        outputs = [chain.scan_out for chain in chains]
        if previous is None:
            data.update({name: "X" * chains_longest(chains) for name in outputs})
        else:
            data.update({name: calls[previous + 1][1][name] for name in outputs})
        program.call("load_unload", data, NO_UNLOAD if previous is None else previous)
        if index is not None:
            program.call("capture", {}, index)
        previous = index

    with open(os.path.join(out, "serial.hex"), "w") as handle:
        handle.write("\n".join(program.words) + "\n")
    return program


def chains_longest(chains):
    return max(chain.length for chain in chains)


def timing_params(stil):
    lines = []
    shift = stil.tables["shift"]
    lines.append(f"localparam realtime PERIOD = {shift['period']};")
    lines.append(f"localparam realtime INPUT_TIME = {shift['input']};")
    lines.append(f"localparam realtime STROBE_TIME = {shift['strobe']};")
    for kind, name in ((1, "shift"), (2, "at_speed")):
        events = stil.tables.get(name, {}).get("clock", [(0.0, 0)])
        lines.append(f"localparam int CLOCK_EVENTS_{kind} = {len(events)};")
        lines.append(f"localparam realtime CLOCK_TIME_{kind} [{len(events)}] = "
                     f"'{{{', '.join(str(time) for time, _ in events)}}};")
        lines.append(f"localparam bit CLOCK_VALUE_{kind} [{len(events)}] = "
                     f"'{{{', '.join(str(value) for _, value in events)}}};")
    return lines


# Include

def write_include(args, patterns, chains, design, stil_lines, program):
    level = patterns.level
    if level not in design:
        fail(f"no module {level} in {' '.join(args.netlist)}")
    ports = design[level][0]
    lines = [f"// Written by scripts/pattern_svh.py from {args.patterns}"]
    if level != PARTITION:
        lines.append("`define LEVEL_TOP")
    lines.append(f"localparam int FLOPS = {len(patterns.flops)};")
    lines.append(f"localparam int PATTERNS = {len(patterns.loads)};")
    lines.append(f"localparam int PULSES = {patterns.pulses};")
    lines.append(f"localparam string CHECKSUM = \"{patterns.checksum}\";")
    lengths = ", ".join(str(chains.chains[k].length) for k in range(8))
    lines.append(f"localparam int LENGTH [8] = '{{{lengths}}};")
    lines += stil_lines
    if program is not None:
        lines.append("`define SERIAL")
        lines.append(f"localparam int VECTORS = {len(program.words)};")
        lines.append(f"localparam int SCAN_INPUTS = {len(program.inputs)};")
        lines.append(f"localparam int SCAN_OUTPUTS = {len(program.outputs)};")
        names = ", ".join(f'"{name}"' for name in program.outputs)
        lines.append(f"localparam string OUTPUT_NAME [SCAN_OUTPUTS] = '{{{names}}};")
    lines.append(dut_instance(level, ports))

    lines.append("  task automatic load_flops(input bit [FLOPS-1:0] value);")
    for index, (_, _, name) in enumerate(patterns.flops):
        lines.append(f"    {path_of(name)}.state = ~value[{index}];")
    lines.append("  endtask")
    lines.append("  task automatic read_flops(output logic [FLOPS-1:0] value);")
    for index, (_, _, name) in enumerate(patterns.flops):
        lines.append(f"    value[{index}] = ~{path_of(name)}.state;")
    lines.append("  endtask")

    # Macro outputs are unknown in every capture, as the patterns assume
    found = macros(level, design)
    if not found:
        fail(f"no macros found in {level}")
    lines.append(f"localparam int MACROS = {len(found)};")
    lines.append("  task automatic hide_macros;")
    for name, output in found:
        lines.append(f"    force {path_of(name)}.{output} = 'x;")
    lines.append("  endtask")
    with open(os.path.join(args.out, "pattern_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stil")
    parser.add_argument("--serial", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        patterns = read_patterns(args.patterns)
        chains = read_chains(args.chains)
        check_flops(patterns, chains)
    except (OSError, FormatError) as error:
        fail(error)
    design = {}
    for path in args.netlist:
        design.update(modules(path))
    os.makedirs(args.out, exist_ok=True)
    write_data(patterns, args.out)

    # Serial sample: the first and last pattern and a seeded draw between them
    stil_lines = []
    program = None
    if args.stil:
        count = len(patterns.loads)
        middle = list(range(1, count - 1))
        draw = random.Random(args.seed).sample(middle, min(max(args.serial - 2, 0), len(middle)))
        sample = sorted({0, count - 1} | set(draw))[:max(args.serial, 1)]
        stil = Stil(args.stil, {index for pattern in sample for index in (pattern, pattern + 1)})
        if stil.checksum != patterns.checksum:
            fail(f"{args.stil} was written from patterns with checksum {stil.checksum}, not {patterns.checksum}")
        if len(stil.calls) != count + 1:
            fail(f"{args.stil} loads {len(stil.calls) - 1} patterns, the pattern file has {count}")
        ordered = [chains.chains[k] for k in range(8)]
        program = serial_program(stil, ordered, sample, args.out)
        stil_lines = timing_params(stil)
        with open(os.path.join(args.out, "serial_sample.txt"), "w") as handle:
            handle.write(" ".join(str(index) for index in sample) + "\n")
        print(f"serial sample: chain test and patterns {' '.join(str(index) for index in sample)}, "
              f"{len(program.words)} vectors")
    write_include(args, patterns, chains, design, stil_lines, program)
    print(f"{args.out}: {len(patterns.loads)} patterns of {len(patterns.flops)} flops")


if __name__ == "__main__":
    main()
