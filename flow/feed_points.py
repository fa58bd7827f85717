#!/usr/bin/env python3
# Supply feed points for sign-off
"""Write the IR-drop feed points of the routed layout as a sign-off fragment.

The chip's TopMetal2 straps of each rail are assumed every 200 um, running
east-west, VDD from y = 100 um and VSS from y = 200 um. A feed point lies
wherever such a strap crosses one of the block's TopMetal1 straps of the
same rail.
Usage: feed_points.py FINAL_DEF OUTPUT_TOML
"""
import re
import sys

PITCH_UM = 200.0
FIRST_UM = {"VDD": 100.0, "VSS": 200.0}
LAYER = "TopMetal1"


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not block:
        sys.exit("feed_points: no SPECIALNETS section in " + path)
    straps = {}
    net = None
    for line in block.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            straps.setdefault(net, [])
        found = re.search(LAYER + r" \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found and net:
            x1, y1, x2, y2 = (int(value) / units for value in found.groups())
            if x1 == x2:
                straps[net].append((x1, min(y1, y2), max(y1, y2)))
    return straps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: feed_points.py FINAL_DEF OUTPUT_TOML")
    straps = read_straps(sys.argv[1])
    lines = ["# Supply feed points for the IR-drop check",
             "# Written by flow/feed_points.py from the routed DEF; do not edit.",
             "# Chip TopMetal2 straps of each rail are assumed every 200 um.",
             "[power]"]
    for net, first in FIRST_UM.items():
        points = []
        for x, bottom, top in sorted(straps.get(net, [])):
            y = first
            while y <= top:
                if y >= bottom:
                    points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
                y += PITCH_UM
        if not points:
            sys.exit(f"feed_points: no {LAYER} strap of {net} in {sys.argv[1]}")
        print(f"feed_points: {net}: {len(points)} points")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")


main()
