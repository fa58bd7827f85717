# Clock tree trace

source [file join [file dirname [info script]] settings.tcl]

# Read a final DEF with every macro view that a release uses
set sram_lefs [glob $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(TRACE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file normalize $::env(TRACE_OUTPUT)]
file mkdir $output_dir

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell a sink of a clock net by its cell
proc sink_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *lgcp* $name]} {
    return gate
  }
  if {[string match *dll* $name] || [string match *dlh* $name]} {
    return lockup
  }
  if {[$master isSequential]} {
    return register
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return cell
  }
  return logic
}

# Tell a register that a macro output drives
proc macro_read {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Write each clock cell below the taps, and each sink of those cells
set cells_file [open $output_dir/cells.csv w]
puts $cells_file "cell,master,tap,level,x,y,loads,cells,registers,gates,macros,lockups,logic,hpwl"
set sinks_file [open $output_dir/sinks.csv w]
puts $sinks_file "inst,master,kind,tap,driver,driver_master,gate,x,y,macro_read"

proc walk {inst tap level gate} {
  if {$level > 30} {
    error "tree trace: more than 30 levels below $tap at [$inst getName]"
  }
  set output [output_iterm $inst]
  set net [$output getNet]
  lassign [iterm_xy $output] x0 y0
  lassign [list $x0 $y0 $x0 $y0] x_min y_min x_max y_max
  array set count {cell 0 register 0 gate 0 macro 0 lockup 0 logic 0}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    lassign [iterm_xy $iterm] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
    set kind [sink_kind $load]
    incr count($kind)
    if {$kind in {cell gate}} {
      lappend below $load $kind
    }
    if {$kind ne "cell"} {
      lassign [iterm_xy $iterm] x y
      puts $::sinks_file [join [list [$load getName] [[$load getMaster] getName] $kind $tap [$inst getName] \
        [[$inst getMaster] getName] $gate [um $x] [um $y] [macro_read $load]] ,]
    }
  }
  set loads [expr {$count(cell) + $count(register) + $count(gate) + $count(macro) + $count(lockup) + $count(logic)}]
  puts $::cells_file [join [list [$inst getName] [[$inst getMaster] getName] $tap $level [um $x0] [um $y0] \
    $loads $count(cell) $count(register) $count(gate) $count(macro) $count(lockup) $count(logic) \
    [um [expr {$x_max - $x_min + $y_max - $y_min}]]] ,]
  foreach {load kind} $below {
    if {$kind eq "gate"} {
      walk $load $tap [expr {$level + 1}] [$load getName]
    } else {
      walk $load $tap [expr {$level + 1}] $gate
    }
  }
}

set taps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_core_tap_* $name] && ![string match *_delay_* $name]} {
    walk $inst [regsub {[0-9]+$} $name ""] 0 ""
    incr taps
  }
}
close $cells_file
close $sinks_file
if {$taps != 4} {
  error "tree trace: found $taps clk_core taps, expected 4"
}

# Write the macros, the spare cells and the core
set file [open $output_dir/objects.csv w]
puts $file "kind,name,x_min,y_min,x_max,y_max"
set core [$block getCoreArea]
puts $file [join [list core core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] ,]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    continue
  }
  puts $file [join [list $kind [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
}
close $file
puts "tree trace: wrote $output_dir/cells.csv, sinks.csv and objects.csv from $taps taps"
