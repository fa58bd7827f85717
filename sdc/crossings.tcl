# Asynchronous crossings and inputs

# One clk_core period, the shortest in the block, bounds every crossing, so
# the bits of a Gray count or a held bank arrive within one cycle of either side
set crossing_bound $clock_period(clk_core)

# Bound the crossings from one clock to another
proc bound_crossing {launch capture} {
  global crossing_bound
  # The clocks are asynchronous: synchronizers or a held bank take the
  # crossing, so only its delay is bounded
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks $launch] -to [get_clocks $capture]
  # No hold relation exists between asynchronous clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Bound ports that no clock times
proc bound_asynchronous {ports} {
  global crossing_bound
  # The port has no clock: reset assertion and static settings act at any
  # time and reach registers only through synchronizers or while clocks stop
  set_max_delay $crossing_bound -ignore_clock_latency -from $ports
  # Hold does not apply to a port without a clock
  set_false_path -hold -from $ports
}

# Resets and static test settings
bound_asynchronous [get_ports {rst_core_n rst_adc_n rst_ring_n test_capture_adc}]

# Bound the scan outputs outside shift, once the layout has stitched the
# chains; before that a tie cell drives them and no path exists
proc bound_scan_outputs {} {
  global crossing_bound
  set outputs [get_ports scan_out*]
  set chain_ends {}
  foreach start [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend chain_ends $start
    }
  }
  if {[llength $chain_ends]} {
    # Nothing samples the last flop of a chain outside shift, so these
    # paths only get a bound
    set_max_delay $crossing_bound -to $outputs
  }
}

# Bound the scan inputs outside shift, once the layout has stitched the
# chains. The first flop of a chain takes scan_in only through its scan
# input, which captures in shift alone, so where that flop runs on a
# functional clock the path is bounded by one scan period.
proc bound_scan_inputs {} {
  set scan_period 20.0
  set foreign_ends {}
  foreach end [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    set flop [get_cells -of_objects $end]
    set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock"]
    # Skip ends that are not flops, such as an antenna diode
    if {![llength $clock_pin]} {
      continue
    }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] && [get_property [lindex $clocks 0] full_name] ne "clk_scan"} {
      lappend foreign_ends $end
    }
  }
  if {[llength $foreign_ends]} {
    set_max_delay $scan_period -from [get_ports scan_in*] -to $foreign_ends
    # No hold relation exists between clk_scan and a functional clock
    set_false_path -hold -from [get_ports scan_in*] -to $foreign_ends
  }
}
