# Edits of the first-snapshot fix on spare gates

source [file join [file dirname [info script]] common.tcl]
set start_def [flow_path METAL_START_DEF $results_dir/start.def]
set edit_file [flow_path METAL_EDITS $results_dir/edits.txt]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

# Find a register of the supervisor by its name in the RTL
proc register {name} {
  set found [find_insts "u_supervisor.$name\$_*"]
  if {[llength $found] != 1} {
    error "first snapshot edits: [llength $found] registers named u_supervisor.$name"
  }
  return [lindex $found 0]
}
set capture [register capture_start]
set phase_low [register {phase\\\[0\\\]}]
set phase_high [register {phase\\\[1\\\]}]
set request_net [[$capture findITerm Q] getNet]
set next_net [[$capture findITerm D] getNet]
set phase_low_net [[$phase_low findITerm Q] getNet]
set phase_high_net [[$phase_high findITerm Q] getNet]

# Collect the logic that reads the capture request
# These pins move to the new capture start. The scan input of the next
# flop in the chain stays on the register.
set readers {}
foreach iterm [$request_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  lappend readers $iterm
}
if {[llength $readers] == 0} {
  error "first snapshot edits: nothing reads [$request_net getName]"
}

# Take the island nearest the middle of the pins
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [list [centre $capture] [centre $phase_low] [centre $phase_high]]
foreach iterm $readers {
  lappend points [centre [$iterm getInst]]
}
set sum_x 0
set sum_y 0
foreach point $points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set middle_x [expr {$sum_x / [llength $points]}]
set middle_y [expr {$sum_y / [llength $points]}]
set best ""
foreach inst [find_insts spare_i*_nor20] {
  lassign [centre $inst] x y
  set cost [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    regexp {^(spare_i[0-9]+)_} [$inst getName] whole island
    set best [list $cost $island]
  }
}
lassign $best cost island
puts [format "first snapshot edits: island %s, %.1f um from the middle of the pins" $island [expr {$cost / 1000.0}]]

# Check that the spares are unused
foreach kind {inv0 nor20 aoi210} {
  set inst [$block findInst ${island}_$kind]
  if {$inst eq "NULL"} {
    error "first snapshot edits: no spare ${island}_$kind"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
      error "first snapshot edits: ${island}_$kind is in use"
    }
  }
}

# Write the edits
# capture_begin = (capture_start | next) & !(phase == SNAPSHOT), where the
# snapshot phase is phase[0] & !phase[1]: an inverter, a NOR2 and an
# AOI21 with the NOR2 on its single input.
set listing [open $edit_file w]
puts $listing "connect ${island}_inv0 A [$phase_high_net getName]"
puts $listing "connect ${island}_inv0 Y ${island}_inv0_out"
puts $listing "connect ${island}_nor20 A [$request_net getName]"
puts $listing "connect ${island}_nor20 B [$next_net getName]"
puts $listing "connect ${island}_nor20 Y ${island}_nor20_out"
puts $listing "connect ${island}_aoi210 A1 [$phase_low_net getName]"
puts $listing "connect ${island}_aoi210 A2 ${island}_inv0_out"
puts $listing "connect ${island}_aoi210 B1 ${island}_nor20_out"
puts $listing "connect ${island}_aoi210 Y ${island}_capture_begin"
foreach iterm $readers {
  puts $listing "connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] ${island}_capture_begin"
}
close $listing
puts "first snapshot edits: [llength $readers] readers move to ${island}_capture_begin, wrote $edit_file"
