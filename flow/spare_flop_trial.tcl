# Edits that wire one spare flop into the core logic

source [file join [file dirname [info script]] common.tcl]
set start_def [flow_path METAL_START_DEF $results_dir/start.def]
set edit_file [flow_path METAL_EDITS $results_dir/edits.txt]
set flop_name [expr {[info exists ::env(SPARE_FLOP)] ? $::env(SPARE_FLOP) : "spare_i00_flop0"}]
set sink_limit 6
set chain_file [flow_path SCAN_CHAINS $project_dir/build/flow/scan_chains.txt]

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

# Collect the core tree's flops of the shortest chains
# The spare joins one of them, so that the chains stay within one flop of
# each other in length, and between two flops of its own tree, so that the
# chain needs no lockup latch.
set source [open $chain_file]
set chain_members [dict create]
set chain_lengths [dict create]
set chain ""
foreach line [split [read $source] "\n"] {
  if {[regexp {^chain (\d+) .*, (\d+) flops$} $line whole chain length]} {
    dict set chain_lengths $chain $length
  } elseif {$chain ne "" && [llength $line] == 2 && [string match "*u_occ_core*" [lindex $line 1]]} {
    dict lappend chain_members $chain [lindex [split [string trim $line]] 0]
  }
}
close $source
if {[dict size $chain_lengths] == 0} {
  error "spare flop trial: no chains in $chain_file"
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
set allowed [dict create]
dict for {chain length} $chain_lengths {
  if {$length == $shortest} {
    foreach name [dict get $chain_members $chain] {
      dict set allowed $name $chain
    }
  }
}
puts "spare flop trial: [dict size $allowed] flops in the chains of $shortest flops"

# Sinks of a net, without its driver
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Driver of a net, or ""
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the nearest small clk_core leaf and scan enable net
# Each must have room under the fanout limit for the spare, and is taken
# by the place of its driver.
set leaf ""
set enable ""
foreach net [$block getNets] {
  set driver [driver_of $net]
  set sinks [sinks_of $net]
  if {$driver eq "" || [llength $sinks] > $sink_limit} {
    continue
  }
  if {[string match clknet_leaf_*clk_core* [$net getName]]} {
    set cost [distance $driver]
    if {$leaf eq "" || $cost < [lindex $leaf 0]} {
      set leaf [list $cost $net [llength $sinks]]
    }
  }
  set scan_enables [lsearch -all [lmap iterm $sinks {[$iterm getMTerm] getName}] SCE]
  if {[llength $sinks] > 0 && [llength $scan_enables] == [llength $sinks]} {
    set cost [distance $driver]
    if {$enable eq "" || $cost < [lindex $enable 0]} {
      set enable [list $cost $net [llength $sinks]]
    }
  }
}
if {$leaf eq "" || $enable eq ""} {
  error "spare flop trial: no clk_core leaf or scan enable net of at most $sink_limit sinks"
}

# Find the nearest link of a shortest chain between two flops of the core tree
set link ""
dict for {name chain} $allowed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare flop trial: chain flop $name is not in the layout"
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [sinks_of [$output getNet]] {
    if {[[$load getMTerm] getName] ne "SCD" || ![dict exists $allowed [[$load getInst] getName]]} {
      continue
    }
    set cost [expr {[distance $inst] + [distance [$load getInst]]}]
    if {$link eq "" || $cost < [lindex $link 0]} {
      set link [list $cost $inst [$load getInst] $chain]
    }
  }
}
if {$link eq ""} {
  error "spare flop trial: no link between two flops of a shortest chain"
}
lassign $leaf leaf_cost leaf leaf_sinks
lassign $enable enable_cost enable enable_sinks
lassign $link link_cost first next chain
puts [format "spare flop trial: leaf %s (%d sinks, driver %.1f um away), scan enable %s (%d sinks, %.1f um)" \
  [$leaf getName] $leaf_sinks [expr {$leaf_cost / 1000.0}] [$enable getName] $enable_sinks [expr {$enable_cost / 1000.0}]]
puts [format "spare flop trial: chain %s, after %s before %s, %.1f um in all" \
  $chain [$first getName] [$next getName] [expr {$link_cost / 1000.0}]]

# Write the edits
set listing [open $edit_file w]
puts $listing "connect $flop_name CLK [$leaf getName]"
puts $listing "connect $flop_name SCE [$enable getName]"
puts $listing "connect $flop_name SCD [[[$first findITerm Q] getNet] getName]"
puts $listing "connect $flop_name Q ${flop_name}_scan"
puts $listing "connect [$next getName] SCD ${flop_name}_scan"
close $listing
puts "spare flop trial: wrote $edit_file"
