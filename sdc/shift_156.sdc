# Scan shift mode of the 156.25 MHz grade

source sdc/period_156.tcl
source sdc/shift.sdc
