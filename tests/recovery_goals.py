#!/usr/bin/env python3
# Release 2.1 tree and arrival goals
"""Check release 2.1's own goals on the clock tree and the clock arrivals.

Usage: recovery_goals.py TREE_REPORT BASE_CSV RECOVERY_CSV

TREE_REPORT is the clock report of release 2.1 (flow/clock_report.tcl).
BASE_CSV and RECOVERY_CSV are the functional-mode clock insertion tables
that tests/clock_insertion.tcl writes for release 2.0 and release 2.1.
"""

import csv
import re
import statistics
import sys

TREE_CELLS_MAX = 944
ARRIVAL_TOLERANCE_NS = 0.050
CLOCKS = ("clk_core", "clk_adc")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"RECOVERY GOALS FAIL: {message}")
    sys.exit(1)


def tree_cells(path):
    """Read the cells column of the clk_core row of the floor table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for index, line in enumerate(lines):
        if line.startswith("tree cells against the floor"):
            header = lines[index + 1].split()
            if header != ["clock", "direct", "gates", "floor", "cells"]:
                fail(f"{path}: unexpected header '{lines[index + 1]}'")
            for row in lines[index + 2:]:
                fields = row.split()
                if not fields:
                    break
                if fields[0] == "clk_core":
                    if len(fields) != 5 or not all(re.fullmatch(r"\d+", field) for field in fields[1:]):
                        fail(f"{path}: cannot read '{row}'")
                    return int(fields[3]), int(fields[4])
    fail(f"{path} has no clk_core row in its table of tree cells")


def mean_arrivals(path):
    """Take the mean late arrival of each clock and corner in func."""
    arrivals = {}
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        try:
            if row["mode"] != "func":
                continue
            arrivals.setdefault((row["clock"], row["corner"]), []).append(float(row["late_ns"]))
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: cannot read row {row}")
    means = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            if not arrivals.get((clock, corner)):
                fail(f"{path} has no func arrivals of {clock} at the {corner} corner")
            means[(clock, corner)] = statistics.mean(arrivals[(clock, corner)])
    return means


def main():
    if len(sys.argv) != 4:
        fail("usage: recovery_goals.py TREE_REPORT BASE_CSV RECOVERY_CSV")
    tree_report, base_csv, recovery_csv = sys.argv[1:]
    failures = 0

    # Count the clk_core tree cells
    floor, cells = tree_cells(tree_report)
    verdict = "pass" if cells <= TREE_CELLS_MAX else "FAIL"
    failures += verdict == "FAIL"
    print(f"clk_core tree cells {cells} (floor {floor}), at most {TREE_CELLS_MAX}: {verdict}")

    # Compare the mean arrivals with release 2.0's
    base = mean_arrivals(base_csv)
    recovery = mean_arrivals(recovery_csv)
    for clock in CLOCKS:
        for corner in CORNERS:
            difference = recovery[(clock, corner)] - base[(clock, corner)]
            verdict = "pass" if abs(difference) <= ARRIVAL_TOLERANCE_NS else "FAIL"
            failures += verdict == "FAIL"
            print(f"{clock} {corner} mean arrival {recovery[(clock, corner)]:.3f} ns,"
                  f" release 2.0 {base[(clock, corner)]:.3f} ns, {difference * 1000:+.0f} ps"
                  f" (within {ARRIVAL_TOLERANCE_NS * 1000:.0f}): {verdict}")

    if failures:
        fail(f"{failures} goals missed")
    print("RECOVERY GOALS PASS")


if __name__ == "__main__":
    main()
