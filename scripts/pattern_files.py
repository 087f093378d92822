"""Readers of the pattern generator's files and of the chain definitions."""

import re

FNV_OFFSET = 0xcbf29ce484222325
FNV_PRIME = 0x100000001b3
MASK = (1 << 64) - 1


class FormatError(Exception):
    pass


def fnv1a(data, value=FNV_OFFSET):
    for byte in data:
        value = ((value ^ byte) * FNV_PRIME) & MASK
    return value


class Checksum:
    """FNV-1a over every line, each with its newline."""

    def __init__(self):
        self.value = FNV_OFFSET

    def add(self, line):
        self.value = fnv1a(line.encode() + b"\n", self.value)

    def hex(self):
        return f"{self.value:016x}"


class Patterns:
    def __init__(self):
        self.level = None
        self.set = None
        self.pulses = None
        self.flops = []          # (chain, position, name) by flop index
        self.loads = []
        self.unloads = []
        self.checksum = None


def read_patterns(path):
    """Read patterns.txt, checking its shape and its checksum line."""
    result = Patterns()
    checksum = Checksum()
    count = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if result.checksum is not None:
                if line.strip():
                    raise FormatError(f"{path}:{number}: text after the checksum line")
                continue
            fields = line.split()
            if not fields:
                checksum.add(line)
                continue
            if fields[0].startswith("#"):
                checksum.add(line)
                continue
            key = fields[0]
            if key == "checksum":
                if len(fields) != 2:
                    raise FormatError(f"{path}:{number}: bad checksum line")
                if fields[1].lower().lstrip("0") != checksum.hex().lstrip("0"):
                    raise FormatError(f"{path}: checksum {fields[1]} given, {checksum.hex()} computed")
                result.checksum = fields[1].lower()
                continue
            checksum.add(line)
            if key == "level" and len(fields) >= 2:
                result.level = fields[1]
            elif key == "set" and len(fields) >= 2:
                result.set = fields[1]
            elif key == "pulses" and len(fields) >= 2:
                result.pulses = int(fields[1])
            elif key == "flops" and len(fields) >= 2:
                count = int(fields[1])
            elif key == "flop" and len(fields) == 5:
                if int(fields[1]) != len(result.flops):
                    raise FormatError(f"{path}:{number}: flop {fields[1]} out of order")
                result.flops.append((int(fields[2]), int(fields[3]), fields[4]))
            elif key == "pattern" and len(fields) == 2:
                if int(fields[1]) != len(result.loads) or len(result.loads) != len(result.unloads):
                    raise FormatError(f"{path}:{number}: pattern {fields[1]} out of order")
            elif key == "load" and len(fields) == 2:
                if len(result.loads) != len(result.unloads):
                    raise FormatError(f"{path}:{number}: load without its pattern line")
                if re.search(r"[^01]", fields[1]):
                    raise FormatError(f"{path}:{number}: load holds a character other than 0 and 1")
                result.loads.append(fields[1])
            elif key == "unload" and len(fields) == 2:
                if len(result.unloads) != len(result.loads) - 1:
                    raise FormatError(f"{path}:{number}: unload without its load")
                if re.search(r"[^01X]", fields[1]):
                    raise FormatError(f"{path}:{number}: unload holds a character other than 0, 1 and X")
                result.unloads.append(fields[1])
            else:
                raise FormatError(f"{path}:{number}: unparsed line: {line[:80]}")
    if result.checksum is None:
        raise FormatError(f"{path}: no checksum line")
    if None in (result.level, result.set, result.pulses, count):
        raise FormatError(f"{path}: level, set, pulses or flops line missing")
    if result.set not in ("stuck-at", "transition"):
        raise FormatError(f"{path}: unknown set {result.set}")
    if result.pulses != (1 if result.set == "stuck-at" else 2):
        raise FormatError(f"{path}: {result.pulses} pulses for the {result.set} set")
    if count != len(result.flops):
        raise FormatError(f"{path}: {count} flops announced, {len(result.flops)} listed")
    if len(result.loads) != len(result.unloads) or not result.loads:
        raise FormatError(f"{path}: {len(result.loads)} loads and {len(result.unloads)} unloads")
    for index, (load, unload) in enumerate(zip(result.loads, result.unloads)):
        if len(load) != count or len(unload) != count:
            raise FormatError(f"{path}: pattern {index} is not {count} bits long")
    return result


