rtl/ifc_clock_gate.sv
rtl/ifc_clock_mux.sv
rtl/ifc_clock_controller.sv
tests/controller/ifc_clock_controller_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
