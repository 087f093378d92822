#!/usr/bin/env python3
"""Verilog models of the kit's cells for the scan shift simulation.

Usage: cell_models.py OUT.v LIBERTY... [--lef LEF...]
"""

import gzip
import re
import sys

# Sequential outputs change 50 ps after the clock, so that a tree of zero-delay buffers cannot race
# the data.
DELAY = "#0.05"


# Liberty text, gzip or plain
def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Cell bodies in Liberty
def cells(text):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        at = start
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield match.group(1), text[start:at]


# Pins with direction and function
def pins(body):
    found = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        rest = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("timing", 1)[0])
        kind = direction.group(1) if direction else "input"
        if kind == "internal":
            continue
        found.append((match.group(1), kind, function.group(1) if function else None))
    return found


# Liberty function as Verilog
def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s+\(", ") & (", text)


# Behaviour of sequential cells
def sequential(name, ports):
    names = {port for port, _, _ in ports}
    if name.startswith("SDFH") and {"CLK", "D", "SE", "SI", "QN"} <= names:
        return [f"  reg state;", f"  always @(posedge CLK) state <= {DELAY} ~(SE ? SI : D);",
                "  assign QN = state;"]
    if name.startswith("SDFL") and {"CLK", "D", "SE", "SI", "QN"} <= names:
        return [f"  reg state;", f"  always @(negedge CLK) state <= {DELAY} ~(SE ? SI : D);",
                "  assign QN = state;"]
    if name.startswith("DFFASRHQN"):
        return [f"  reg state;",
                f"  always @(posedge CLK or negedge RESETN or negedge SETN)",
                f"    if (!RESETN) state <= {DELAY} 1'b1;",
                f"    else if (!SETN) state <= {DELAY} 1'b0;",
                f"    else state <= {DELAY} ~D;",
                "  assign QN = state;"]
    if name.startswith("DFFH") or name.startswith("DFFL"):
        edge = "posedge" if name.startswith("DFFH") else "negedge"
        out = "QN" if "QN" in names else "Q"
        value = "~D" if out == "QN" else "D"
        return [f"  reg state;", f"  always @({edge} CLK) state <= {DELAY} {value};", f"  assign {out} = state;"]
    if name.startswith("DLL") or name.startswith("DHL"):
        open_level = "!CLK" if name.startswith("DLL") else "CLK"
        return [f"  reg state;", f"  always @(CLK or D) if ({open_level}) state <= {DELAY} D;",
                "  assign Q = state;"]
    if name.startswith("ICG"):
        return [f"  reg enable;", f"  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;",
                "  assign GCLK = CLK & enable;"]
    return None


# Module text of one cell
def model(name, body):
    ports = pins(body)
    if not ports:
        return f"module {name} ();\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, _ in ports:
        lines.append(f"  {direction} {port};")
    behaviour = sequential(name, ports) if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body) else None
    if behaviour is None:
        behaviour = []
        for port, direction, function in ports:
            if direction == "output" and function:
                behaviour.append(f"  assign {port} = {expression(function)};")
            elif direction == "output":
                raise SystemExit(f"cell {name}: output {port} has no function")
    lines += behaviour
    lines.append("endmodule\n")
    return "\n".join(lines)


# Command line
def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_models.py OUT.v LIBERTY...")
    arguments = sys.argv[2:]
    lefs = arguments[arguments.index("--lef") + 1:] if "--lef" in arguments else []
    libraries = arguments[:arguments.index("--lef")] if "--lef" in arguments else arguments
    written = set()
    out = ["// Written by scripts/cell_models.py from the kit's Liberty; simulation models only",
           "`timescale 1ns/1ps"]
    for path in libraries:
        for name, body in cells(read(path)):
            if name in written:
                continue
            written.add(name)
            out.append(model(name, body))
    # Empty modules for LEF-only cells
    for path in lefs:
        for name in re.findall(r"^MACRO\s+(\S+)", read(path), re.MULTILINE):
            if name not in written:
                written.add(name)
                out.append(f"module {name} ();\nendmodule\n")
    if not written:
        raise SystemExit("no cells found")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(written)} cell models written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
