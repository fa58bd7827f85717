#!/usr/bin/env python3
# Routed cells by origin

import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SNAPSHOT_NAME = re.compile(r"^(\d\d)(\d\d)_(\w+)\.txt$")

# Kinds of cell by master, matched in this order
KINDS = [
    ("flop", r"_s?dfr|_sdfbb"),
    ("clock gate", r"_s?lgcp_"),
    ("latch", r"_dl[hl]r?q?_"),
    ("tie", r"_tie(hi|lo)$"),
    ("buffer", r"_buf_"),
    ("delay cell", r"_dlygate"),
    ("inverter", r"_inv_"),
    ("antenna diode", r"_antenna"),
    ("other logic", r""),
]

# Major origins by stage
# The clock-tree stage also repairs timing once its trees are built, and
# those steps count apart from the trees.
ORIGINS = ["synthesis", "scan", "placement", "clock tree", "post-CTS", "routing"]
STAGE_ORIGINS = {
    "setup": "synthesis",
    "scan_swap": "scan",
    "scan_stitch": "scan",
    "global_place": "placement",
    "detail_place": "placement",
    "clock_tree": "clock tree",
    "global_route": "routing",
    "detail_route": "routing",
    "eco": "routing",
    "eco_output_hold": "ECO",
    "spares": "spares",
}

# Stages that run on a routed layout after the flow's own, in the order
# in which their scripts append them to the stage order, with the origins
# that only their layouts show
LATER_STAGES = ["eco_output_hold", "spares"]
LATER_ORIGINS = ["ECO", "spares"]


def fail(message):
    sys.exit(f"cell_origins: FAIL, {message}")


# Masters of class CORE SPACER, read from the cell LEF
# The routed repair refills its gaps with any spacer, decap cells included,
# and sign-off counts none of them as placed cells.
SPACERS = set()


def is_fill(master):
    return "_fill_" in master or master in SPACERS


def is_macro(master):
    return master.startswith("RM_")


def origin_of(stage, step):
    if stage not in STAGE_ORIGINS:
        fail(f"no origin for cells made in stage {stage}")
    if stage == "clock_tree" and (step.endswith("repair") or step == "legalization"):
        return "post-CTS"
    # The derivative makes its spare islands at the end of the scan stitch
    if stage == "scan_stitch" and step == "spares":
        return "spares"
    return STAGE_ORIGINS[stage]


def kind_of(master):
    for kind, pattern in KINDS:
        if re.search(pattern, master):
            return kind


def read_stage_order():
    path = os.path.join(FLOW_DIR, "common.tcl")
    found = re.search(r"^set stage_order \{([^}]*)\}", open(path).read(), re.M)
    if not found:
        fail(f"no stage_order in {path}")
    return found.group(1).split() + LATER_STAGES


def list_snapshots(directories, stage_order):
    by_stage = defaultdict(list)
    for directory in directories:
        if not os.path.isdir(directory):
            fail(f"no snapshot folder {directory}")
        for name in sorted(os.listdir(directory)):
            found = SNAPSHOT_NAME.match(name)
            if not found:
                fail(f"{directory}/{name} is not named SSNN_STEP.txt")
            index, number, step = int(found.group(1)), int(found.group(2)), found.group(3)
            if index >= len(stage_order):
                fail(f"{name} has stage index {index}, beyond the {len(stage_order)} stages")
            by_stage[index].append((number, step, os.path.join(directory, name)))
    if not by_stage:
        fail(f"no snapshots in {' '.join(directories)}")

    # Check the numbering within each stage
    snapshots = []
    for index in sorted(by_stage):
        stage = stage_order[index]
        numbers = [number for number, _, _ in by_stage[index]]
        duplicates = sorted(number for number, count in Counter(numbers).items() if count > 1)
        if duplicates:
            fail(f"stage {stage} has more than one snapshot numbered {duplicates}")
        if numbers != list(range(1, len(numbers) + 1)):
            fail(f"stage {stage} has steps {numbers}, not 1 to {len(numbers)}")
        for number, step, path in by_stage[index]:
            snapshots.append((stage, step, path))

    # A snapshot older than the one before it is left from an earlier run
    for (_, _, earlier), (_, _, later) in zip(snapshots, snapshots[1:]):
        if os.path.getmtime(later) < os.path.getmtime(earlier):
            fail(f"{later} is older than {earlier}, so it is left from an earlier run")
    return snapshots


