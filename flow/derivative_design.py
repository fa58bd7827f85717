#!/usr/bin/env python3
"""Design file of the four-SRAM derivative: the block's design file with the
derivative's patched sources and its macros."""

import json
import sys

MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

if len(sys.argv) != 4:
    sys.exit("usage: derivative_design.py DESIGN_JSON SOURCE_DIR OUTPUT")
design_path, source_dir, output_path = sys.argv[1:]

with open(design_path) as source:
    design = json.load(source)


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{source_dir}/{path}"
    return path


# Point the RTL and bench at the patched copies
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

# Replace the 256-word snapshot macro with the 512-word one
if design["macros"] != ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]:
    sys.exit(f"derivative_design: unexpected macros in {design_path}: {design['macros']}")
design["macros"] = MACROS

# Name the derivative's own functional constraints
design["flow"]["sdc"] = ["sdc/func_4sram.sdc"]

with open(output_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"derivative_design: wrote {output_path} with sources under {source_dir}")
