#!/usr/bin/env python3
"""Design file of a release mended on its layout: copy the RTL and bench of
the release that it mends, and point a copy of that release's design file
at them."""
import json
import os
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: fix_design.py BASE_DESIGN_JSON SOURCE_DIR OUTPUT")
base_path, source_dir, output_path = sys.argv[1:]

with open(base_path) as source:
    design = json.load(source)

# Find the folder that holds the base release's rtl/ and tb/
paths = design["files"] + design["bench"]["files"]
roots = set()
for path in paths:
    for part in ("/rtl/", "/tb/"):
        if part in path:
            roots.add(path.split(part, 1)[0])
if len(roots) != 1:
    sys.exit(f"fix_design: expected one source folder in {base_path}, found {sorted(roots)}")
base_root = roots.pop()
print(f"fix_design: sources of {base_path} are under {base_root}")

# Copy the sources
for folder in ("rtl", "tb"):
    target = os.path.join(source_dir, folder)
    if os.path.exists(target):
        sys.exit(f"fix_design: {target} exists already")
    shutil.copytree(os.path.join(base_root, folder), target)


def moved(path):
    if path.startswith(base_root + "/"):
        return source_dir + path[len(base_root):]
    return path


# Point the design at the copies
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(output_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"fix_design: wrote {output_path} with sources under {source_dir}")
