#!/usr/bin/env python3
"""Capability tests of the pattern generator on the small netlists of tests/cases/atpg.

Usage: atpg_capability.py --engine BIN --cases DIR --out DIR [--threads N] [--seed N]
                          [--effort N] [--timeout S] [--only CASE...] [--bad] --liberty FILE...
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

X = 2
MODELS = {"stuck-at": ("sa", 1), "transition": ("tr", 2)}
CLASSES = {"DT", "DC", "PD", "UC", "UB", "UO", "RE", "AB"}
REPORT_KEYS = ["faults_uncollapsed", "faults_collapsed", "fault_coverage", "test_coverage",
               "patterns", "longest_chain", "tester_time_us", "engine_seconds", "threads",
               "seed", "patterns_checksum"]
HELD = {"test_mode": 1, "rst_n": 1, "trst_n": 0, "scan_en": 0}


class CheckError(Exception):
    pass


# Three-valued logic

def v_not(a):
    return X if a == X else 1 - a


def v_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def v_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def v_xor(a, b):
    return X if X in (a, b) else a ^ b


def v_mux(select, one, zero):
    if select == X:
        return zero if zero == one else X
    return one if select else zero


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise CheckError(f"unparsed function {text!r}")
    return tree


def evaluate_function(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return v_not(evaluate_function(tree[1], pins))
    left = evaluate_function(tree[1], pins)
    right = evaluate_function(tree[2], pins)
    return {"and": v_and, "or": v_or, "xor": v_xor}[kind](left, right)


def group_body(text, start):
    depth = 1
    at = start
    while depth and at < len(text):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
        at += 1
    return text[start:at - 1]


class CellType:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, match.end())
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            if not direction or direction.group(1) not in ("input", "output") \
                    or match.group(2) in ("VDD", "VSS"):
                continue
            if match.group(1) == "bus":
                self.buses[match.group(2)] = direction.group(1)
            elif direction.group(1) == "input":
                self.inputs.append(match.group(2))
            else:
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                self.outputs[match.group(2)] = function.group(1) if function else None
        self.is_flop = re.search(r"\bff\s*\(", body) is not None
        self.is_latch = re.search(r"\blatch\s*\(", body) is not None
        self.is_gate = "clock_gating_integrated_cell" in body
        self.is_macro = bool(self.buses)
        self.kind = self.classify()
        self.trees = {}
        if self.kind in ("logic", "tie"):
            self.trees = {pin: parse_function(text) for pin, text in self.outputs.items()}

    def classify(self):
        pins = set(self.inputs) | set(self.outputs)
        if self.is_macro:
            return "macro"
        if self.is_flop:
            if pins != {"CLK", "D", "SE", "SI", "QN"}:
                raise CheckError(f"{self.name}: only mux-D scan flops with QN are modelled")
            return "flop"
        if self.is_latch:
            if pins != {"CLK", "D", "Q"}:
                raise CheckError(f"{self.name}: only DLL lockup latches are modelled")
            return "latch"
        if self.is_gate:
            if pins != {"CLK", "ENA", "SE", "GCLK"}:
                raise CheckError(f"{self.name}: only ICG clock gates are modelled")
            return "gate"
        if any(text is None for text in self.outputs.values()):
            raise CheckError(f"{self.name}: output without a function")
        return "tie" if not self.inputs else "logic"


def read_cell_types(liberty_files, wanted):
    found = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in found:
                found[match.group(1)] = CellType(match.group(1), group_body(text, match.end()))
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise CheckError("cells not in the Liberty files: " + " ".join(missing))
    return found


# Structural Verilog, as the flow writes it

def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:]"
    tokens = []
    for match in re.finditer(pattern + r"|\S", text):
        token = match.group(0)
        if not re.fullmatch(pattern, token):
            raise CheckError(f"unexpected character {token!r} in netlist")
        tokens.append(token[1:] if token.startswith("\\") else token)
    return tokens


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_bits = {}
        self.instances = []
        tokens = verilog_tokens(open(path).read())
        at = 0

        def expect(token):
            nonlocal at
            if tokens[at] != token:
                raise CheckError(f"{path}: expected {token!r}, found {tokens[at]!r}")
            at += 1

        expect("module")
        self.name = tokens[at]
        while tokens[at] != ";":
            at += 1
        at += 1
        while tokens[at] != "endmodule":
            keyword = tokens[at]
            if keyword in ("input", "output", "wire"):
                at += 1
                bits = None
                if tokens[at] == "[":
                    msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
                    step = -1 if msb >= lsb else 1
                    bits = list(range(msb, lsb + step, step))
                    at += 5
                while True:
                    name = tokens[at]
                    at += 1
                    expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if keyword != "wire":
                        self.port_bits[name] = expanded
                        for net in expanded:
                            self.ports[net] = keyword
                    if tokens[at] == ";":
                        break
                    expect(",")
                at += 1
                continue
            cell_type, name = tokens[at], tokens[at + 1]
            at += 2
            expect("(")
            connections = {}
            while tokens[at] != ")":
                expect(".")
                pin = tokens[at]
                at += 1
                expect("(")
                nets, at = self.expression(tokens, at)
                expect(")")
                connections[pin] = nets
                if tokens[at] == ",":
                    at += 1
            at += 1
            expect(";")
            self.instances.append((cell_type, name, connections))

    def expression(self, tokens, at):
        if tokens[at] == ")":
            return [], at
        if tokens[at] == "{":
            at += 1
            nets = []
            while tokens[at] != "}":
                part, at = self.expression(tokens, at)
                nets += part
                if tokens[at] == ",":
                    at += 1
            return nets, at + 1
        name = tokens[at]
        at += 1
        if tokens[at] == "[":
            return [f"{name}[{tokens[at + 1]}]"], at + 3
        return list(self.port_bits.get(name, [name])), at


# Capture model of a case, for checking the engine's patterns

class Model:
    def __init__(self, netlist, cell_types, chain_flops, clock):
        self.clock = clock
        self.cells = {}
        self.driver = {}
        self.macro_outputs = set()
        self.sites = set()
        for cell_type, name, connections in netlist.instances:
            kind_of = cell_types[cell_type]
            if kind_of.kind == "macro":
                for pin, nets in connections.items():
                    if kind_of.buses.get(pin, "input") == "output":
                        self.macro_outputs.update(nets)
                continue
            pins = {}
            for pin, nets in connections.items():
                if len(nets) != 1:
                    raise CheckError(f"{name}.{pin}: a standard cell pin takes one net")
                pins[pin] = nets[0]
                self.sites.add((name, pin))
            for pin in kind_of.inputs + list(kind_of.outputs):
                if pin not in pins:
                    raise CheckError(f"{name}: pin {pin} left open")
            self.cells[name] = (kind_of, pins)
            for pin in kind_of.outputs:
                if pins[pin] in self.driver:
                    raise CheckError(f"net {pins[pin]} has two drivers")
                self.driver[pins[pin]] = (name, pin)
        self.flops = [name for name in chain_flops]
        for name in self.flops:
            if name not in self.cells or self.cells[name][0].kind != "flop":
                raise CheckError(f"chain flop {name} is not a scan flop of the netlist")
        self.ports = netlist.ports
        self.order = self.sort()

    def sort(self):
        placed = set(self.ports) | self.macro_outputs
        for name, (kind_of, pins) in self.cells.items():
            if kind_of.kind == "flop":
                placed.add(pins["QN"])
        waiting = [name for name, (kind_of, _) in self.cells.items() if kind_of.kind != "flop"]
        order = []
        while waiting:
            ready = [name for name in waiting
                     if all(self.cells[name][1][pin] in placed for pin in self.cells[name][0].inputs)]
            if not ready:
                raise CheckError("combinational loop or undriven net at " + ", ".join(waiting[:5]))
            for name in ready:
                order.append(name)
                kind_of, pins = self.cells[name]
                placed.update(pins[pin] for pin in kind_of.outputs)
            waiting = [name for name in waiting if name not in ready]
        return order

    def evaluate(self, state, forced):
        nets = {}
        for net, direction in self.ports.items():
            if direction == "input":
                base = net.split("[")[0]
                nets[net] = 0 if base == self.clock else HELD.get(base, X)
        for net in self.macro_outputs:
            nets[net] = X
        for index, name in enumerate(self.flops):
            value = v_not(state[index])
            nets[self.cells[name][1]["QN"]] = forced.get((name, "QN"), value)

        def pin_value(name, pin):
            return forced.get((name, pin), nets[self.cells[name][1][pin]])

        for name in self.order:
            kind_of, pins = self.cells[name]
            values = {pin: pin_value(name, pin) for pin in kind_of.inputs}
            if kind_of.kind == "latch":
                # The clock is stopped low before each pulse, so a lockup latch is transparent
                outputs = {"Q": values["D"] if values["CLK"] == 0 else X}
            elif kind_of.kind == "gate":
                outputs = {"GCLK": 0 if values["CLK"] == 0 else X}
            else:
                outputs = {pin: evaluate_function(tree, values) for pin, tree in kind_of.trees.items()}
            for pin, value in outputs.items():
                nets[pins[pin]] = forced.get((name, pin), value)
        return nets, pin_value

    def pulse(self, net, forced, pin_value, seen=0):
        if seen > 64:
            raise CheckError(f"clock path through {net} too deep")
        if self.ports.get(net) == "input":
            if net != self.clock:
                raise CheckError(f"clock pin driven by port {net}")
            return 1
        if net not in self.driver:
            raise CheckError(f"clock net {net} has no driver")
        name, out_pin = self.driver[net]
        kind_of, pins = self.cells[name]
        if (name, out_pin) in forced:
            return 0
        if kind_of.kind == "gate":
            if (name, "CLK") in forced:
                return 0
            enable = v_or(pin_value(name, "ENA"), pin_value(name, "SE"))
            upstream = self.pulse(pins["CLK"], forced, pin_value, seen + 1)
            if enable == 0 or upstream == 0:
                return 0
            return upstream if enable == 1 else X
        if kind_of.kind == "logic" and len(kind_of.inputs) == 1:
            pin = kind_of.inputs[0]
            if (name, pin) in forced:
                return 0
            return self.pulse(pins[pin], forced, pin_value, seen + 1)
        raise CheckError(f"clock path through {kind_of.name} {name} is not modelled")

    def capture(self, state, forced):
        nets, pin_value = self.evaluate(state, forced)
        after = []
        for index, name in enumerate(self.flops):
            pins = self.cells[name][1]
            data = v_mux(pin_value(name, "SE"), pin_value(name, "SI"), pin_value(name, "D"))
            edge = 0 if (name, "CLK") in forced else self.pulse(pins["CLK"], forced, pin_value)
            old = state[index]
            if edge == 1:
                after.append(data)
            elif edge == 0:
                after.append(old)
            else:
                after.append(old if data == old and old != X else X)
        return after, nets, pin_value

    def site_value(self, nets, pin_value, site):
        name, pin = site
        kind_of = self.cells[name][0]
        if pin in kind_of.outputs or kind_of.kind == "flop" and pin == "QN":
            return nets[self.cells[name][1][pin]]
        return pin_value(name, pin)

    # Final state after the pulses, with a fault given as (cell, pin, value, model)
    def run(self, load, pulses, fault=None):
        state = list(load)
        for frame in range(pulses):
            forced = {}
            if fault and (fault[3] == "sa" or frame == 1):
                forced = {(fault[0], fault[1]): fault[2]}
            state, nets, pin_value = self.capture(state, forced)
            if fault and fault[3] == "tr" and frame == 0:
                if self.site_value(nets, pin_value, fault[:2]) != fault[2]:
                    return None
        return state


def detects(model, load, pulses, fault):
    good = model.run(load, pulses)
    bad = model.run(load, pulses, fault)
    if bad is None:
        return False
    return any(g != X and b != X and g != b for g, b in zip(good, bad))


def item_label(words):
    return " ".join(words[:1] + words[2:5 if words[0] in ("class", "pattern") else 3])


# Engine output files

def fnv1a(data):
    value = 0xcbf29ce484222325
    for byte in data:
        value = ((value ^ byte) * 0x100000001b3) & 0xFFFFFFFFFFFFFFFF
    return value


class Output:
    def __init__(self, folder):
        self.folder = folder
        self.problems = []
        self.patterns = []
        self.flops = []
        self.header = {}
        self.checksum = None
        self.checksum_data = b""
        self.faults = []
        self.report = {}
        for name in ("patterns.txt", "faults.txt", "report.txt"):
            if not os.path.isfile(os.path.join(folder, name)):
                self.problems.append(f"{name} missing")
        if self.problems:
            return
        self.read_patterns()
        self.read_faults()
        self.read_report()

    def lines(self, name):
        with open(os.path.join(self.folder, name), "rb") as handle:
            data = handle.read()
        return data, data.decode("utf-8", "replace").split("\n")

    def unparsed(self, name, number, line):
        self.problems.append(f"{name} line {number}: unparsed {line[:80]!r}")

    def read_patterns(self):
        data, lines = self.lines("patterns.txt")
        offset = 0
        current = None
        for number, line in enumerate(lines, 1):
            start = offset
            offset += len(line.encode()) + 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if self.checksum is not None:
                self.unparsed("patterns.txt", number, "after checksum: " + line)
            elif words[0] in ("level", "set") and len(words) == 2:
                self.header[words[0]] = words[1]
            elif words[0] in ("pulses", "flops") and len(words) == 2 and words[1].isdigit():
                self.header[words[0]] = int(words[1])
            elif words[0] == "flop" and len(words) == 5 and all(w.isdigit() for w in words[1:4]):
                self.flops.append((int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif words[0] == "pattern" and len(words) == 2 and words[1].isdigit():
                current = {"index": int(words[1]), "load": None, "unload": None}
                self.patterns.append(current)
            elif words[0] in ("load", "unload") and len(words) == 2 and current is not None \
                    and re.fullmatch("[01]+" if words[0] == "load" else "[01X]+", words[1]):
                current[words[0]] = words[1]
            elif words[0] == "checksum" and len(words) == 2 and re.fullmatch("(0x)?[0-9a-fA-F]+", words[1]):
                self.checksum = int(words[1], 16)
                self.checksum_data = data[:start]
            else:
                self.unparsed("patterns.txt", number, line)
        if self.checksum is None:
            self.problems.append("patterns.txt has no checksum line")
        for pattern in self.patterns:
            if pattern["load"] is None or pattern["unload"] is None:
                self.problems.append(f"pattern {pattern['index']} lacks a load or unload line")

    def read_faults(self):
        _, lines = self.lines("faults.txt")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "fault" or len(words) != 10 or words[4] not in ("sa", "tr") \
                    or words[5] not in ("0", "1") or words[6] not in CLASSES \
                    or not (words[7] == "-" or words[7].isdigit()):
                self.unparsed("faults.txt", number, line)
                continue
            self.faults.append({"id": words[1], "cell": words[2], "pin": words[3], "model": words[4],
                                "value": int(words[5]), "class": words[6],
                                "pattern": None if words[7] == "-" else int(words[7]),
                                "rep": words[8], "unit": words[9]})

    def read_report(self):
        _, lines = self.lines("report.txt")
        for line in lines:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", words[0]):
                self.report.setdefault(words[0], []).append(words[1])


# Checks of one engine run

class Run:
    def __init__(self, tester, case, model_name, folder, files):
        self.tester = tester
        self.case = case
        self.model_name = model_name
        self.folder = folder
        self.files = files
        self.results = []
        self.output = None
        self.model = None

    def record(self, passed, item, detail):
        self.results.append((passed, f"{self.model_name} {item}", detail))

    def engine(self, chains, out):
        args = self.tester.args
        command = [args.engine, "--liberty", *args.liberty, "--verilog", self.files["netlist"],
                   "--top", self.case, "--chains", chains, "--clock", "clk",
                   "--scan-enable", "scan_en", "--hold", "test_mode=1", "--hold", "rst_n=1",
                   "--model", self.model_name, "--threads", str(args.threads),
                   "--seed", str(args.seed), "--effort", str(args.effort), "--out", out]
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        log = out + ".log"
        started = time.time()
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            except OSError as error:
                status = f"not started ({error.strerror})"
        return status, time.time() - started, log

    def execute(self):
        status, seconds, log = self.engine(self.files["chains"], self.folder)
        passed = status == 0
        self.record(passed, "run", f"exit {status} after {seconds:.1f} s, log {log}")
        return passed

    def check(self, ran):
        if ran:
            self.output = Output(self.folder)
        generic = ["files", "header", "checksum", "flops", "faults", "report", "unload", "detections"]
        if not ran or self.output.problems:
            reason = "no engine output" if not ran else "; ".join(self.output.problems[:3])
            self.record(False, "files", reason)
            for item in generic[1:]:
                self.record(False, item, "not checked, output unreadable")
            return False
        self.record(True, "files", "patterns.txt, faults.txt and report.txt parsed")
        for item in generic[1:]:
            try:
                getattr(self, "check_" + item)()
            except (CheckError, KeyError, ValueError, IndexError) as error:
                self.record(False, item, f"check stopped: {error!r}")
        return True

    def check_header(self):
        pulses = MODELS[self.model_name][1]
        wanted = {"level": self.case, "set": self.model_name, "pulses": pulses,
                  "flops": len(self.tester.chain_flops(self.files["chains"]))}
        wrong = [f"{key} {self.output.header.get(key)} (want {value})"
                 for key, value in wanted.items() if self.output.header.get(key) != value]
        indices = [pattern["index"] for pattern in self.output.patterns]
        if indices != list(range(len(indices))):
            wrong.append("pattern indices not 0, 1, 2, ...")
        width = wanted["flops"]
        for pattern in self.output.patterns:
            if len(pattern["load"]) != width or len(pattern["unload"]) != width:
                wrong.append(f"pattern {pattern['index']} is not {width} bits wide")
                break
        if not self.output.patterns:
            wrong.append("no patterns")
        self.record(not wrong, "header", "; ".join(wrong) or
                    f"level, set, {pulses} pulses, {width} flops, {len(indices)} patterns")

    def check_checksum(self):
        computed = fnv1a(self.output.checksum_data)
        stated = self.output.report.get("patterns_checksum", [None])[0]
        problems = []
        if computed != self.output.checksum:
            problems.append(f"file says {self.output.checksum:016x}, lines above give {computed:016x}")
        if stated is None or not re.fullmatch("(0x)?[0-9a-fA-F]+", stated) \
                or int(stated, 16) != self.output.checksum:
            problems.append(f"report patterns_checksum {stated}")
        self.record(not problems, "checksum", "; ".join(problems) or f"{computed:016x}")

    def check_flops(self):
        expected = self.tester.chain_flops(self.files["chains"])
        listed = {(chain, position, name) for _, chain, position, name in self.output.flops}
        indices = sorted(index for index, _, _, _ in self.output.flops)
        problems = []
        if indices != list(range(len(expected))):
            problems.append("flop indices not 0 to N-1")
        missing = set(expected.values()) - listed
        extra = listed - set(expected.values())
        if missing:
            problems.append("not listed: " + ", ".join(f"{c}/{p} {n}" for c, p, n in sorted(missing)[:3]))
        if extra:
            problems.append("not in the chain file: " + ", ".join(f"{c}/{p} {n}" for c, p, n in sorted(extra)[:3]))
        self.record(not problems, "flops", "; ".join(problems) or f"{len(listed)} flops as in the chain file")

    def check_faults(self):
        code = MODELS[self.model_name][0]
        wanted = {(cell, pin, value) for cell, pin in self.model.sites for value in (0, 1)}
        listed = {}
        problems = []
        for fault in self.output.faults:
            key = (fault["cell"], fault["pin"], fault["value"])
            if fault["model"] != code:
                problems.append(f"fault {fault['id']} has model {fault['model']}")
            if key in listed:
                problems.append(f"fault {' '.join(map(str, key))} listed twice")
            listed[key] = fault
        missing = sorted(wanted - set(listed))
        extra = sorted(set(listed) - wanted)
        if missing:
            problems.append(f"{len(missing)} missing, first {' '.join(map(str, missing[0]))}")
        if extra:
            problems.append(f"{len(extra)} on no standard cell pin, first {' '.join(map(str, extra[0]))}")
        by_id = {fault["id"]: fault for fault in self.output.faults}
        for fault in self.output.faults:
            rep = by_id.get(fault["rep"])
            if rep is None or rep["rep"] != rep["id"]:
                problems.append(f"fault {fault['id']} collapses into {fault['rep']}, not a representative")
            elif rep["class"] != fault["class"]:
                problems.append(f"fault {fault['id']} is {fault['class']}, its representative {rep['class']}")
            if fault["class"] == "DT" and (fault["pattern"] is None or
                                           fault["pattern"] >= len(self.output.patterns)):
                problems.append(f"fault {fault['id']} is DT without a pattern")
        self.listed = listed
        self.record(not problems, "faults", "; ".join(problems[:3]) or
                    f"{len(listed)} faults, both values on all {len(self.model.sites)} pins")

    def check_report(self):
        report = self.output.report
        problems = [f"no {key}" for key in REPORT_KEYS if key not in report]
        problems += [f"{key} given {len(report[key])} times" for key in REPORT_KEYS
                     if len(report.get(key, [])) > 1]
        if problems:
            raise CheckError("; ".join(problems))
        faults = self.output.faults
        reps = [fault for fault in faults if fault["rep"] == fault["id"]]

        def number(key):
            try:
                return float(report[key][0].rstrip("%"))
            except ValueError:
                raise CheckError(f"{key} {report[key][0]} is not a number")

        def coverage(group, redundant):
            detected = sum(fault["class"] in ("DT", "DC") for fault in group)
            total = len(group) - (sum(fault["class"] == "RE" for fault in group) if redundant else 0)
            return 100.0 * detected / total if total else 0.0

        wanted = {"faults_uncollapsed": len(faults), "faults_collapsed": len(reps),
                  "patterns": len(self.output.patterns),
                  "longest_chain": max(self.tester.chain_lengths(self.files["chains"])),
                  "threads": self.tester.args.threads, "seed": self.tester.args.seed}
        for key, value in wanted.items():
            if number(key) != value:
                problems.append(f"{key} {report[key][0]} (want {value})")
        for key, redundant in (("fault_coverage", False), ("test_coverage", True)):
            options = [coverage(faults, redundant), coverage(reps, redundant)]
            if min(abs(number(key) - option) for option in options) > 0.05:
                problems.append(f"{key} {report[key][0]} (faults.txt gives {options[0]:.2f} "
                                f"uncollapsed, {options[1]:.2f} collapsed)")
        for name in sorted({fault["class"] for fault in faults}):
            for group, label in ((faults, "uncollapsed"), (reps, "collapsed")):
                count = sum(fault["class"] == name for fault in group)
                keys = [key for key in report if name.lower() in key.lower().split("_")]
                if not any(value == str(count) for key in keys for value in report[key]):
                    problems.append(f"no {label} count {count} of {name}")
        if self.model_name == "transition":
            launch = [key for key in report if "launch" in key]
            maximum = [key for key in launch if "max" in key]
            limit = [key for key in launch if "limit" in key]
            switching = self.launch_switching()
            if not maximum or not limit:
                problems.append("no launch switching maximum and limit")
            elif number(maximum[0]) != max(switching):
                problems.append(f"{maximum[0]} {report[maximum[0]][0]}, own simulation {max(switching)}")
        self.record(not problems, "report", "; ".join(problems[:4]) or
                    f"counts, coverage {report['fault_coverage'][0]} / {report['test_coverage'][0]}")

    def loads(self):
        position = {name: index for index, _, _, name in self.output.flops}
        order = [position[name] for name in self.model.flops]
        return [[int(pattern["load"][i]) for i in order] for pattern in self.output.patterns], order

    # A flop that captures an unknown counts as switching
    def launch_switching(self):
        loads, _ = self.loads()
        counts = []
        for load in loads:
            after = self.model.run(load, 1)
            counts.append(sum(a != b for a, b in zip(after, load)))
        return counts

    def check_unload(self):
        loads, order = self.loads()
        pulses = MODELS[self.model_name][1]
        wrong = []
        compared = 0
        for pattern, load in zip(self.output.patterns, loads):
            final = self.model.run(load, pulses)
            for flop, value in zip(self.model.flops, final):
                stated = pattern["unload"][order[self.model.flops.index(flop)]]
                if stated == "X":
                    continue
                compared += 1
                if value == X or int(stated) != value:
                    shown = "X" if value == X else value
                    wrong.append(f"pattern {pattern['index']} {flop} {stated}, own simulation {shown}")
        self.record(not wrong, "unload", "; ".join(wrong[:3]) or
                    f"{compared} expected bits agree with own simulation of {len(loads)} patterns")

    def check_detections(self):
        loads, _ = self.loads()
        pulses = MODELS[self.model_name][1]
        code = MODELS[self.model_name][0]
        wrong = []
        count = 0
        for fault in self.output.faults:
            if fault["class"] != "DT" or fault["pattern"] is None:
                continue
            if (fault["cell"], fault["pin"]) not in self.model.sites:
                continue
            count += 1
            site = (fault["cell"], fault["pin"], fault["value"], code)
            if fault["pattern"] >= len(loads) or not detects(self.model, loads[fault["pattern"]], pulses, site):
                wrong.append(f"{fault['cell']} {fault['pin']} {fault['value']} by pattern {fault['pattern']}")
        self.record(not wrong, "detections", ("not confirmed: " + "; ".join(wrong[:3])) if wrong else
                    f"own fault simulation confirms all {count} detections")

    # Expectation items

    def find(self, cell, pin, value):
        for fault in self.output.faults if self.output else []:
            if (fault["cell"], fault["pin"], fault["value"]) == (cell, pin, value):
                return fault
        return None

    def expect(self, words):
        kind = words[0]
        label = item_label(words)
        if kind == "refuse":
            chains = os.path.join(self.tester.args.cases, words[2])
            out = self.folder + ".refuse"
            status, seconds, log = self.engine(chains, out)
            self.record(status == 1, label, f"exit {status} after {seconds:.1f} s, log {log}")
            return
        if self.output is None or self.output.problems:
            self.record(False, label, "no engine output")
            return
        if kind in ("class", "pattern"):
            fault = self.find(words[2], words[3], int(words[4]))
            if fault is None:
                self.record(False, label, "fault not in faults.txt")
            elif kind == "class":
                allowed = words[5].split("|")
                self.record(fault["class"] in allowed, label,
                            f"{fault['class']}" + ("" if fault["class"] in allowed else f", want {words[5]}"))
            else:
                flop, value = words[5].split("=")
                self.check_condition(label, fault, flop, int(value))
            return
        loads, order = self.loads()
        names = self.model.flops
        flop = words[2]
        if flop not in names:
            self.record(False, label, f"{flop} is not a chain flop")
            return
        slot = order[names.index(flop)]
        if kind == "hold":
            condition, value = words[3].split("=")
            if condition not in names:
                self.record(False, label, f"{condition} is not a chain flop")
                return
            chosen = [p for p, load in zip(self.output.patterns, loads)
                      if load[names.index(condition)] == int(value)]
            broken = [p["index"] for p in chosen if p["unload"][slot] != p["load"][slot]]
            passed = bool(chosen) and not broken
            self.record(passed, label, f"{len(chosen)} patterns with {words[3]}" +
                        (f", unload differs in pattern {broken[0]}" if broken else ""))
        elif kind == "unknown":
            known = [p["index"] for p in self.output.patterns if p["unload"][slot] != "X"]
            passed = bool(self.output.patterns) and not known
            self.record(passed, label, f"X in {len(self.output.patterns) - len(known)} of "
                        f"{len(self.output.patterns)} patterns")
        else:
            self.record(False, label, "unknown expectation")

    def check_condition(self, label, fault, flop, value):
        names = self.model.flops
        if fault["pattern"] is None or fault["pattern"] >= len(self.output.patterns):
            self.record(False, label, f"class {fault['class']}, no detecting pattern")
            return
        if flop not in names:
            self.record(False, label, f"{flop} is not a chain flop")
            return
        loads, _ = self.loads()
        load = loads[fault["pattern"]]
        pulses = MODELS[self.model_name][1]
        code = MODELS[self.model_name][0]
        confirmed = detects(self.model, load, pulses, (fault["cell"], fault["pin"], fault["value"], code))
        passed = load[names.index(flop)] == value and confirmed
        self.record(passed, label, f"pattern {fault['pattern']} loads {flop}={load[names.index(flop)]}, "
                    f"detection {'confirmed' if confirmed else 'not confirmed'} by own simulation")


# Cases and bad variants

class Tester:
    def __init__(self, args):
        self.args = args
        self.chain_cache = {}
        self.type_cache = {}

    def chain_file(self, path):
        if path not in self.chain_cache:
            flops = {}
            lengths = []
            try:
                lines = open(path).read().split("\n")
            except OSError as error:
                raise CheckError(f"cannot read {path}: {error.strerror}")
            for line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain" and len(words) == 8:
                    lengths.append(int(words[4]))
                elif words[0] == "cell" and len(words) == 6:
                    if words[3] == "flop":
                        flops[words[5]] = (int(words[1]), int(words[2]), words[5])
                elif words[0] != "return":
                    raise CheckError(f"{path}: unparsed {line!r}")
            self.chain_cache[path] = (flops, lengths)
        return self.chain_cache[path]

    def chain_flops(self, path):
        return self.chain_file(path)[0]

    def chain_lengths(self, path):
        return self.chain_file(path)[1]

    def model(self, netlist_path, chains):
        netlist = Netlist(netlist_path)
        wanted = {cell_type for cell_type, _, _ in netlist.instances} - set(self.type_cache)
        if wanted:
            self.type_cache.update(read_cell_types(self.args.liberty, wanted))
        flops = self.chain_flops(chains)
        ordered = sorted(flops, key=lambda name: flops[name][:2])
        return Model(netlist, self.type_cache, ordered, "clk")

    def expectations(self, path):
        items = []
        for number, line in enumerate(open(path).read().split("\n"), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            sizes = {"run": 2, "class": 6, "pattern": 6, "hold": 4, "unknown": 3, "refuse": 3}
            if words[0] not in sizes or len(words) != sizes[words[0]] or words[1] not in MODELS:
                raise CheckError(f"{path} line {number}: unparsed {line!r}")
            items.append(words)
        return items

    def run_case(self, case, folder, files, only_model=None, tamper=None):
        results = []
        try:
            items = self.expectations(files["expect"])
        except (OSError, CheckError) as error:
            return [(False, "expectations", str(error))]
        models = [words[1] for words in items if words[0] == "run"]
        if only_model:
            models = [only_model]
        if not models:
            return [(False, "expectations", "no run line")]
        for model_name in models:
            run = Run(self, case, model_name, os.path.join(folder, model_name), files)
            try:
                run.model = self.model(files["netlist"], files["chains"])
            except (OSError, CheckError) as error:
                run.record(False, "case", f"own model of the case: {error}")
                results += run.results
                continue
            ran = run.execute()
            if ran and tamper:
                try:
                    apply_tamper(run, *tamper)
                except CheckError as error:
                    run.record(False, "tamper", str(error))
            run.check(ran)
            for words in items:
                if words[0] != "run" and words[1] == model_name:
                    try:
                        run.expect(words)
                    except (CheckError, KeyError, ValueError, IndexError) as error:
                        run.record(False, item_label(words), f"check stopped: {error!r}")
            results += run.results
        return results

    def case_files(self, case):
        base = os.path.join(self.args.cases, case)
        return {"netlist": base + ".v", "chains": base + ".chains", "expect": base + ".expect"}

    def good(self):
        failed = 0
        for case in self.cases():
            for passed, item, detail in self.run_case(case, os.path.join(self.args.out, case),
                                                      self.case_files(case)):
                print(f"{'PASS' if passed else 'FAIL'} {case} {item}: {detail}")
                failed += not passed
        return failed

    def cases(self):
        found = sorted(name[:-7] for name in os.listdir(self.args.cases) if name.endswith(".expect"))
        if self.args.only:
            missing = set(self.args.only) - set(found)
            if missing:
                raise CheckError("no such case: " + " ".join(sorted(missing)))
            found = [case for case in found if case in self.args.only]
        if not found:
            raise CheckError(f"no cases in {self.args.cases}")
        return found

    def variants(self):
        path = os.path.join(self.args.cases, "bad", "variants.txt")
        variants = []
        for number, line in enumerate(open(path).read().split("\n"), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "variant" and len(words) >= 5:
                variants.append({"name": words[1], "case": words[2], "kind": words[3],
                                 "arguments": words[4:], "fails": []})
            elif words[0] == "fails" and len(words) >= 3 and variants and words[1] in MODELS:
                variants[-1]["fails"].append(" ".join(words[1:]))
            else:
                raise CheckError(f"{path} line {number}: unparsed {line!r}")
        return variants

    def bad(self):
        failed = 0
        for variant in self.variants():
            if self.args.only and variant["case"] not in self.args.only:
                continue
            files = self.case_files(variant["case"])
            kind, arguments = variant["kind"], variant["arguments"]
            tamper = None
            only_model = None
            saved_engine = self.args.engine
            if kind in ("netlist", "chains", "expect"):
                files[kind] = os.path.join(self.args.cases, arguments[0])
            elif kind == "engine":
                self.args.engine = arguments[0]
            elif kind == "tamper":
                only_model = arguments[0]
                tamper = arguments[1:]
            else:
                raise CheckError(f"variant {variant['name']}: unknown kind {kind}")
            folder = os.path.join(self.args.out, "bad", variant["name"])
            results = self.run_case(variant["case"], folder, files, only_model, tamper)
            self.args.engine = saved_engine
            for passed, item, detail in results:
                print(f"  {'pass' if passed else 'fail'} {variant['name']} {item}: {detail}")
            failing = {item for passed, item, _ in results if not passed}
            escaped = [item for item in variant["fails"] if item not in failing]

            # A variant proves nothing when its engine run broke for another reason
            escaped += [f"{item} failed too" for item in sorted(failing)
                        if item.endswith(" run") and item not in variant["fails"]]
            if not variant["fails"]:
                escaped = ["(no failing item listed)"]
            if escaped:
                failed += 1
                print(f"FAIL bad {variant['name']}: not reported failing: {'; '.join(escaped)}")
            else:
                print(f"PASS bad {variant['name']}: fails as listed ({'; '.join(variant['fails'])})")
        return failed


# Output changes for the bad variants

def rewrite_checksum(folder):
    path = os.path.join(folder, "patterns.txt")
    lines = open(path, "rb").read().split(b"\n")
    for number, line in enumerate(lines):
        if line.startswith(b"checksum "):
            value = fnv1a(b"".join(earlier + b"\n" for earlier in lines[:number]))
            lines[number] = b"checksum %016x" % value
            open(path, "wb").write(b"\n".join(lines))
            report = os.path.join(folder, "report.txt")
            text = re.sub(r"(?m)^patterns_checksum\s+\S+", f"patterns_checksum {value:016x}",
                          open(report).read())
            open(report, "w").write(text)
            return
    raise CheckError("no checksum line to rewrite")


def apply_tamper(run, how, *arguments):
    folder = run.folder
    patterns = os.path.join(folder, "patterns.txt")
    faults = os.path.join(folder, "faults.txt")
    report = os.path.join(folder, "report.txt")

    def edit(path, change):
        lines = open(path).read().split("\n")
        for number, line in enumerate(lines):
            replaced = change(line)
            if replaced is not None:
                lines[number : number + 1] = replaced
                open(path, "w").write("\n".join(lines))
                return
        raise CheckError(f"tamper {how}: nothing to change in {os.path.basename(path)}")

    def flip(line):
        words = line.split()
        if len(words) == 2 and words[0] == "unload" and re.search("[01]", words[1]):
            at = re.search("[01]", words[1]).start()
            bit = "1" if words[1][at] == "0" else "0"
            return [f"unload {words[1][:at]}{bit}{words[1][at + 1:]}"]
        return None

    if how == "flip-unload":
        edit(patterns, flip)
        rewrite_checksum(folder)
    elif how == "checksum":
        edit(patterns, lambda line: [f"checksum {int(line.split()[1], 16) ^ 1:016x}"]
             if line.startswith("checksum ") else None)
    elif how == "header":
        edit(patterns, lambda line: [f"pulses {3 - int(line.split()[1])}"] if line.startswith("pulses ") else None)
        rewrite_checksum(folder)
    elif how == "swap-flops":
        lines = open(patterns).read().split("\n")
        rows = [n for n, line in enumerate(lines) if line.startswith("flop ")][:2]
        if len(rows) < 2:
            raise CheckError("tamper swap-flops: fewer than two flops")
        first, second = (lines[n].split() for n in rows)
        first[4], second[4] = second[4], first[4]
        lines[rows[0]], lines[rows[1]] = " ".join(first), " ".join(second)
        open(patterns, "w").write("\n".join(lines))
        rewrite_checksum(folder)
    elif how == "garbage":
        with open(faults, "a") as handle:
            handle.write("fault record cut short\n")
    elif how == "drop-report":
        os.remove(report)
    elif how == "drop-fault":
        edit(faults, lambda line: [] if line.startswith("fault ") else None)
    elif how == "drop-key":
        text = open(report).read().split("\n")
        kept = [line for line in text if not (line.split() and arguments[0] in line.split()[0])]
        if len(kept) == len(text):
            raise CheckError(f"tamper drop-key: no key with {arguments[0]}")
        open(report, "w").write("\n".join(kept))
    elif how == "move-detection":
        output = Output(folder)
        run.output = output
        loads, _ = run.loads()
        pulses = MODELS[run.model_name][1]
        code = MODELS[run.model_name][0]
        for fault in output.faults:
            if fault["class"] != "DT":
                continue
            site = (fault["cell"], fault["pin"], fault["value"], code)
            for index, load in enumerate(loads):
                if not detects(run.model, load, pulses, site):
                    edit(faults, lambda line: [re.sub(r"^(fault\s+(\S+\s+){6})\S+", rf"\g<1>{index}", line)]
                         if line.split()[:2] == ["fault", fault["id"]] else None)
                    run.output = None
                    return
        raise CheckError("tamper move-detection: every pattern detects every DT fault")
    else:
        raise CheckError(f"unknown tamper {how}")


def main():
    parser = argparse.ArgumentParser(description="Capability tests of the pattern generator")
    parser.add_argument("--engine", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--effort", type=int, default=10000)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--only", nargs="+")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    args.engine = os.path.abspath(args.engine)
    tester = Tester(args)
    try:
        failed = tester.bad() if args.bad else tester.good()
    except (OSError, CheckError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{'FAIL' if failed else 'PASS'} {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