def write_patterns(path, level, set_name, flops, loads, unloads, comments=()):
    """Write patterns.txt in the generator's format, checksum included."""
    checksum = Checksum()
    lines = [f"# {text}" for text in comments]
    lines += [f"level {level}", f"set {set_name}", f"pulses {1 if set_name == 'stuck-at' else 2}",
              f"flops {len(flops)}"]
    lines += [f"flop {index} {chain} {position} {name}" for index, (chain, position, name) in enumerate(flops)]
    with open(path, "w") as handle:
        for line in lines:
            checksum.add(line)
            handle.write(line + "\n")
        for index, (load, unload) in enumerate(zip(loads, unloads)):
            for line in (f"pattern {index}", f"load {load}", f"unload {unload}"):
                checksum.add(line)
                handle.write(line + "\n")
        handle.write(f"checksum {checksum.hex()}\n")


class Chain:
    def __init__(self, number, scan_in, scan_out, length, parity):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.parity = parity
        self.flops = []          # (name, parity) in shift order
        self.lockups = []        # (position, name)


class Chains:
    def __init__(self):
        self.chains = {}
        self.returns = {}        # lane: (scan_ret_in, scan_ret_out, parity)

    def longest(self):
        return max(chain.length for chain in self.chains.values())


def read_chains(path):
    """Read a chain definition file and check it against itself."""
    result = Chains()
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 8:
                chain = Chain(int(fields[1]), fields[2], fields[3], int(fields[4]), int(fields[7]))
                result.chains[chain.number] = chain
            elif fields[0] == "cell" and len(fields) == 6 and fields[3] in ("flop", "lockup"):
                chain = result.chains.get(int(fields[1]))
                if chain is None:
                    raise FormatError(f"{path}:{number}: cell before its chain line")
                position, parity = int(fields[2]), int(fields[4])
                if fields[3] == "flop":
                    if position != len(chain.flops):
                        raise FormatError(f"{path}:{number}: flop at position {position} out of order")
                    chain.flops.append((fields[5], parity))
                else:
                    chain.lockups.append((position, fields[5]))
            elif fields[0] == "return" and len(fields) == 6:
                result.returns[int(fields[1])] = (fields[2], fields[3], int(fields[5]))
            else:
                raise FormatError(f"{path}:{number}: unparsed line: {raw.strip()[:80]}")
    if sorted(result.chains) != list(range(8)):
        raise FormatError(f"{path}: chains {sorted(result.chains)}, 0 to 7 expected")
    for chain in result.chains.values():
        if len(chain.flops) != chain.length:
            raise FormatError(f"{path}: chain {chain.number} lists {len(chain.flops)} flops for length {chain.length}")
    return result


def check_flops(patterns, chains):
    """The pattern file's flops must be exactly the chains' flops, at the same places."""
    seen = 0
    for index, (chain, position, name) in enumerate(patterns.flops):
        if chain not in chains.chains or position >= chains.chains[chain].length:
            raise FormatError(f"flop {index} ({name}) at chain {chain} position {position}, outside the chains")
        listed = chains.chains[chain].flops[position][0]
        if listed != name:
            raise FormatError(f"flop {index} is {name} in the patterns and {listed} in the chains")
        seen += 1
    total = sum(chain.length for chain in chains.chains.values())
    if seen != total or len({(c, p) for c, p, _ in patterns.flops}) != total:
        raise FormatError(f"the patterns name {seen} flops, the chains hold {total}")


class Fault:
    def __init__(self, fields):
        self.id = int(fields[1])
        self.cell = fields[2]
        self.pin = fields[3]
        self.model = fields[4]
        self.value = int(fields[5])
        self.fault_class = fields[6]
        self.pattern = None if fields[7] == "-" else int(fields[7])
        self.representative = int(fields[8])
        self.unit = fields[9]

    def line(self):
        pattern = "-" if self.pattern is None else self.pattern
        return (f"fault {self.id} {self.cell} {self.pin} {self.model} {self.value} {self.fault_class} {pattern} "
                f"{self.representative} {self.unit}")


CLASSES = {"DT", "DC", "PD", "UC", "UB", "UO", "RE", "AB"}


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "fault" or len(fields) != 10:
                raise FormatError(f"{path}:{number}: unparsed line: {raw.strip()[:80]}")
            try:
                fault = Fault(fields)
            except ValueError:
                raise FormatError(f"{path}:{number}: unparsed line: {raw.strip()[:80]}")
            if fault.model not in ("sa", "tr") or fault.value not in (0, 1) or fault.fault_class not in CLASSES:
                raise FormatError(f"{path}:{number}: unparsed line: {raw.strip()[:80]}")
            faults.append(fault)
    if not faults:
        raise FormatError(f"{path}: no faults")
    return faults
