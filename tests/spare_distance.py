#!/usr/bin/env python3
# Spare cell distance

import argparse
import functools
import math
import os
import re
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
MACRO_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
DEFAULT_TYPES = ("sg13g2_inv_1,sg13g2_buf_1|sg13g2_buf_2,sg13g2_nand2_1,sg13g2_nor2_1,"
                 "sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_xor2_1,sg13g2_mux2_1")
FLOP_TYPE = "sg13g2_sdfrbpq_1"
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
PHYSICAL_NAME = re.compile(r"^sg13g2_(fill_|decap_|antenna)")
PHYSICAL_CLASS = re.compile(r"^(CORE (SPACER|WELLTAP|ANTENNACELL)|ENDCAP)")
SPARE_NAME = re.compile(r"^spare_(i\d{2,})_\S+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SWAPPED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def fail(message):
    print("SPARE DISTANCE FAIL: %s" % message)
    sys.exit(1)


# LEF

def read_lef(path, cells):
    """Class, width and height of every macro in a LEF, by name."""
    count = 0
    master = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if line.startswith("MACRO "):
            master = fields[1]
            cells[master] = ["", None, None]
            count += 1
        elif master and fields[0] == "CLASS" and not cells[master][0]:
            cells[master][0] = " ".join(fields[1:])
        elif master and fields[0] == "SIZE" and cells[master][1] is None:
            cells[master][1:] = [float(fields[1]), float(fields[3])]
        elif master and fields == ["END", master]:
            if cells[master][1] is None:
                raise CheckError("macro %s has no SIZE in %s" % (master, path))
            master = None
    return count


# DEF

def parse_component(statement, line_number):
    tokens = statement.split()
    if len(tokens) < 4 or tokens[0] != "-" or "-" in tokens[1:] or not statement.rstrip().endswith(";"):
        raise CheckError("line %d: cannot read component '%s'" % (line_number, " ".join(tokens)[:120]))
    placements = PLACEMENT.findall(statement)
    if len(placements) != 1:
        raise CheckError("line %d: component %s has no placement" % (line_number, tokens[1]))
    _, x, y, orientation = placements[0]
    return tokens[1], tokens[2], int(x), int(y), orientation


def read_def(path):
    """Components as (name, master, x, y, orientation) in DEF units, and the
    units per micron."""
    units = None
    declared = None
    components = []
    with open(path, errors="replace") as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["COMPONENTS"]:
                declared = int(fields[1])
                break
        if declared is None:
            raise CheckError("no COMPONENTS section in %s" % path)
        if not units:
            raise CheckError("no UNITS DISTANCE MICRONS before COMPONENTS in %s" % path)

        # Read component statements, which may span lines
        statement = ""
        closed = False
        for line_number, line in enumerate(stream, line_number + 1):
            if line.lstrip().startswith("END COMPONENTS"):
                closed = True
                break
            statement += line
            if line.rstrip().endswith(";"):
                components.append(parse_component(statement, line_number))
                statement = ""
        if not closed:
            raise CheckError("%s ends inside COMPONENTS after %d components" % (path, len(components)))
        if statement.strip():
            raise CheckError("line %d: component statement without ';' before END COMPONENTS" % line_number)
        if len(components) != declared:
            raise CheckError("COMPONENTS declares %d, the section holds %d" % (declared, len(components)))

        # Look for the end of the design, to catch a cut file
        for line in stream:
            if line.lstrip().startswith("END DESIGN"):
                break
        else:
            raise CheckError("%s has no END DESIGN" % path)
    return components, units


# Nearest spare

@functools.lru_cache(maxsize=None)
def ring_offsets(radius):
    """Bucket offsets at a Chebyshev radius."""
    return [(column, row) for column in range(-radius, radius + 1) for row in range(-radius, radius + 1)
            if max(abs(column), abs(row)) == radius]


class Index:
    """Points (x, y, name, island) in square buckets, for nearest queries in
    Manhattan distance."""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.buckets = {}
        for point in points:
            key = (int(point[0] // bucket), int(point[1] // bucket))
            self.buckets.setdefault(key, []).append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def nearest(self, x, y, skip=None):
        column = int(x // self.bucket)
        row = int(y // self.bucket)
        low_column, high_column, low_row, high_row = self.bounds
        last = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best = None
        best_distance = math.inf
        for radius in range(last + 1):
            for offset_column, offset_row in ring_offsets(radius):
                for point in self.buckets.get((column + offset_column, row + offset_row), ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best_distance and point[3] != skip:
                        best = point
                        best_distance = distance
            # Stop when no bucket beyond this ring can hold a nearer point
            if best_distance <= radius * self.bucket:
                break
        return best, best_distance


def build_index(points, area):
    bucket = max(math.sqrt(area / max(len(points), 1)), 1.0)
    return Index(points, bucket)


def worst_cell(logic, index):
    """Logic cell farthest from its nearest point, with that point and the
    distance."""
    worst = (None, None, -1.0)
    for cell in logic:
        point, distance = index.nearest(cell[0], cell[1])
        if distance > worst[2]:
            worst = (cell, point, distance)
    return worst


# Layout

def read_macro_lefs(components, macro_dir, cells):
    """Read the LEF of every master that the cell LEFs lack from the macro
    folder, where each macro has a LEF of its own name."""
    for master in sorted({component[1] for component in components} - set(cells)):
        path = os.path.join(macro_dir, master + ".lef")
        if os.path.isfile(path):
            print("reading %s: %d cells" % (path, read_lef(path, cells)))


def load_layout(def_path, lef_path, macro_lefs=(), macro_dir=MACRO_DIR):
    """Logic cells and spares as (x, y, name, island) centres in microns, the
    spares' masters, and the layout's area."""
    cells = {}
    for path in [lef_path] + list(macro_lefs):
        if not os.path.isfile(path):
            raise CheckError("no LEF %s" % path)
        print("reading %s: %d cells" % (path, read_lef(path, cells)))
    if not os.path.isfile(def_path):
        raise CheckError("no DEF %s" % def_path)
    start = time.time()
    components, units = read_def(def_path)
    print("reading %s: %d components in %.1f s" % (def_path, len(components), time.time() - start))
    read_macro_lefs(components, macro_dir, cells)

    logic = []
    spares = {}
    counts = {"macro": 0, "physical": 0}
    for name, master, x, y, orientation in components:
        if master not in cells:
            raise CheckError("component %s has the unknown master %s" % (name, master))
        cell_class, width, height = cells[master]
        if cell_class.startswith("BLOCK"):
            counts["macro"] += 1
            continue
        if PHYSICAL_NAME.match(master) or PHYSICAL_CLASS.match(cell_class):
            counts["physical"] += 1
            continue
        if orientation in SWAPPED:
            width, height = height, width
        centre_x = x / units + width / 2
        centre_y = y / units + height / 2
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                raise CheckError("spare %s is not named spare_<island>_<kind><n>" % name)
            spares.setdefault(master, []).append((centre_x, centre_y, name, match.group(1)))
        else:
            logic.append((centre_x, centre_y, name, None))
    if not logic:
        raise CheckError("no logic cells in %s" % def_path)
    print("%d logic cells, %d macros, %d fill, decap and antenna cells, %d spares"
          % (len(logic), counts["macro"], counts["physical"], sum(len(points) for points in spares.values())))

    xs = [cell[0] for cell in logic]
    ys = [cell[1] for cell in logic]
    area = max((max(xs) - min(xs)) * (max(ys) - min(ys)), 1.0)
    return logic, spares, area


def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to the nearest spare of each type")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", default=DEFAULT_LEF, help="standard-cell LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--macro-dir", default=MACRO_DIR,
                        help="folder of the macros' LEFs, each named for its macro, read for the DEF's macros")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance in um")
    parser.add_argument("--types", default=DEFAULT_TYPES,
                        help="expected spare masters, comma separated, alternatives joined by |")
    parser.add_argument("--flop", action="store_true", help="expect %s spares too" % FLOP_TYPE)
    arguments = parser.parse_args()
    start = time.time()

    # Read the layout
    try:
        logic, spares, area = load_layout(arguments.def_file, arguments.lef, arguments.macro_lef,
                                          arguments.macro_dir)
    except (CheckError, ValueError, IndexError, OSError) as error:
        fail(str(error))
    if not spares:
        fail("no spare cells in %s" % arguments.def_file)

    # Compare the spare masters with the expected set
    failures = []
    expected = [group.split("|") for group in arguments.types.split(",") if group]
    if arguments.flop:
        expected.append([FLOP_TYPE])
    for group in expected:
        if not any(master in spares for master in group):
            failures.append("no spare of type %s" % " or ".join(group))
    types = sorted(master for master in spares if master not in TIE_CELLS)
    islands = sorted({point[3] for points in spares.values() for point in points})
    if not types:
        fail("the spares in %s are tie cells only" % arguments.def_file)
    print("%d islands, spare types: %s" % (len(islands), " ".join(types)))

    # Measure each type
    rows = []
    for master in types:
        cell, spare, distance = worst_cell(logic, build_index(spares[master], area))
        rows.append((master, len(spares[master]), distance, cell[2], spare[2]))
        print("  %-18s worst %7.1f um" % (master, distance))
        if distance > arguments.limit:
            failures.append("%s: %s is %.1f um from the nearest, %s, over %.1f um"
                            % (master, cell[2], distance, spare[2], arguments.limit))
    every_spare = [point for points in spares.values() for point in points]
    island_cell, island_spare, island_distance = worst_cell(logic, build_index(every_spare, area))

    # Report
    rows.append(("islands", len(islands), island_distance, island_cell[2], island_spare[2]))
    width = max(len(row[3]) for row in rows)
    print("")
    print("%-18s %6s %10s  %-*s  %s" % ("type", "count", "worst um", width, "logic cell", "nearest spare"))
    for master, count, distance, cell, spare in rows:
        print("%-18s %6d %10.1f  %-*s  %s" % (master, count, distance, width, cell, spare))
    print("limit %.1f um, Manhattan distance between cell centres, %.1f s" % (arguments.limit, time.time() - start))

    if failures:
        for line in failures:
            print("  " + line)
        fail("%d findings" % len(failures))
    worst = max(rows[:-1], key=lambda row: row[2])
    print("SPARE DISTANCE PASS: every spare type within %.1f um (worst %.1f um, %s)"
          % (arguments.limit, worst[2], worst[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
