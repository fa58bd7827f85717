# Edits that wire one spare flop into the core logic

source [file join [file dirname [info script]] common.tcl]
set start_def [flow_path METAL_START_DEF $results_dir/start.def]
set edit_file [flow_path METAL_EDITS $results_dir/edits.txt]
set flop_name [expr {[info exists ::env(SPARE_FLOP)] ? $::env(SPARE_FLOP) : "spare_i00_flop0"}]
set sink_limit 6

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]
set flop [$block findInst $flop_name]
set flop_box [$flop getBBox]
set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]

proc distance {inst} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $::flop_x) + abs(([$box yMin] + [$box yMax]) / 2 - $::flop_y)}]
}

# Find the nearest chain flop on a small clk_core leaf
# The spare joins a leaf of the core tree that has room under the fanout
# limit, after a flop F of that leaf whose output feeds the scan input of
# the next flop G in its chain.
set best ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*clk_core* [$net getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "driver" : $iterm}
  }] driver]
  if {[llength $sinks] > $sink_limit} {
    continue
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "SCD"} {
        continue
      }
      set next [$load getInst]
      set cost [expr {[distance $inst] + [distance $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $inst $next [llength $sinks]]
      }
    }
  }
}
if {$best eq ""} {
  error "spare flop trial: no chain flop on a clk_core leaf of at most $sink_limit sinks"
}
lassign $best cost leaf first next sink_count
set enable [[$next findITerm SCE] getNet]
puts [format "spare flop trial: leaf %s (%d sinks), after %s before %s, %.1f um, scan enable %s (%d pins)" \
  [$leaf getName] $sink_count [$first getName] [$next getName] [expr {$cost / 1000.0}] \
  [$enable getName] [llength [$enable getITerms]]]

# Write the edits
set listing [open $edit_file w]
puts $listing "connect $flop_name CLK [$leaf getName]"
puts $listing "connect $flop_name SCE [$enable getName]"
puts $listing "connect $flop_name SCD [[[$first findITerm Q] getNet] getName]"
puts $listing "connect $flop_name Q ${flop_name}_scan"
puts $listing "connect [$next getName] SCD ${flop_name}_scan"
close $listing
puts "spare flop trial: wrote $edit_file"
