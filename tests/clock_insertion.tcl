# Clock insertion delay and skew

source [file join [file dirname [info script]] .. flow settings.tcl]

# Stop with a failure line
proc fail {message} {
  puts "CLOCK INSERTION FAIL: $message"
  exit 1
}

# Take a file from the environment
proc input_file {name {required 1}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$required} {
      fail "$name is not set"
    }
    return ""
  }
  set path [file normalize $::env($name)]
  if {![file readable $path]} {
    fail "$name names $path, which cannot be read"
  }
  return $path
}

set def_file [input_file CLOCK_DEF]
set sdc_file [input_file CLOCK_SDC]
set spef_slow [input_file CLOCK_SPEF_SLOW 0]
set spef_fast [input_file CLOCK_SPEF_FAST 0]
if {($spef_slow eq "") != ($spef_fast eq "")} {
  fail "give CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST together"
}
if {![info exists ::env(CLOCK_CSV)] || $::env(CLOCK_CSV) eq ""} {
  fail "CLOCK_CSV is not set"
}
set csv_file [file normalize $::env(CLOCK_CSV)]
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
} else {
  set mode [file rootname [file tail $sdc_file]]
}

# Limits of the specification
# Insertion counts from the clock port, through the capture clock
# controller, to every flop and SRAM clock pin of the fast domains.
set insertion_limit 2.7
set insertion_clocks {clk_core clk_adc}
set insertion_modes {func capture}
set skew_limit 0.6

# Target of the layout flow's trees
# The trees are built to a tighter skew than the limit, at the slow corner.
# Where the settings advance the clk_core pins of the SRAMs, the registers
# keep that target and the trees that reach those pins may spread by the
# advance more.
set tree_skew_target $cts_max_skew
set tree_macro_advance $macro_clock_advance
set tree_corner slow
set required_clocks(func) {clk_core clk_adc clk_ring}
set required_clocks(capture) {clk_core clk_adc clk_scan}
set required_clocks(shift) {clk_scan}
if {![info exists required_clocks($mode)]} {
  fail "unknown mode $mode, expected one of [lsort [array names required_clocks]]"
}

# Read the layout and both corners
# The constraints source their parts by paths from the project root.
cd $project_dir
puts "reading $def_file in mode $mode"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Annotate extracted parasitics, or estimate them from the placement
if {$spef_slow ne ""} {
  puts "reading parasitics $spef_slow and $spef_fast"
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set parasitics extracted
} else {
  puts "estimating parasitics from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# Collect the flop and SRAM clock pins
# Lockup latches and clock gates are not sinks.
set sinks [all_registers -edge_triggered -clock_pins]
if {![llength $sinks]} {
  fail "no flop or SRAM clock pin in $def_file"
}
set macro_pins 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [list $bulk_macro $snapshot_macro]} {
    incr macro_pins
  }
}
puts "found [llength $sinks] clock pins, $macro_pins of them on SRAMs"

# Check that extracted parasitics cover the nets into the sinks
# A SPEF written while the clocks were ideal can lack the clock nets, and
# the arrivals then look balanced.
if {$parasitics eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      set unannotated($driver) 1
    }
  }
  set bare 0
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    if {[info exists net_checked([get_full_name $net])]} {
      continue
    }
    set net_checked([get_full_name $net]) 1
    foreach driver [concat [get_pins -of_objects $net -filter "direction==output"] \
                      [get_ports -of_objects $net -filter "direction==input"]] {
      if {[info exists unannotated([get_full_name $driver])]} {
        incr bare
        puts "no parasitics on [get_full_name $net], driven by [get_full_name $driver]"
      }
    }
  }
  if {$bare} {
    fail "$bare clock nets into the sinks have no parasitics"
  }
  puts "parasitics cover the [array size net_checked] nets into the sinks"
}