def read_snapshot(path):
    cells = {}
    end = None
    with open(path) as snapshot:
        for number, line in enumerate(snapshot, 1):
            if end is not None:
                fail(f"{path}:{number} follows the end line")
            found = re.fullmatch(r"# end (\d+) cells\n", line)
            if found:
                end = int(found.group(1))
                continue
            fields = line.split()
            if len(fields) != 2 or not line.endswith("\n"):
                fail(f"{path}:{number} does not read as INSTANCE MASTER: {line.rstrip()!r}")
            name, master = fields
            if name in cells:
                fail(f"{path}:{number} lists {name} twice")
            cells[name] = master
    if end is None:
        fail(f"{path} has no end line, so it was cut short")
    if end != len(cells):
        fail(f"{path} lists {len(cells)} cells where its end line gives {end}")
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def read_def(path):
    components = {}
    section = False
    record = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            record += line
            if not line.rstrip().endswith(";"):
                continue
            fields = record.split()
            record = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: component does not read: {' '.join(fields)}")
            components[fields[1]] = fields[2]
    if not components:
        fail(f"no components in {path}")
    return components


def read_lef_areas(path):
    areas = {}
    master = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:3] == ["CLASS", "CORE", "SPACER"] and master:
                SPACERS.add(master)
            elif fields[:1] == ["SIZE"] and master:
                areas[master] = float(fields[1]) * float(fields[3])
                master = None
    if not areas:
        fail(f"no cell sizes in {path}")
    return areas


