#!/usr/bin/env python3
# Clock tree trace tables
"""Compare the clk_core trees of several layouts, tap by tap.

Usage: tree_trace.py OUTPUT NAME=TRACE_DIR ...

Each TRACE_DIR holds the cells.csv, sinks.csv and objects.csv that
flow/tree_trace.tcl writes from one final DEF.
"""

import collections
import csv
import statistics
import sys


def read_layout(folder):
    cells = list(csv.DictReader(open(f"{folder}/cells.csv")))
    sinks = list(csv.DictReader(open(f"{folder}/sinks.csv")))
    if not cells or not sinks:
        raise SystemExit(f"tree_trace: {folder} has no clock cells or sinks")
    return cells, sinks


def kind(cell):
    name = cell["cell"]
    if "lgcp" in cell["master"]:
        return "gate"
    if name.startswith("clkbuf_leaf"):
        return "leaf"
    if name.startswith("clkbuf_"):
        return "upper"
    if name.startswith("clk_gate_leaf"):
        return "gate_leaf"
    return "other"


def neighbours(points, radius):
    """Count for each point the others within a Manhattan radius."""
    buckets = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // radius), int(y // radius))].append(index)
    counts = []
    for index, (x, y) in enumerate(points):
        count = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets[(int(x // radius) + dx, int(y // radius) + dy)]:
                    if other != index and abs(points[other][0] - x) + abs(points[other][1] - y) <= radius:
                        count += 1
        counts.append(count)
    return counts


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    output = sys.argv[1]
    layouts = [argument.split("=", 1) for argument in sys.argv[2:]]
    lines = ["# clk_core trees by tap, written by make tree-trace (flow/tree_trace.tcl, flow/tree_trace.py)", ""]

    # Sum the tree cells below the taps
    lines.append("tree cells below the four taps")
    lines.append(f"{'layout':<10} {'leaves':>6} {'upper':>6} {'gate leaves':>11} {'other':>6} {'sum':>5}"
                 f" {'sinks per leaf':>14} {'leaf hpwl um':>12}")
    data = {}
    for name, folder in layouts:
        print(f"tree_trace: reading {folder}")
        cells, sinks = read_layout(folder)
        data[name] = (cells, sinks)
        counts = collections.Counter(kind(cell) for cell in cells)
        leaves = [cell for cell in cells if kind(cell) == "leaf"]
        lines.append(f"{name:<10} {counts['leaf']:>6} {counts['upper']:>6} {counts['gate_leaf']:>11}"
                     f" {counts['other']:>6} {counts['leaf'] + counts['upper'] + counts['gate_leaf'] + counts['other']:>5}"
                     f" {statistics.mean(int(cell['loads']) for cell in leaves):>14.2f}"
                     f" {statistics.mean(float(cell['hpwl']) for cell in leaves):>12.1f}")

    # Describe each tap's tree
    lines.append("")
    lines.append("leaves of the tree builder by tap: count, mean sinks, mean half perimeter, drive of the leaf cells")
    lines.append(f"{'layout':<10} {'tap':<12} {'registers':>9} {'gates':>5} {'leaves':>6} {'sinks':>5} {'hpwl':>5}"
                 f"  {'buf_2':>5} {'buf_4':>5} {'buf_8':>5} {'buf_16':>6}  {'sinks per leaf (count)'}")
    for name, (cells, sinks) in data.items():
        for tap in sorted({sink["tap"] for sink in sinks}):
            leaves = [cell for cell in cells if cell["tap"] == tap and kind(cell) == "leaf"]
            registers = [sink for sink in sinks if sink["tap"] == tap and sink["kind"] not in ("gate", "macro")]
            gates = [sink for sink in sinks if sink["tap"] == tap and sink["kind"] == "gate"]
            drives = collections.Counter(cell["master"].replace("sg13g2_", "") for cell in leaves)
            histogram = collections.Counter(int(cell["loads"]) for cell in leaves)
            lines.append(f"{name:<10} {tap.replace('clk_core_tap_', ''):<12} {len(registers):>9} {len(gates):>5}"
                         f" {len(leaves):>6} {statistics.mean(int(cell['loads']) for cell in leaves):>5.2f}"
                         f" {statistics.mean(float(cell['hpwl']) for cell in leaves):>5.0f}"
                         f"  {drives['buf_2']:>5} {drives['buf_4']:>5} {drives['buf_8']:>5} {drives['buf_16']:>6}"
                         f"  {' '.join(f'{size}:{count}' for size, count in sorted(histogram.items()))}")

    # Compare the register density by tap
    lines.append("")
    lines.append("register density: other registers within 50 um (Manhattan) of each register")
    lines.append(f"{'layout':<10} {'tap':<12} {'mean':>6} {'under 7':>8}  {'x span um':>12} {'y span um':>12}")
    for name, (cells, sinks) in data.items():
        registers = [sink for sink in sinks if sink["kind"] not in ("gate", "macro")]
        points = [(float(sink["x"]), float(sink["y"])) for sink in registers]
        counts = neighbours(points, 50.0)
        for tap in sorted({sink["tap"] for sink in registers}):
            chosen = [index for index, sink in enumerate(registers) if sink["tap"] == tap]
            xs = [points[index][0] for index in chosen]
            ys = [points[index][1] for index in chosen]
            near = [counts[index] for index in chosen]
            lines.append(f"{name:<10} {tap.replace('clk_core_tap_', ''):<12} {statistics.mean(near):>6.1f}"
                         f" {sum(1 for count in near if count < 7) / len(near):>8.2f}"
                         f"  {min(xs):>5.0f}-{max(xs):<6.0f} {min(ys):>5.0f}-{max(ys):<6.0f}")

    # Show the read registers that a snapshot macro output drives
    lines.append("")
    lines.append("registers that a macro output drives: count, and mean distance to the nearest macro edge in um")
    for name, folder in layouts:
        cells, sinks = data[name]
        macros = [row for row in csv.DictReader(open(f"{folder}/objects.csv")) if row["kind"] == "macro"]
        read = [sink for sink in sinks if sink["macro_read"] == "1"]

        def edge_distance(sink):
            x, y = float(sink["x"]), float(sink["y"])
            return min(max(float(macro["x_min"]) - x, 0, x - float(macro["x_max"]))
                       + max(float(macro["y_min"]) - y, 0, y - float(macro["y_max"])) for macro in macros)

        distances = [edge_distance(sink) for sink in read]
        lines.append(f"{name:<10} {len(read):>5} {statistics.mean(distances) if distances else 0.0:>8.1f}")

    open(output, "w").write("\n".join(lines) + "\n")
    print(f"tree_trace: wrote {output}")


if __name__ == "__main__":
    main()
