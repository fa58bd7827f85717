# Port interfaces

source /opt/signoff/sdc.tcl

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Hold ports to 40% of the scan period in both directions
proc scan_budget {inputs outputs} {
  set outside [at_mean_arrival clk_scan]
  set budget [expr {0.4 * 20.0}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

set converter_inputs [get_ports {adc_main_* adc_div_*}]
set error_inputs [get_ports dem_err_*]
set combined_outputs [get_ports dem_out_*]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

# Functional interfaces, or every data port on the scan clock in shift
if {$mode_name eq "shift"} {
  scan_budget [concat $converter_inputs $error_inputs $ring_inputs] \
    [concat $combined_outputs $ring_outputs]
} else {
  # Converter interface
  set outside [at_mean_arrival clk_adc]
  set_input_delay {*}$outside -max 4.0 $converter_inputs
  set_input_delay {*}$outside -min 0.5 $converter_inputs

  # Demodulator interface
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 3.6 $error_inputs
  set_input_delay {*}$outside -min 0.5 $error_inputs
  set_output_delay {*}$outside -max 3.2 $combined_outputs
  set_output_delay {*}$outside -min 0.0 $combined_outputs

  # Register ring
  if {$mode_name eq "capture"} {
    scan_budget $ring_inputs $ring_outputs
  } else {
    set outside [at_mean_arrival clk_ring]
    set_input_delay {*}$outside -max 22.0 $ring_inputs
    set_input_delay {*}$outside -min 0.0 $ring_inputs
    set_output_delay {*}$outside -max 22.0 $ring_outputs
    set_output_delay {*}$outside -min 0.0 $ring_outputs
  }
}

# Scan ports
scan_budget [get_ports {scan_en scan_in*}] {}
if {$mode_name in {shift flow}} {
  scan_budget {} [get_ports scan_out*]
}