def main():
    parser = argparse.ArgumentParser(description="Routed cells by the layout step that made them")
    parser.add_argument("cells", nargs="+", help="folders of the cell snapshots, the flow's first")
    parser.add_argument("final_def", help="final DEF of the layout")
    parser.add_argument("output", help="table to write")
    parser.add_argument("--note", default="", help="line on the origin of the inputs")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_path = os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

    # Read the inputs
    stage_order = read_stage_order()
    snapshots = list_snapshots(arguments.cells, stage_order)
    print(f"cell_origins: {len(snapshots)} snapshots in {' '.join(arguments.cells)}")
    print(f"cell_origins: reading {lef_path}")
    areas = read_lef_areas(lef_path)
    print(f"cell_origins: reading {arguments.final_def}")
    components = read_def(arguments.final_def)
    digest = hashlib.sha256(open(arguments.final_def, "rb").read()).hexdigest()
    fill_count = sum(1 for master in components.values() if is_fill(master))
    macro_count = sum(1 for master in components.values() if is_macro(master))

    # Follow each instance through the steps
    steps = []
    start = {}
    changed_at = {}
    previous = {}
    masters = set()
    reused = 0
    for stage, step, path in snapshots:
        listed = {name: master for name, master in read_snapshot(path).items()
                  if not is_fill(master)}
        cells = {name: master for name, master in listed.items() if not is_macro(master)}
        masters.update(cells.values())
        added = [name for name in cells if name not in previous]
        removed = [name for name in previous if name not in cells]
        changed = [name for name in cells
                   if name in previous and cells[name] != previous[name]]
        index = len(steps)
        for name in added:
            reused += name in start
            start[name] = index
            changed_at.pop(name, None)
        for name in changed:
            changed_at[name] = index
        steps.append({"stage": stage, "step": step, "added": len(added),
                      "removed": len(removed), "changed": len(changed)})
        print(f"cell_origins: {stage} {step}: {len(cells)} cells, +{len(added)}"
              f" -{len(removed)} ~{len(changed)}")
        previous = cells
    final = previous
    if reused:
        print(f"cell_origins: {reused} names were removed and later made again,"
              " and count from their last making")

    # Hold the last snapshot to the DEF
    placed = {name: master for name, master in components.items() if not is_fill(master)}
    missing = sorted(set(placed) - set(listed))
    extra = sorted(set(listed) - set(placed))
    if missing:
        fail(f"{len(missing)} DEF components are not in the last snapshot, such as {missing[:3]}")
    if extra:
        fail(f"{len(extra)} cells of the last snapshot are not in the DEF, such as {extra[:3]}")
    differ = sorted(name for name in listed if listed[name] != placed[name])
    if differ:
        fail(f"{len(differ)} cells have another master in the DEF, such as {differ[:3]}")
    unknown = sorted(masters - set(areas))
    if unknown:
        fail(f"masters not in {lef_path}: {unknown}")

    # Count the final cells by the step that made them
    for record in steps:
        record.update(kept=0, area=0.0, changes_kept=0)
    table = defaultdict(Counter)
    for name, master in final.items():
        record = steps[start[name]]
        record["kept"] += 1
        record["area"] += areas[master]
        table[kind_of(master)][origin_of(record["stage"], record["step"])] += 1
        if name in changed_at:
            steps[changed_at[name]]["changes_kept"] += 1
    cell_count = len(final)
    total = {key: sum(record[key] for record in steps)
             for key in ("added", "kept", "area", "removed", "changed", "changes_kept")}
    if total["kept"] != cell_count or total["added"] - total["removed"] != cell_count:
        fail(f"the steps account for {total['kept']} cells, the DEF has {cell_count}")
    print(f"cell_origins: the steps account for every one of the {cell_count} cells of the DEF")

    # Write the tables
    header = (f"Cells of the routed layout by the layout step that made them, written by"
              f" flow/cell_origins.py from {', '.join(arguments.cells)}, {arguments.final_def}"
              f" (sha256 {digest}) and sg13g2_stdcell.lef. {arguments.note}")
    legend = (f"Macros ({macro_count}) and fill and decap cells ({fill_count}) are left out. Final counts"
              " the step's cells in the final layout, with their area at the final master."
              " Changed counts the cells that the step resized or swapped, and kept those"
              " still at that master at the end. Post-CTS is the clock-tree stage's timing"
              " repair.")
    lines = [f"# {text}" for text in textwrap.wrap(header, 76, break_long_words=False)]
    lines += [f"# {text}" for text in textwrap.wrap(legend, 76)]
    lines += [
        "",
        f"{'stage':<13}{'step':<19}{'added':>6}{'final':>7}{'area um2':>10}"
        f"{'removed':>9}{'changed':>9}{'kept':>6}",
    ]
    for record in steps:
        lines.append(f"{record['stage']:<13}{record['step']:<19}{record['added']:>6}"
                     f"{record['kept']:>7}{record['area']:>10.0f}{record['removed']:>9}"
                     f"{record['changed']:>9}{record['changes_kept']:>6}")
    lines.append(f"{'total':<32}{total['added']:>6}{total['kept']:>7}{total['area']:>10.0f}"
                 f"{total['removed']:>9}{total['changed']:>9}{total['changes_kept']:>6}")
    sums = Counter()
    for row in table.values():
        sums.update(row)
    shown = ORIGINS + [origin for origin in LATER_ORIGINS if sums[origin]]
    lines += ["", f"{'kind':<14}" + "".join(f"{origin:>11}" for origin in shown)
              + f"{'total':>8}"]
    for kind, _ in KINDS:
        row = table[kind]
        lines.append(f"{kind:<14}" + "".join(f"{row[origin]:>11}" for origin in shown)
                     + f"{sum(row.values()):>8}")
    lines.append(f"{'total':<14}" + "".join(f"{sums[origin]:>11}" for origin in shown)
                 + f"{sum(sums.values()):>8}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"cell_origins: wrote {arguments.output}")


if __name__ == "__main__":
    main()
