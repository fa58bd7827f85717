# At-speed capture mode of the four-SRAM derivative

source sdc/capture.sdc
source sdc/snapshot_read.tcl
