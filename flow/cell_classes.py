#!/usr/bin/env python3
"""Cells of the synthesized netlist and of the final layout, by class."""

import re
import sys
from collections import Counter, defaultdict

# Classes of the layout, matched in this order
# The flow names the cells that it adds: the tree builder clkbuf and
# clkload, the trunk and matched delays clk_, repair rebuffer, split, remap,
# hold, fanout, load_slew and max_cap, port buffering input and output, the
# scan stitching scan_.
CLASS_ORDER = [
    "flops",
    "clock gates",
    "logic",
    "ties",
    "clock-tree buffers and delay cells",
    "setup repair buffers and remapped logic",
    "hold repair buffers",
    "slew, capacitance and fanout repair buffers",
    "port buffers",
    "scan repeaters and lockup latches",
    "antenna diodes",
]


def layout_class(name, master):
    if name.startswith("scan_"):
        return "scan repeaters and lockup latches"
    if "antenna" in master:
        return "antenna diodes"
    if "tiehi" in master or "tielo" in master:
        return "ties"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"clkbuf|clkload|clk_", name):
        return "clock-tree buffers and delay cells"
    if re.match(r"hold\d+$", name):
        return "hold repair buffers"
    if re.match(r"(fanout|load_slew|max_cap|wire)\d+$", name):
        return "slew, capacitance and fanout repair buffers"
    if re.match(r"(rebuffer|split|remap)\d+$", name):
        return "setup repair buffers and remapped logic"
    return cell_class(master)


def cell_class(master):
    if re.search(r"_s?dfr|_sdfbb|_dll|_dlh", master):
        return "flops"
    if re.search(r"lgcp", master):
        return "clock gates"
    if "tiehi" in master or "tielo" in master:
        return "ties"
    return "logic"


def read_netlist(path):
    cells = Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and not found.group(1).startswith("RM_"):
                cells[cell_class(found.group(1))] += 1
    return cells


def read_def(path):
    instances = {}
    tie_loads = defaultdict(int)
    section = None
    record = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            record += line
            if not line.rstrip().endswith(";"):
                continue
            fields = record.split()
            record = ""
            if section == "components" and fields[0] == "-":
                instances[fields[1]] = fields[2]
            elif section == "nets" and fields[0] == "-":
                connections = " ".join(fields).split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                drivers = [inst for inst, _ in pins
                           if "tie" in instances.get(inst, "")]
                for driver in drivers:
                    tie_loads[driver] += len(pins) - 1
    return instances, tie_loads


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_classes.py SYNTH_NETLIST FINAL_DEF OUTPUT")
    synth_path, def_path, output_path = sys.argv[1:]

    # Count both sides
    print(f"cell_classes: reading {synth_path}")
    synthesized = read_netlist(synth_path)
    print(f"cell_classes: reading {def_path}")
    instances, tie_loads = read_def(def_path)
    if not synthesized or not instances:
        sys.exit("cell_classes: FAIL, no cells read")
    routed = Counter()
    fill = 0
    macros = 0
    for name, master in instances.items():
        if "_fill_" in master or "_decap_" in master:
            fill += 1
        elif master.startswith("RM_"):
            macros += 1
        else:
            routed[layout_class(name, master)] += 1
    unknown = set(routed) - set(CLASS_ORDER)
    if unknown:
        sys.exit(f"cell_classes: FAIL, unlisted classes {sorted(unknown)}")

    # Tie cells by load
    ties = [name for name, master in instances.items() if "tiehi" in master or "tielo" in master]
    single = sum(1 for name in ties if tie_loads[name] <= 1)
    macro_ties = [name for name in ties if ".u_macro_" in name]
    loads = sum(tie_loads[name] for name in ties)
    needed = 0
    for polarity in ("tiehi", "tielo"):
        pins = sum(tie_loads[name] for name in ties if polarity in instances[name])
        needed += -(-pins // 8)

    # Write the table
    width = max(len(name) for name in CLASS_ORDER)
    lines = [
        "# Cells by class, written by flow/cell_classes.py from the synthesized",
        f"# netlist ({synth_path}) and the final layout ({def_path}).",
        "# Macros and fill cells are not counted.",
        "",
        f"{'class':<{width}}  {'synthesized':>11}  {'routed':>7}  {'added':>7}",
    ]
    for name in CLASS_ORDER:
        lines.append(f"{name:<{width}}  {synthesized[name]:>11}  {routed[name]:>7}"
                     f"  {routed[name] - synthesized[name]:>+7}")
    total_synth = sum(synthesized.values())
    total_routed = sum(routed.values())
    lines.append(f"{'total':<{width}}  {total_synth:>11}  {total_routed:>7}"
                 f"  {total_routed - total_synth:>+7}")
    lines += [
        "",
        f"macros {macros}, fill cells {fill}",
        f"tie cells {len(ties)} driving {loads} pins; {single} drive one pin,"
        f" {len(macro_ties)} sit at SRAM pins; at the kit's fanout of 8, {needed} would serve",
    ]
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"cell_classes: wrote {output_path}")


if __name__ == "__main__":
    main()
