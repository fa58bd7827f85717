#!/usr/bin/env python3
# Copy of a DEF with one spare island left out

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import spare_distance  # noqa: E402


def worst_island(def_path, lef_path):
    """Island whose removal leaves some logic cell farthest from the other
    islands, with that distance."""
    logic, spares, area = spare_distance.load_layout(def_path, lef_path)
    index = spare_distance.build_index([point for points in spares.values() for point in points], area)
    after = {}
    for cell in logic:
        nearest, _ = index.nearest(cell[0], cell[1])
        _, distance = index.nearest(cell[0], cell[1], skip=nearest[3])
        after[nearest[3]] = max(after.get(nearest[3], 0.0), distance)
    island = max(after, key=after.get)
    return island, after[island]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF without one spare island")
    parser.add_argument("source", metavar="DEF")
    parser.add_argument("output", metavar="OUTPUT_DEF")
    parser.add_argument("--island", help="island to leave out, such as i07 (default: the one whose"
                        " removal leaves a logic cell farthest from the other islands)")
    parser.add_argument("--lef", default=spare_distance.DEFAULT_LEF, help="standard-cell LEF")
    arguments = parser.parse_args()

    # Pick the island by the distance that its removal leaves
    island = arguments.island
    if island is None:
        try:
            island, distance = worst_island(arguments.source, arguments.lef)
        except spare_distance.CheckError as error:
            sys.exit(str(error))
        print("island %s: without it a logic cell is %.1f um from the nearest island" % (island, distance))
    prefix = "spare_%s_" % island
    lines = open(arguments.source).readlines()

    # Find its instances
    dropped = set()
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            fields = line.split()
            if fields[:1] == ["-"] and fields[1].startswith(prefix):
                dropped.add(fields[1])
    if not dropped:
        sys.exit("no component of island %s in %s" % (island, arguments.source))

    # Copy, leaving out its components, its tie nets and its pins on other nets
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s*")
    output = []
    counts = {}
    removed = {"COMPONENTS": 0, "NETS": 0, "pins": 0}
    section = None
    skipping = False
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS") and fields[2] == ";":
            section = fields[0]
            counts[section] = len(output)
        elif fields[:2] == ["END", section]:
            section = None
        elif section in ("COMPONENTS", "NETS") and fields[:1] == ["-"]:
            skipping = fields[1] in dropped if section == "COMPONENTS" else fields[1].startswith(prefix)
            removed[section] += skipping
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        if section in ("NETS", "SPECIALNETS", "GROUPS") and prefix in line:
            before = len(line)
            line = pin.sub(lambda match: "" if match.group(1) in dropped else match.group(0), line)
            if section == "GROUPS":
                line = re.sub(r"\S+", lambda match: "" if match.group(0) in dropped else match.group(0), line)
            removed["pins"] += before != len(line)
        output.append(line)

    # Correct the counts in the section headers
    for section, removal in (("COMPONENTS", removed["COMPONENTS"]), ("NETS", removed["NETS"])):
        if section not in counts:
            continue
        position = counts[section]
        declared = int(output[position].split()[1])
        output[position] = "%s %d ;\n" % (section, declared - removal)

    open(arguments.output, "w").writelines(output)
    print("left out island %s: %d components, %d tie nets, %d lines of pins on other nets"
          % (island, removed["COMPONENTS"], removed["NETS"], removed["pins"]))
    print("wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
