#!/usr/bin/env python3
"""Flops switching at each rising edge of clk in the top-level workload run.

Usage:
  workload_activity.py prepare netlist|rtl OUT_DIR --design JSON --top TOP.v --stage STAGE.v
      --liberty LIB... --cells CELLS.v --models MODEL.v... --monitor MONITOR.sv
  workload_activity.py summary LOG OUT.txt --source netlist|rtl
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

PARTITIONS = ["u_stage0", "u_stage1", "u_stage2", "u_stage3"]
CLOCK = "clk"
RANDOM_BITS = 1024
GROUPS = ["clocked", "scan", "top", *PARTITIONS, "other_clock"]


def fail(text):
    sys.exit(f"FAIL: {text}")


# Liberty text, gzip or plain
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Cell kinds and pin directions from Liberty
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        # A cell's text runs to the next cell's header
        headers = list(re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(headers):
            name = match.group(1)
            if name in cells:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
                pins[pin.group(1)] = direction.group(1) if direction else "input"
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            else:
                kind = "logic"
            cells[name] = (kind, pins)
    return cells


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Ports and instances of the one module in a netlist
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.MULTILINE)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, one expected")
    ports = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(\[[^\]]*\]\s*)?(.*)$", statement, re.DOTALL)
        if declaration:
            for name in declaration.group(3).split(","):
                ports[plain(name)] = declaration.group(1)
            continue
        if re.match(r"(module|endmodule|wire|assign|supply[01])\b", statement) or not statement:
            continue
        instance = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$",
                            statement, re.DOTALL)
        if not instance:
            fail(f"{path}: statement not understood: {statement[:120]}")
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3)):
            connections[pin.group(1)] = plain(pin.group(2)) if pin.group(2).strip() else None
        instances.append((instance.group(1), plain(instance.group(2)), connections))
    return modules[0], ports, instances


# Driver of every net that a cell output or a module input drives
def drivers(ports, instances, cells, blocks):
    driven = {name: ("port", name) for name, direction in ports.items() if direction == "input"}
    for cell, name, connections in instances:
        if cell in cells:
            directions = cells[cell][1]
        elif cell in blocks:
            directions = blocks[cell]
        else:
            continue
        for pin, net in connections.items():
            if net and directions.get(pin) == "output":
                driven[net] = (name, pin)
    return driven


# Port that clocks a net, through buffers, inverters and clock gates, and the number of inversions
def clock_source(net, driven, by_name, cells, where):
    inversions = 0
    for _ in range(200):
        if net not in driven:
            fail(f"{where}: clock net {net} has no driver")
        source, pin = driven[net]
        if source == "port":
            return net, inversions
        cell, connections = by_name[source]
        kind, directions = cells[cell]
        inputs = [name for name, direction in directions.items() if direction == "input"]
        if kind == "gate":
            net = connections["CLK"]
        elif kind == "logic" and len(inputs) == 1:
            if cell.startswith("INV"):
                inversions += 1
            net = connections[inputs[0]]
        else:
            fail(f"{where}: clock passes through {cell} {source}")
    fail(f"{where}: clock trace of {net} does not end")


# Flops of one level: (instance, cell, output pin, clock port, scan)
def level_flops(path, cells, blocks):
    module, ports, instances = read_netlist(path)
    by_name = {name: (cell, connections) for cell, name, connections in instances}
    driven = drivers(ports, instances, cells, blocks)
    flops = []
    for cell, name, connections in instances:
        if cell not in cells or cells[cell][0] != "flop":
            continue
        directions = cells[cell][1]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        if len(outputs) != 1:
            fail(f"{path}: flop cell {cell} has outputs {outputs}")
        if connections.get("CLK") is None:
            fail(f"{path}: flop {name} has no clock")
        port, inversions = clock_source(connections["CLK"], driven, by_name, cells, f"{path} {name}")
        flops.append((name, cell, outputs[0], (port, inversions % 2), {"SE", "SI"} <= set(directions)))
    return module, ports, instances, driven, by_name, flops


# Packed width of an unpacked array's elements, from its declaration in the RTL
def element_width(name, files):
    widths = set()
    for path in files:
        for match in re.finditer(rf"\[(\d+):0\]\s*{re.escape(name)}\s*\[", read_text(path)):
            widths.add(int(match.group(1)) + 1)
    if len(widths) != 1:
        fail(f"no single numeric declaration of the unpacked array {name} in the RTL")
    return widths.pop()


def scope_of(part):
    return "bench.dut" if part == "top" else f"bench.dut.{part}"


# A name as a hierarchical path element
def element(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


# Register name in the RTL: the netlist's instance name without synthesis's cell suffix
def register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# RTL variable of a register bit and the bit's number. Synthesis numbers the bits of an unpacked
# array through all its elements, so the number is not a select that the RTL's variable takes.
def variable(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def prepare(arguments):
    cells = liberty_cells(arguments.liberty)
    if not any(kind == "flop" for kind, _ in cells.values()):
        fail("no flop cells in the Liberty files")

    # Partition first, so that its ports are known at the top
    stage_module, stage_ports, stage_instances, _, _, stage_flops = level_flops(arguments.stage, cells, {})
    blocks = {stage_module: stage_ports}
    top_module, _, top_instances, top_driven, top_by_name, top_flops = level_flops(arguments.top, cells, blocks)
    partitions = {name: connections for cell, name, connections in top_instances if cell == stage_module}
    if sorted(partitions) != PARTITIONS:
        fail(f"partitions at the top are {sorted(partitions)}, not {PARTITIONS}")

    # Flat list: the top's own flops, then each partition's
    flat = []
    for name, cell, pin, port, scan in top_flops:
        flat.append(("top", name, cell, pin, port, scan))
    for partition in PARTITIONS:
        for name, cell, pin, port, scan in stage_flops:
            net = partitions[partition].get(port[0])
            if net is None:
                fail(f"{partition}.{port[0]} is not connected")
            top_port, inversions = clock_source(net, top_driven, top_by_name, cells, f"{partition}.{port[0]}")
            flat.append((partition, name, cell, pin, (top_port, (inversions + port[1]) % 2), scan))

    # Bits of one RTL variable stay together, so that the RTL run can read each variable whole
    order = {part: number for number, part in enumerate(["top", *PARTITIONS])}
    flat.sort(key=lambda flop: (order[flop[0]], *variable(register(flop[1]))))

    # The monitor samples once a cycle of clk, so every flop on clk must take its rising edge
    clocks = sorted({port for *_, (port, _), _ in flat})
    if CLOCK not in clocks:
        fail(f"no flop is clocked from {CLOCK}")
    falling = [name for _, name, _, _, (port, inverted), _ in flat if port == CLOCK and inverted]
    if falling:
        fail(f"{len(falling)} flops take the falling edge of {CLOCK}, {falling[0]} among them")
    masks = {group: 0 for group in GROUPS}
    for index, (part, _, _, _, (port, _), scan) in enumerate(flat):
        bit = 1 << index
        if port == CLOCK:
            masks["clocked"] |= bit
            masks[part] |= bit
            if scan:
                masks["scan"] |= bit
        else:
            masks["other_clock"] |= bit

    # Macros and the state their models hold
    macros = []
    for path in arguments.models:
        text = read_text(path)
        module = re.search(r"^\s*module\s+(\w+)", text, re.MULTILINE).group(1)
        memory = re.search(r"\breg\s*\[[^\]]*\]\s*(\w+)\s*\[", text)
        outputs = re.findall(r"\boutput\s+reg\s*(?:\[[^\]]*\])?\s*(\w+)", text)
        if not memory:
            fail(f"{path}: no memory array found")
        macros.append((module, memory.group(1), outputs))
    held = []
    for module, memory, outputs in macros:
        for cell, name, _ in top_instances:
            if cell == module:
                held.append(("top", name, memory, outputs))
        for cell, name, _ in stage_instances:
            if cell == module:
                held.extend((partition, name, memory, outputs) for partition in PARTITIONS)
    if not held:
        fail("no macro of the models is placed in the netlists")

    # The flop models keep their value in a variable named state, which a random start sets
    models = read_text(arguments.cells)
    for cell in sorted({cell for _, _, cell, *_ in flat}):
        body = re.search(rf"module {cell}\b(.*?)endmodule", models, re.DOTALL)
        if not body or not re.search(r"\breg\s+state\s*;", body.group(1)):
            fail(f"{arguments.cells}: the model of {cell} holds no state variable")

    # Monitor include and flop list
    design = json.loads(Path(arguments.design).read_text())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    digits = (len(flat) + 3) // 4
    lines = [f"// Flops of the flat top for the {arguments.level} run, from {arguments.top} and {arguments.stage}",
             f"localparam int FLOPS = {len(flat)};"]
    for group in GROUPS:
        lines.append(f"localparam logic [FLOPS-1:0] {group.upper()} = {len(flat)}'h{masks[group]:0{digits}x};")
    lines.append("wire [FLOPS-1:0] state;")
    listing = ["# index part instance cell clock edge scan"]
    for index, (part, name, cell, pin, (port, inverted), scan) in enumerate(flat):
        listing.append(f"{index} {part} {name} {cell} {port} {'fall' if inverted else 'rise'} {int(scan)}")

    # Each flop's output in the netlist, each variable whole in the RTL
    deposits = []
    checks = []
    if arguments.level == "netlist":
        for index, (part, name, _, pin, _, _) in enumerate(flat):
            path = f"{scope_of(part)}.{element(name)}"
            lines.append(f"assign state[{index}] = {path}.{pin};")
            deposits.append(f"  {path}.state = $random(seed);")
    else:
        index = 0
        while index < len(flat):
            part, base = flat[index][0], variable(register(flat[index][1]))[0]
            last = index
            while last + 1 < len(flat) and flat[last + 1][0] == part \
                    and variable(register(flat[last + 1][1]))[0] == base:
                last += 1
            width = last - index + 1
            numbers = [variable(register(flop[1]))[1] for flop in flat[index:last + 1]]
            if sorted(numbers) != list(range(width)) and numbers != [-1]:
                # Synthesis dropped some bits of this unpacked array, so its bits are read one by one
                size = element_width(base.rsplit(".", 1)[-1], design["files"])
                for offset, number in enumerate(numbers):
                    bit = f"{scope_of(part)}.{base}[{number // size}][{number % size}]"
                    lines.append(f"assign state[{index + offset}] = {bit};")
                    deposits.append(f"  {bit} = $random(seed);")
                index = last + 1
                continue
            if len({(flop[4], flop[5]) for flop in flat[index:last + 1]}) > 1:
                fail(f"{part}.{base} mixes clocks or scan and plain flops, so it cannot be read whole")
            if width > RANDOM_BITS:
                fail(f"{part}.{base} has {width} bits, more than a random start fills")
            path = f"{scope_of(part)}.{base}"
            lines.append(f"assign state[{last}:{index}] = {{>>{{{path}}}}};")
            deposits.append(f"  {{>>{{{path}}}}} = {width}'(random_bits(seed));")
            checks.append(f"  if ($bits({path}) != {width}) $fatal(1, \"{path} is not {width} bits\");")
            index = last + 1

    # Random start of every flop and macro, as a chip powers up
    lines.append("task automatic random_start(inout integer seed);")
    lines.extend(deposits)
    for part, name, memory, outputs in held:
        path = f"{scope_of(part)}.{element(name) if arguments.level == 'netlist' else name}"
        lines.append(f"  for (int a = 0; a < $size({path}.{memory}); a++) {path}.{memory}[a] = random_bits(seed);")
        lines.extend(f"  {path}.{output} = random_bits(seed);" for output in outputs)
    lines.append("endtask")
    lines.append("task automatic check_widths();")
    lines.extend(checks)
    lines.append("endtask")
    (out / "workload_flops.svh").write_text("\n".join(lines) + "\n")
    (out / "flops.txt").write_text("\n".join(listing) + "\n")

    # The power run of the design's bench, at the first clock's period
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if "workload" in run]
    if len(runs) != 1:
        fail(f"{arguments.design} has {len(runs)} workload runs, one expected")
    period = design["clocks"][0]["period_ns"]
    sources = [arguments.cells, *arguments.models]
    if arguments.level == "netlist":
        sources += [arguments.stage, arguments.top]
    else:
        sources += design["files"]
    sources += bench["files"] + [arguments.monitor]
    options = [f"+incdir+{out}"]
    plusargs = runs[0].split() + [f"+period_ns={period}"]
    (out / "files.f").write_text("\n".join(options + sources + plusargs) + "\n")
    (out / "run.txt").write_text(f"run {runs[0]}\nperiod_ns {period}\n")

    counts = {group: bin(masks[group]).count("1") for group in GROUPS}
    print(f"{len(flat)} flops, {counts['clocked']} on {CLOCK} ({counts['scan']} scan), "
          f"{counts['other_clock']} on {' '.join(c for c in clocks if c != CLOCK)}; written to {out}")


def summary(arguments):
    log = Path(arguments.log).read_text(errors="replace").splitlines()
    if "BENCH PASS" not in log:
        fail(f"{arguments.log} has no BENCH PASS, so the workload run did not pass")
    figures = {}
    sizes = {}
    start = None
    releases = []
    edges = []
    for line in log:
        words = line.split()
        if line.startswith("FIGURE ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith("activity_start "):
            start = " ".join(words[1:])
        elif line.startswith("activity_reset_release "):
            releases.append(int(words[1]))
        elif line.startswith("activity_flops "):
            sizes = dict(zip(GROUPS, map(int, words[1:])))
            if len(sizes) != len(GROUPS):
                fail(f"unparsed line: {line}")
        elif line.startswith("activity "):
            if len(words) != 4 + len(GROUPS):
                fail(f"unparsed line: {line}")
            edge, time = int(words[1]), float(words[2])
            counts = dict(zip(GROUPS + ["unknown"], map(int, words[3:])))
            edges.append((edge, time, counts))
    if not sizes or not edges or start is None:
        fail(f"{arguments.log} has no activity lines")
    numbers = [edge for edge, _, _ in edges]
    if numbers != list(range(1, len(numbers) + 1)):
        fail("the activity lines skip or repeat an edge")
    if len(releases) != 1:
        fail(f"the run releases rst_n {len(releases)} times, once expected")
    reset = [item for item in edges if item[0] <= releases[0]]
    workload = [item for item in edges if item[0] > releases[0]]
    for name in ("steady_start_ns", "steady_end_ns", "cycles"):
        if name not in figures:
            fail(f"{arguments.log} has no FIGURE {name}")
    # The bench may end before the last edge's sample
    if len(edges) < figures["cycles"] - 1:
        fail(f"{len(edges)} activity lines for {int(figures['cycles'])} edges")
    begin, end = figures["steady_start_ns"], figures["steady_end_ns"]
    busy = [item for item in edges if begin <= item[1] < end]
    if not busy:
        fail("no edge lies in the busy window")

    def busiest(group, items):
        edge, time, counts = max(items, key=lambda item: (item[2][group], -item[0]))
        return counts[group], edge, time

    def mean(group):
        return sum(counts[group] for _, _, counts in busy) / len(busy)

    flops, at_cycle, at_ns = busiest("clocked", workload)
    scan, scan_cycle, _ = busiest("scan", workload)
    busy_flops, busy_cycle, _ = busiest("clocked", busy)
    reset_flops, reset_cycle, _ = busiest("clocked", reset)
    other, _, _ = busiest("other_clock", edges)
    unknown_busy = max(counts["unknown"] for _, _, counts in busy)
    peak = next(counts for edge, _, counts in edges if edge == at_cycle)
    run = Path(arguments.log).with_name("run.txt")
    if not run.exists():
        fail(f"no {run} beside the log")
    run_line = run.read_text().splitlines()[0].split(None, 1)[1]

    rows = [
        ("busiest_cycle_flops", flops), ("at_cycle", at_cycle), ("at_ns", f"{at_ns:.3f}"),
        ("mean_flops", f"{mean('clocked'):.1f}"), ("flops_total", sum(sizes[g] for g in ("clocked", "other_clock"))),
        ("flops_clk", sizes["clocked"]), ("busiest_cycle_scan_flops", scan), ("scan_at_cycle", scan_cycle),
        ("mean_scan_flops", f"{mean('scan'):.1f}"), ("scan_flops_total", sizes["scan"]),
        ("busy_from_ns", int(begin)), ("busy_to_ns", int(end)), ("busy_cycles", len(busy)),
        ("busy_busiest_flops", busy_flops), ("busy_busiest_cycle", busy_cycle),
        ("at_cycle_top", peak["top"]),
        *[(f"at_cycle_{partition}", peak[partition]) for partition in PARTITIONS],
        ("reset_release_cycle", releases[0]), ("reset_busiest_flops", reset_flops),
        ("reset_busiest_cycle", reset_cycle),
        ("busiest_cycle_other_clock_flops", other), ("unknown_flops_busy_max", unknown_busy),
        ("cycles", len(edges)), ("start", start), ("source", arguments.source), ("run", run_line),
    ]
    text = "".join(f"{key} {value}\n" for key, value in rows)
    Path(arguments.out).write_text(text)
    print(text, end="")
    if unknown_busy:
        fail(f"{unknown_busy} flops are unknown in the busy window, so their switching is not counted")


def main():
    parser = argparse.ArgumentParser(description="flops switching at each clk edge of the workload run")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("prepare")
    build.add_argument("level", choices=["netlist", "rtl"])
    build.add_argument("out")
    build.add_argument("--design", required=True)
    build.add_argument("--top", required=True)
    build.add_argument("--stage", required=True)
    build.add_argument("--liberty", nargs="+", required=True)
    build.add_argument("--cells", required=True)
    build.add_argument("--models", nargs="+", required=True)
    build.add_argument("--monitor", required=True)
    report = commands.add_parser("summary")
    report.add_argument("log")
    report.add_argument("out")
    report.add_argument("--source", choices=["netlist", "rtl"], required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
