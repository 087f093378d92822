#!/usr/bin/env python3
"""Netlist copy with an injection point at the pin of every sampled fault, and its testbench include.

Usage: fault_inject.py sample --faults FILE --set stuck-at|transition --out SAMPLE.txt
                              [--detected 50] [--redundant 20] [--seed 1]
       fault_inject.py build --sample SAMPLE.txt --patterns FILE --cells cells.v --netlist FILE...
                             --out DIR
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_files import FormatError, read_faults, read_patterns  # noqa: E402

PARTITION = "esp_stage"


def fail(text):
    raise SystemExit(f"FAIL: {text}")


# Sample

def sample(args):
    try:
        faults = read_faults(args.faults)
    except (OSError, FormatError) as error:
        fail(error)
    model = "sa" if args.set == "stuck-at" else "tr"
    faults = [fault for fault in faults if fault.model == model]
    if not faults:
        fail(f"{args.faults} holds no {model} faults")
    detected = [fault for fault in faults if fault.fault_class == "DT"]
    redundant = [fault for fault in faults if fault.fault_class == "RE"]
    for fault in detected:
        if fault.pattern is None:
            fail(f"fault {fault.id} is DT without a pattern")
    if not detected:
        fail(f"{args.faults} holds no detected {model} faults")
    draw = random.Random(args.seed)
    chosen = sorted(draw.sample(detected, min(args.detected, len(detected))), key=lambda fault: fault.id)
    chosen += sorted(draw.sample(redundant, min(args.redundant, len(redundant))), key=lambda fault: fault.id)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# {len(chosen)} faults drawn with seed {args.seed} from {args.faults}: "
                     f"{len(detected)} detected and {len(redundant)} redundant {model} faults there\n")
        for fault in chosen:
            handle.write(fault.line() + "\n")
    print(f"{args.out}: {sum(f.fault_class == 'DT' for f in chosen)} detected and "
          f"{sum(f.fault_class == 'RE' for f in chosen)} redundant {model} faults")


# Netlist editing

class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.edits = []          # (start, end, replacement)
        self.declared = []
        self.added = []
        self.pins = {}           # (start, end): the text now on an edited pin
        self.index = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            self.index[name] = (match.group(1), match.start())

    def connection(self, cell, pin):
        """Cell type and the span of the net expression on one pin."""
        if cell not in self.index:
            fail(f"no cell {cell} in module {self.name}")
        cell_type, start = self.index[cell]
        end = self.text.index(");", start)
        match = re.compile(r"\.%s\(([^()]*)\)" % re.escape(pin)).search(self.text, start, end)
        if not match:
            fail(f"cell {cell} ({cell_type}) has no connection on pin {pin}")
        return cell_type, match.start(1), match.end(1)

    def written(self, name=None):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        tail = text.rindex("endmodule")
        text = text[:tail] + "\n".join(self.added) + "\n" + text[tail:]
        head = text.index(");") + 2
        text = text[:head] + "\n" + "\n".join(self.declared) + text[head:]
        if name:
            text = re.sub(r"^module\s+\S+", f"module {name}", text, count=1, flags=re.M)
        return text


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+).*?^endmodule\b", text, re.S | re.M):
            found[match.group(1)] = match.group(0)
    return found


def pin_directions(path):
    with open(path) as handle:
        text = handle.read()
    directions = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        directions[match.group(1)] = dict((pin, kind) for kind, pin in
                                          re.findall(r"^\s*(input|output)\s+(\w+);", match.group(2), re.M))
    return directions


def reference(path, name):
    """Hierarchical reference below the testbench."""
    parts = ["dut"] + [f"\\{part} " for part in path] + [name]
    return ".".join(parts)


def build(args):
    try:
        patterns = read_patterns(args.patterns)
        faults = read_faults(args.sample)
    except (OSError, FormatError) as error:
        fail(error)
    level = patterns.level
    model = "sa" if patterns.set == "stuck-at" else "tr"
    texts = read_modules(args.netlist)
    if level not in texts:
        fail(f"no module {level} in {' '.join(args.netlist)}")
    directions = pin_directions(args.cells)

    # A partition that holds a fault gets a module of its own
    top = Module(level, texts[level])
    owners = {}

    def owner(cell):
        parts = cell.split("/")
        if len(parts) == 1:
            return top, [], parts[0]
        if len(parts) != 2 or level == PARTITION:
            fail(f"cell {cell} is not a cell of {level} or of one of its partitions")
        instance = parts[0]
        if instance not in owners:
            if top.index.get(instance, (None,))[0] != PARTITION:
                fail(f"{instance} is not a partition of {level}")
            owners[instance] = Module(PARTITION, texts[PARTITION])
        return owners[instance], [instance], parts[1]

    names = []
    lines = []
    for index, fault in enumerate(faults):
        if fault.model != model:
            fail(f"fault {fault.id} is {fault.model}, the patterns are {patterns.set}")
        if fault.fault_class not in ("DT", "RE"):
            fail(f"fault {fault.id} is {fault.fault_class}; only DT and RE faults are injected")
        if fault.fault_class == "DT" and not 0 <= fault.pattern < len(patterns.loads):
            fail(f"fault {fault.id} names pattern {fault.pattern}, outside the set")
        module, path, cell = owner(fault.cell)
        cell_type, start, end = module.connection(cell, fault.pin)
        direction = directions.get(cell_type, {}).get(fault.pin)
        if direction is None:
            fail(f"cell type {cell_type} has no pin {fault.pin} in {args.cells}")

        # A second fault on one pin goes between the pin and the first one's injection point
        net = module.pins.get((start, end), module.text[start:end].strip())
        prefix = f"fault_{index}"
        module.declared += [f"  reg {prefix}_active = 1'b0;", f"  reg {prefix}_value = 1'b0;", f"  wire {prefix}_good;",
                            f"  wire {prefix}_pin = {prefix}_active ? {prefix}_value : {prefix}_good;"]
        if direction == "input":
            module.pins[(start, end)] = f"{prefix}_pin"
            module.added.append(f"  assign {prefix}_good = {net};")
        else:
            module.pins[(start, end)] = f"{prefix}_good"
            if net:
                module.added.append(f"  assign {net} = {prefix}_pin;")
        names.append((fault, path, prefix, f"{fault.cell}/{fault.pin} {fault.model}{fault.value}"))

    for module in [top] + list(owners.values()):
        module.edits += [(start, end, text) for (start, end), text in module.pins.items()]

    # Netlist copy
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "faulty.v")
    with open(netlist, "w") as handle:
        for instance, module in sorted(owners.items()):
            handle.write(module.written(f"{PARTITION}_{instance}") + "\n\n")
            start = top.text.index(f" {instance} (", top.index[instance][1])
            top.edits.append((start - len(PARTITION), start, f"{PARTITION}_{instance}"))
        handle.write(top.written() + "\n")
        if level != PARTITION:
            handle.write(texts[PARTITION] + "\n")

    # Testbench include
    count = len(faults)
    lines.append(f"// Written by scripts/fault_inject.py from {args.sample}")
    lines.append(f"localparam int FAULTS = {count};")
    lines.append(f"localparam int FAULT_ID [FAULTS] = '{{{', '.join(str(f.id) for f in faults)}}};")
    lines.append(f"localparam bit FAULT_MODEL [FAULTS] = '{{{', '.join(str(int(f.model == 'tr')) for f in faults)}}};")
    lines.append(f"localparam bit FAULT_VALUE [FAULTS] = '{{{', '.join(str(f.value) for f in faults)}}};")
    lines.append(f"localparam bit FAULT_EXPECT [FAULTS] = "
                 f"'{{{', '.join(str(int(f.fault_class == 'DT')) for f in faults)}}};")
    lines.append(f"localparam int FAULT_PATTERN [FAULTS] = "
                 f"'{{{', '.join(str(f.pattern if f.fault_class == 'DT' else -1) for f in faults)}}};")
    lines.append(f"localparam string FAULT_NAME [FAULTS] = '{{{', '.join(repr_string(n[3]) for n in names)}}};")
    lines.append("  task automatic set_fault(input int index, input bit active, input logic value);")
    lines.append("    case (index)")
    for index, (_, path, prefix, _) in enumerate(names):
        lines.append(f"      {index}: begin {reference(path, prefix + '_value')} = value; "
                     f"{reference(path, prefix + '_active')} = active; end")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("  function automatic logic fault_good(input int index);")
    lines.append("    case (index)")
    for index, (_, path, prefix, _) in enumerate(names):
        lines.append(f"      {index}: return {reference(path, prefix + '_good')};")
    lines.append("    endcase")
    lines.append("    return 1'bx;")
    lines.append("  endfunction")
    with open(os.path.join(args.out, "fault_sites.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{netlist}: {count} injection points, {len(owners)} partition copies")


def repr_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("sample", "build"))
    parser.add_argument("--faults")
    parser.add_argument("--set", choices=("stuck-at", "transition"))
    parser.add_argument("--detected", type=int, default=50)
    parser.add_argument("--redundant", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sample")
    parser.add_argument("--patterns")
    parser.add_argument("--cells")
    parser.add_argument("--netlist", action="append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "sample":
        if not args.faults or not args.set:
            fail("sample needs --faults and --set")
        sample(args)
    else:
        if not (args.sample and args.patterns and args.cells and args.netlist):
            fail("build needs --sample, --patterns, --cells and --netlist")
        build(args)


if __name__ == "__main__":
    main()
