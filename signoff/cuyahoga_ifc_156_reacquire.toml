# cuyahoga_ifc release 1.3.1 sign-off configuration, the reacquire mend of release 1.3
include = ["signoff/cuyahoga_ifc_156.limits.toml", "signoff/cuyahoga_ifc_156.power.toml"]
name = "cuyahoga_ifc_156-reacquire"
design = "$sources/design.json"

[vars]
sources = "build/grade_156_reacquire/src"
synth = "build/grade_156_reacquire/synth"
layout = "build/grade_156_reacquire/flow"

[files]
synth = "$synth/cuyahoga_ifc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/func_156.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift_156.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture_156.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan data for half a cycle where a chain passes from one clock tree to another"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_write_counter.count_gray"]
stages = 4
reason = "Gray count of slots written, converter to core; four stages so that the converter reset reaches the reader first"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.settings_request", "u_settings_sync.settings_ack", "u_settings_sync.status_request", "u_settings_sync.status_ack"]
reason = "request and acknowledge toggles of the settings and status transfers between ring and core"

[[crossing]]
scheme = "synchroniser"
from = ["adc_running", "u_settings_sync.core_running", "u_settings_sync.ring_running"]
reason = "a domain's out-of-reset flag, seen by another domain and used there as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.g_settings_bank[*].bits"]
reason = "held settings bank, loaded into the core only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.g_status_bank[*].bits"]
reason = "held status bank, copied on the ring side only after the synchronized status toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins drive the flops directly, and the tester changes them only while the clocks are stopped"

[[crossing]]
scheme = "static"
from = ["test_capture_adc"]
reason = "set before a capture sequence and held through it; it only chooses which clock controller passes its pulses"

# Utilization of the final layout, the floorplan's target of 53% within a point
[[goal]]
figure = "utilisation_pct"
min = 52.0
max = 54.0

# Release 1.3.1 mends the reacquire command of the released release 1.3
# layout in metal only
[frozen]
start = "build/grade_156/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change moves the pins that read the core's reacquire toggle to its next state and reroutes the touched nets on Metal1 to Metal4; no cell or fill cell is added, moved or removed, and the layers from TopVia1 up keep every shape"

# Targets of a change in metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