# Read the rising-edge arrival of each pin at each corner
# The arrival of the clock's rising edge at a sink is its insertion delay,
# early and late derates applied.
set csv [open $csv_file w]
puts $csv "mode,corner,clock,pin,early_ns,late_ns"
set unclocked {}
foreach corner $corners {
  puts "reading arrivals at the $corner corner"
  foreach pin $sinks {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split $report "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f } $line -> clock early late]} {
        if {$early eq "---" || $late eq "---"} {
          fail "no rising arrival of $clock at [get_full_name $pin]: $line"
        }
        set key [list $corner $clock]
        lappend arrival($key) [list $late $early [get_full_name $pin]]
        puts $csv "$mode,$corner,$clock,[get_full_name $pin],$early,$late"
        incr found
      } elseif {![regexp {^\(\S+ v\) r ---:--- f } $line]} {
        fail "unparsed arrival line for [get_full_name $pin]: $line"
      }
    }
    if {!$found && $corner eq [lindex $corners 0]} {
      lappend unclocked [get_full_name $pin]
    }
  }
}
close $csv
puts "wrote $csv_file"

# Allow only the clock controllers' own flops to go without a clock, in
# shift, where their fast clock is held still, and the unused spare flops,
# whose clock is tied on a spare tie net
puts "[llength $unclocked] clock pins get no clock in this mode"
set unused_spares 0
foreach pin $unclocked {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {[string match spare_* $pin] && $net ne "" && [string match spare_* [get_full_name $net]]} {
    incr unused_spares
    continue
  }
  if {$mode ne "shift" || ![string match *u_occ_* $pin]} {
    fail "$pin gets no clock in $mode"
  }
}
puts "$unused_spares of them are unused spare flops"

# Judge each clock at each corner
# Skew compares late arrivals at one corner, so that the derate is not
# counted as skew: the uncertainty already holds the variation.
set failures 0
set rows {}
set advance_notes {}
foreach corner $corners {
  foreach clock $required_clocks($mode) {
    if {![info exists arrival([list $corner $clock])]} {
      fail "clock $clock reaches no sink at the $corner corner"
    }
  }
}
puts ""
puts [format "%-8s %-6s %-9s %6s %9s %9s %9s %7s %7s %7s  %s" \
  mode corner clock sinks "min (ns)" "max (ns)" "skew (ns)" insert skew tree "latest sink"]
foreach key [lsort [array names arrival]] {
  lassign $key corner clock
  set sorted [lsort -real -index 0 $arrival($key)]
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest - latest_pin
  set skew [expr {$latest - $earliest}]
  set insertion_verdict -
  if {$clock in $insertion_clocks && $mode in $insertion_modes} {
    if {$latest <= $insertion_limit} {
      set insertion_verdict pass
    } else {
      set insertion_verdict FAIL
      incr failures
    }
  }
  if {$skew <= $skew_limit} {
    set skew_verdict pass
  } else {
    set skew_verdict FAIL
    incr failures
  }
  set tree_verdict -
  if {$corner eq $tree_corner} {
    set register_times {}
    foreach sink $sorted {
      lassign $sink late early pin
      if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] ni [list $bulk_macro $snapshot_macro]} {
        lappend register_times $late
      }
    }
    set register_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    set advance [expr {$clock in {clk_core clk_scan} ? $tree_macro_advance : 0.0}]
    if {$advance > 0} {
      lappend advance_notes [format "%s %s %s: registers spread %.3f ns against %.2f, all sinks %.3f ns against %.2f" \
        $mode $corner $clock $register_skew $tree_skew_target $skew [expr {$tree_skew_target + $advance}]]
    }
    if {$register_skew <= $tree_skew_target && $skew <= $tree_skew_target + $advance} {
      set tree_verdict pass
    } else {
      set tree_verdict FAIL
      incr failures
    }
  }
  puts [format "%-8s %-6s %-9s %6d %9.3f %9.3f %9.3f %7s %7s %7s  %s" \
    $mode $corner $clock [llength $sorted] $earliest $latest $skew \
    $insertion_verdict $skew_verdict $tree_verdict $latest_pin]
}
puts ""
puts "limits: insertion $insertion_limit ns on $insertion_clocks in $insertion_modes, skew $skew_limit ns, $parasitics parasitics"
puts "tree target: skew $tree_skew_target ns at the $tree_corner corner"
if {$tree_macro_advance > 0} {
  puts "tree target with the SRAM clock pins advanced by up to $tree_macro_advance ns:"
  foreach note $advance_notes {
    puts "  $note"
  }
}

if {$failures} {
  puts "CLOCK INSERTION FAIL: $failures figures over their limits in $mode"
  exit 1
}
puts "CLOCK INSERTION PASS: $mode"
exit 0
