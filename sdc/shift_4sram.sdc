# Scan shift mode of the four-SRAM derivative

source sdc/shift.sdc
source sdc/snapshot_read.tcl
