# Strap vias and pin edges

import re
import sys

# Memory widths in um
MACROS = {"fakeram_256x128": 16.72, "fakeram_256x64": 16.72, "fakeregfile_128x64": 8.36}

# Every supply via from an M5 strap onto a memory's M4 pin must lie at least the clearance inside the
# pin edge. Closer in, it stands within M4 spacing of the signal pins (M4.S.2 at sign-off).
path = sys.argv[1]
clearance = float(sys.argv[2]) if len(sys.argv) > 2 else 0.15
try:
    text = open(path).read()
except OSError as error:
    print(f"MISS  no DEF: {error}")
    sys.exit(1)

# DEF units
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    print(f"MISS  {path} gives no units")
    sys.exit(1)
scale = float(units.group(1))

# Pin edges. R0 puts a memory's pins on its west side and MY (FN in the DEF) on its east side.
edges = []
placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, master, x, y, orient in placed.findall(text):
    if master not in MACROS:
        continue
    left = int(x) / scale
    width = MACROS[master]
    edge = left + width if orient == "FN" else left
    edges.append((name, left, left + width, edge))
if not edges:
    print(f"MISS  no memory found in {path}")
    sys.exit(1)

# Supply vias onto M4
special = text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]
if not special:
    print(f"MISS  no supply nets in {path}")
    sys.exit(1)
vias = [(int(x) / scale, int(y) / scale)
        for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) VIA45", special)]

# Vias close to an edge
misses = 0
for name, left, right, edge in edges:
    close = [(x, y) for x, y in vias if left <= x <= right and abs(x - edge) < clearance]
    if close:
        misses += 1
        x, y = close[0]
        print(f"MISS  {len(close)} supply vias within {clearance} um of the pin edge of {name} "
              f"(first at {x:.3f}, {y:.3f}; edge at {edge:.3f})")
print(f"strap clearance: {len(edges)} memories, {len(vias)} supply vias onto M4, {misses} memories missed")
if misses == 0:
    print("PASS  every supply via clear of the memories' pin edges")
sys.exit(1 if misses else 0)
