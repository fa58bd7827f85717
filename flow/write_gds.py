# GDS merge of the routed layout

import os
import re
import sys

import klayout.db as db

project = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
cells = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
kit_macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
              "RM_IHPSG13_1P_512x32_c2_bm_bist"]


def fail(message):
    print("GDS FAIL: %s" % message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: write_gds.py DEF GDS")
def_file, gds_file = sys.argv[1:]

# Take the views of the macros that the layout places
if not os.path.isfile(def_file):
    fail("missing %s" % def_file)
with open(def_file) as source:
    placed = set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+) ", source.read(), re.M))
unknown = sorted(placed - set(kit_macros))
if unknown:
    fail("no views listed for %s" % " ".join(unknown))
macros = [name for name in kit_macros if name in placed]

# List the views
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram, "lef", name + ".lef") for name in macros]
layouts = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(sram, "gds", name + ".gds") for name in macros]
layer_map = os.path.join(platform, "sg13g2.map")
for path in [def_file, layer_map] + lef_files + layouts:
    if not os.path.isfile(path):
        fail("missing %s" % path)

# Read the DEF with the cell and macro layouts
# The layer map puts pin shapes on datatype 2 and their labels on 25,
# which the kit's decks read as pins and names.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layouts
config.produce_lef_pins = True
options.lefdef_config = config
layout = db.Layout()
print("reading %s" % def_file)
layout.read(def_file, options)

# Check that every cell has a layout
top = layout.top_cell()
if top is None or top.name != "cuyahoga_ifc":
    fail("the top cell is %s, not cuyahoga_ifc" % (top.name if top else "missing"))
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.is_ghost_cell():
        empty.append(child.name)
    elif child.is_ghost_cell():
        empty.append(child.name)
if empty:
    fail("%d cells without a layout: %s" % (len(empty), " ".join(sorted(empty)[:10])))

# Count the pins and write the merged file
labels = 0
for layer in layout.layer_indexes():
    if layout.get_info(layer).datatype == 25:
        labels += top.shapes(layer).size()
print("%d cells, %d pin labels" % (layout.cells(), labels))
if labels == 0:
    fail("no pin labels in the top cell")
layout.write(gds_file)
print("wrote %s" % gds_file)
