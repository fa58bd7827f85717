#!/usr/bin/env python3
"""Design file of a grade: a design file with clk_core at the grade's period."""

import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: grade_design.py DESIGN_JSON PERIOD_TCL OUTPUT")
design_path, period_path, output_path = sys.argv[1:]

# Read the period from the grade's constraints
with open(period_path) as source:
    found = re.search(r"^set core_period (\S+)$", source.read(), re.MULTILINE)
if not found:
    sys.exit(f"grade_design: no core_period in {period_path}")
period = float(found.group(1))

# Give clk_core that period
with open(design_path) as source:
    design = json.load(source)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"grade_design: expected one clk_core in {design_path}")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(output_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"grade_design: wrote {output_path} with clk_core at {period} ns")
