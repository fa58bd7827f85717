// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  // Reset lengths of the specification
  localparam int ADC_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 2;
  localparam int ERR_LATENCY = 16;

  // Ring frame ops and addresses
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [7:0] ADDR_ERR_LATENCY = 8'h06;
  localparam logic [7:0] ADDR_STATE = 8'h10;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  always #3.571 clk_core = ~clk_core;
  always #5.0 clk_adc = ~clk_adc;
  always #20.0 clk_ring = ~clk_ring;
  always #10.0 clk_scan = ~clk_scan;

  // Inputs, all known from the start
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [11:0] adc_main_i = '0;
  logic [11:0] adc_main_q = '0;
  logic        adc_main_valid = 1'b0;
  logic [11:0] adc_div_i = '0;
  logic [11:0] adc_div_q = '0;
  logic        adc_div_valid = 1'b0;
  logic [9:0]  dem_err_i = '0;
  logic [9:0]  dem_err_q = '0;
  logic        dem_err_valid = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_capture_adc = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // Outputs
  logic [15:0] dem_out_i;
  logic [15:0] dem_out_q;
  logic        dem_out_valid;
  logic        ring_out_frame;
  logic        ring_out_data;
  logic [7:0]  scan_out;

  cuyahoga_ifc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_scan(clk_scan),
    .adc_main_i(adc_main_i),
    .adc_main_q(adc_main_q),
    .adc_main_valid(adc_main_valid),
    .adc_div_i(adc_div_i),
    .adc_div_q(adc_div_q),
    .adc_div_valid(adc_div_valid),
    .dem_out_i(dem_out_i),
    .dem_out_q(dem_out_q),
    .dem_out_valid(dem_out_valid),
    .dem_err_i(dem_err_i),
    .dem_err_q(dem_err_q),
    .dem_err_valid(dem_err_valid),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .test_capture_adc(test_capture_adc),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Converter samples: a known ramp with a gap every 32 slots
  int slot = 0;

  always @(posedge clk_adc) begin
    slot <= slot + 1;
    adc_main_i <= 12'(slot * 37);
    adc_main_q <= 12'(slot * 11 + 5);
    adc_div_i <= 12'(slot * 23 + 9);
    adc_div_q <= 12'(slot * 7 + 2);
    adc_main_valid <= (slot % 32) != 31;
    adc_div_valid <= (slot % 32) != 31;
  end

  // Slicer errors follow each known output after the default latency
  logic [ERR_LATENCY-1:0] sent = '0;

  always @(posedge clk_core) begin
    sent <= {sent[ERR_LATENCY-2:0], dem_out_valid === 1'b1};
    dem_err_valid <= sent[ERR_LATENCY-2];
    dem_err_i <= sent[ERR_LATENCY-2] ? 10'sd3 : 10'sd0;
    dem_err_q <= sent[ERR_LATENCY-2] ? -10'sd2 : 10'sd0;
  end

  // Send one ring frame, MSB first, changing on the falling edge
  task automatic ring_frame(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    logic [39:0] bits;
    bits = {op, 6'd0, address, 8'd0, data};
    for (int index = 39; index >= 0; index--) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data = bits[index];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    repeat (24) @(negedge clk_ring);
  endtask

  // Checks start two edges of the domain's own clock after its first release
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;

  task automatic arm_core();
    repeat (SYNC_EDGES) @(posedge clk_core);
    core_checking = 1'b1;
  endtask

  task automatic arm_ring();
    repeat (SYNC_EDGES) @(posedge clk_ring);
    ring_checking = 1'b1;
  endtask

  // Count the samples and the unknown ones at each edge
  int core_samples = 0;
  int ring_samples = 0;
  int valid_high = 0;
  int unknown_valid = 0;
  int unknown_frame = 0;
  int unknown_data = 0;
  int scan_samples = 0;
  int unknown_scan [8] = '{default: 0};
  int unknown_total = 0;
  realtime first_unknown = 0.0;

  task automatic note_unknown(input string name);
    if (first_unknown == 0.0) begin
      first_unknown = $realtime;
      $display("%0.1f ns: %s is unknown", $realtime, name);
    end
  endtask

  // Sample scan_out at the edges of both clocks
  task automatic check_scan_out();
    scan_samples++;
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        unknown_scan[chain]++;
        note_unknown($sformatf("scan_out[%0d]", chain));
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      if (dem_out_valid === 1'b1) begin
        valid_high++;
      end
      if ($isunknown(dem_out_valid)) begin
        unknown_valid++;
        note_unknown("dem_out_valid");
      end
      if (ring_checking) begin
        check_scan_out();
      end
    end
  end

  always @(posedge clk_ring) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_frame)) begin
        unknown_frame++;
        note_unknown("ring_out_frame");
      end
      if ($isunknown(ring_out_data)) begin
        unknown_data++;
        note_unknown("ring_out_data");
      end
      if (core_checking) begin
        check_scan_out();
      end
    end
  end

  // Pulse resets at the specification's minimum lengths
  task automatic pulse_adc_reset();
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    repeat (ADC_RESET_CYCLES) @(negedge clk_adc);
    rst_adc_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Print one row of the table
  task automatic row(input string name, input string clock, input int samples, input int unknown);
    $display("%16s %9s %9d %9d", name, clock, samples, unknown);
  endtask

  initial begin
    // Release the first resets
    $display("%0.1f ns: resets asserted", $realtime);
    fork
      begin
        repeat (ADC_RESET_CYCLES) @(negedge clk_adc);
        rst_adc_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge clk_ring);
        #1.3 rst_core_n = 1'b1;
        arm_core();
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        arm_ring();
      end
    join
    $display("%0.1f ns: resets released, checks armed", $realtime);

    // Run traffic with ring accesses
    ring_frame(OP_READ, ADDR_STATE, 16'd0);
    ring_frame(OP_WRITE, ADDR_ERR_LATENCY, 16'(ERR_LATENCY));
    ring_frame(OP_READ, ADDR_ERR_LATENCY, 16'd0);
    #4000;

    // Reset each domain alone, then all together
    $display("%0.1f ns: rst_adc_n alone", $realtime);
    pulse_adc_reset();
    #3000;
    $display("%0.1f ns: rst_core_n alone", $realtime);
    pulse_core_reset();
    #4000;
    $display("%0.1f ns: rst_ring_n alone", $realtime);
    pulse_ring_reset();
    ring_frame(OP_READ, ADDR_STATE, 16'd0);
    #2000;
    $display("%0.1f ns: all resets together", $realtime);
    fork
      pulse_adc_reset();
      pulse_core_reset();
      pulse_ring_reset();
    join
    #3000;

    // Report
    unknown_total = unknown_valid + unknown_frame + unknown_data;
    $display("");
    $display("%16s %9s %9s %9s", "output", "clock", "samples", "unknown");
    row("dem_out_valid", "clk_core", core_samples, unknown_valid);
    row("ring_out_frame", "clk_ring", ring_samples, unknown_frame);
    row("ring_out_data", "clk_ring", ring_samples, unknown_data);
    for (int chain = 0; chain < 8; chain++) begin
      row($sformatf("scan_out[%0d]", chain), "both", scan_samples, unknown_scan[chain]);
      unknown_total += unknown_scan[chain];
    end
    $display("dem_out_valid high in %0d samples", valid_high);
    $display("");
    if (core_samples == 0 || ring_samples == 0) begin
      $error("no samples were checked");
      $display("FOUR STATE FAIL");
    end else if (unknown_total != 0) begin
      $error("control outputs were unknown, first at %0.1f ns", first_unknown);
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
