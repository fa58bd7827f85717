#!/usr/bin/env python3
# Spare islands at the grid points of the spare settings, on a copy of a DEF

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import spare_distance  # noqa: E402

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "spare_settings.tcl")


def setting(text, name):
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    if not match:
        raise SystemExit("grid_spares: no %s in %s" % (name, SETTINGS))
    return float(match.group(1))


parser = argparse.ArgumentParser(description="Put one island of spares at each grid point, cells side by side")
parser.add_argument("source", metavar="DEF")
parser.add_argument("output", metavar="OUTPUT_DEF")
parser.add_argument("--lef", default=spare_distance.DEFAULT_LEF, help="standard-cell LEF")
parser.add_argument("--macro-dir", default=spare_distance.MACRO_DIR,
                    help="folder of the macros' LEFs, each named for its macro")
arguments = parser.parse_args()

# Read the grid and the mix
text = open(SETTINGS).read()
pitch_x = setting(text, "spare_pitch_x") * 1000
pitch_y = setting(text, "spare_pitch_y") * 1000
offset_x = setting(text, "spare_offset_x") * 1000
offset_y = setting(text, "spare_offset_y") * 1000
clearance = setting(text, "spare_macro_clearance") * 1000
mix_text = re.search(r"^set spare_mix \{(.*?)\}", text, re.M | re.S).group(1)
mix = [(kind, master, int(count)) for kind, master, count in re.findall(r"^\s*(\w+)\s+(\S+)\s+(\d+)", mix_text, re.M)]
cells = [(kind + str(index), master) for kind, master, count in mix for index in range(count)] + [("tielow0", "sg13g2_tielo")]

# Read the cell and macro sizes
sizes = {}
spare_distance.read_lef(arguments.lef, sizes)

# Find the rows, core and macros
lines = open(arguments.source).readlines()
rows = {}
for line in lines:
    if line.startswith("ROW "):
        fields = line.split()
        rows[int(fields[4])] = (int(fields[3]), fields[5], int(fields[7]))
core_x0 = min(row[0] for row in rows.values())
core_x1 = max(row[0] + row[2] * 480 for row in rows.values())
core_y0 = min(rows)
core_y1 = max(rows) + 3780
units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
macros = []
for line in lines:
    match = re.match(r"\s*- \S+ (RM_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", line)
    if match:
        master = match.group(1)
        if master not in sizes:
            spare_distance.read_lef(os.path.join(arguments.macro_dir, master + ".lef"), sizes)
        _, width, height = sizes[master]
        if match.group(4) in spare_distance.SWAPPED:
            width, height = height, width
        x, y = int(match.group(2)), int(match.group(3))
        macros.append((x, y, x + round(width * units), y + round(height * units)))


def near_macro(x, y):
    return any(x0 - clearance < x < x1 + clearance and y0 - clearance < y < y1 + clearance for x0, y0, x1, y1 in macros)


# Lay out the staggered grid as the spare stage does
points = []
row_index = 0
y = core_y0 + offset_y
while y < core_y1 + pitch_y / 2:
    first = core_x0 + offset_x + (pitch_x / 2 if row_index % 2 else 0)
    while first - pitch_x >= core_x0 - pitch_x / 2:
        first -= pitch_x
    x = first
    while x < core_x1 + pitch_x / 2:
        point = (min(max(x, core_x0), core_x1), min(y, core_y1))
        if not near_macro(*point):
            points.append(point)
        x += pitch_x
    y += pitch_y
    row_index += 1

# Put each island's cells side by side on the row nearest its point
components = []
nets = []
for island, (point_x, point_y) in enumerate(points):
    name = "spare_i%02d" % island
    row_y = min(rows, key=lambda row: abs(row + 1890 - point_y))
    width = sum(sizes[master][1] for _, master in cells) * 1000
    x = int(min(max(point_x - width / 2, core_x0), core_x1 - width)) // 480 * 480
    for kind, master in cells:
        components.append("    - %s_%s %s + PLACED ( %d %d ) %s ;\n" % (name, kind, master, x, row_y, rows[row_y][1]))
        x += int(sizes[master][1] * 1000)
    nets.append("    - %s_low0 ( %s_tielow0 L_LO ) + USE SIGNAL ;\n" % (name, name))
print("grid_spares: %d islands of %d cells" % (len(points), len(cells)))

# Write the copy with the new counts
with open(arguments.output, "w") as stream:
    for line in lines:
        match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            added = len(components) if match.group(1) == "COMPONENTS" else len(nets)
            line = "%s %d ;\n" % (match.group(1), int(match.group(2)) + added)
        elif line.startswith("END COMPONENTS"):
            stream.writelines(components)
        elif line.startswith("END NETS"):
            stream.writelines(nets)
        stream.write(line)
print("grid_spares: wrote %s" % arguments.output)
