#!/usr/bin/env python3
# Sign-off's IR feed points of the top: its M9 straps under each bump
# Usage: bump_sources.py FINAL.def OUT.toml

import math
import re
import sys

BUMP_PITCH = 50.0
FOOTPRINT = 20.0
STEP = 2.0
LAYER = "M9"

# VDD bumps sit at (35 + 50i, 35 + 50j) um and VSS bumps at (10 + 50i, 10 + 50j) um
BUMP_ORIGINS = {"VDD": (35.0, 35.0), "VSS": (10.0, 10.0)}


def fail(text):
    sys.exit(f"bump_sources: {text}")


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not special:
        fail(f"{path} has no units, die area or special nets")
    scale = float(units.group(1))
    width, height = (int(die.group(3)) / scale, int(die.group(4)) / scale)
    straps = {net: [] for net in BUMP_ORIGINS}
    for block in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in straps:
            continue
        pattern = rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for wire, x0, y0, x1, y1 in re.findall(pattern, block):
            if x0 != x1:
                fail(f"{name.group(1)} has an {LAYER} strap that is not north to south")
            half = int(wire) / scale / 2
            straps[name.group(1)].append((int(x0) / scale - half, int(x0) / scale + half,
                                          min(int(y0), int(y1)) / scale, max(int(y0), int(y1)) / scale))
    for net, found in straps.items():
        if not found:
            fail(f"no {LAYER} strap of {net} in {path}")
    return width, height, straps


def on_strap(straps, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, right, bottom, top in straps)


def points(net, width, height, straps):
    origin_x, origin_y = BUMP_ORIGINS[net]
    straps = straps[net]
    radius = FOOTPRINT / 2
    found = []
    bumps = 0
    row = 0
    while origin_y + row * BUMP_PITCH < height:
        y = origin_y + row * BUMP_PITCH
        column = 0
        while origin_x + column * BUMP_PITCH < width:
            x = origin_x + column * BUMP_PITCH
            column += 1
            if not on_strap(straps, x, y):
                fail(f"the {net} bump at ({x:g}, {y:g}) is on no {net} strap")
            bumps += 1

            # Points along every strap of the net that passes under the bump
            for left, right, bottom, top in straps:
                centre = (left + right) / 2
                if abs(centre - x) > radius:
                    continue
                chord = math.sqrt(radius ** 2 - (centre - x) ** 2)
                steps = int(chord / STEP)
                for k in range(-steps, steps + 1):
                    point_y = y + k * STEP
                    if max(0.0, bottom) <= point_y <= min(height, top):
                        found.append((round(centre, 3), round(point_y, 3)))
        row += 1
    return bumps, found


def main():
    if len(sys.argv) != 3:
        fail("usage: bump_sources.py FINAL.def OUT.toml")
    width, height, straps = read_def(sys.argv[1])
    lines = [f"# Written by scripts/bump_sources.py from the top's final DEF: points every {STEP:g} um",
             f"# along the {LAYER} strap under each {FOOTPRINT:g} um bump, bumps {BUMP_PITCH:g} um apart"]
    for net in BUMP_ORIGINS:
        bumps, found = points(net, width, height, straps)
        if not bumps:
            fail(f"no {net} bump lies on the die")
        lines.append(f"# {net}: {bumps} bumps, {len(found)} points")
        body = ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in found)
        lines.append(f"power.sources.{net} = [{body}]")
    with open(sys.argv[2], "w") as file:
        file.write("\n".join(lines) + "\n")


main()
