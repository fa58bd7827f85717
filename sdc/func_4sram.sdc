# Functional mode of the four-SRAM derivative

source sdc/func.sdc
source sdc/snapshot_read.tcl
