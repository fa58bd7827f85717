#!/usr/bin/env python3
# Damaged grid and halo case
"""Write a copy of a placed DEF with one Metal5 grid shape moved by
0.48 um and one halo blockage widened by 1 um, for the floorplan check's
comparison of grid and halos.

Usage: shift_grid.py PLACED_DEF DAMAGED_DEF
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()

    # Move the first Metal5 shape of the special nets
    start = text.index("SPECIALNETS")
    layer = text.index("Metal5", start)
    point = re.compile(r"\( (\d+) (\d+) \)").search(text, layer)
    moved = f"( {int(point.group(1)) + 480} {point.group(2)} )"
    text = text[:point.start()] + moved + text[point.end():]
    print(f"shift_grid: moved the Metal5 point {point.group(0)} to {moved}")

    # Widen the first blockage
    start = text.index("BLOCKAGES")
    corner = re.compile(r"RECT \( (\d+) (\d+) \)").search(text, start)
    widened = f"RECT ( {int(corner.group(1)) + 1000} {corner.group(2)} )"
    text = text[:corner.start()] + widened + text[corner.end():]
    print(f"shift_grid: moved the blockage corner {corner.group(0)} to {widened}")

    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
