#!/usr/bin/env python3
"""Design file of the ECO: the frozen design with the patched copies of its sources."""

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_DIR OUTPUT")
design_path, source_dir, output_path = sys.argv[1:]

# Point the RTL and bench at the patched copies
with open(design_path) as source:
    design = json.load(source)


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{source_dir}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

with open(output_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"eco_design: wrote {output_path} with sources under {source_dir}")
