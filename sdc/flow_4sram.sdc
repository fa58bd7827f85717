# Constraints for synthesis and layout repair of the four-SRAM derivative

source sdc/flow.sdc
source sdc/snapshot_read.tcl
