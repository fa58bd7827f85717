// Top-level wiring check
`timescale 1ns/1ps

module cuyahoga_ifc_smoke_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real ADC_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 20.0;
  localparam int DELAY = 10;
  localparam int SAMPLES = 3000;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic [11:0] adc_main_i = '0;
  logic [11:0] adc_main_q = '0;
  logic adc_main_valid = 1'b0;
  logic [11:0] adc_div_i = '0;
  logic [11:0] adc_div_q = '0;
  logic adc_div_valid = 1'b0;
  logic [15:0] dem_out_i;
  logic [15:0] dem_out_q;
  logic dem_out_valid;
  logic ring_in_frame = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_out_frame;
  logic ring_out_data;
  logic [7:0] scan_out;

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
    .dem_err_i(10'd0),
    .dem_err_q(10'd0),
    .dem_err_valid(1'b0),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .test_capture_adc(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks with unrelated phases
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  always #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;

  int errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("  FAIL at %0t: %s", $time, text);
    end
  endfunction

  // Ring access through one node
  task automatic ring_frame(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] returned);
    logic [39:0] sent;
    logic [39:0] received;
    int count;
    sent = {op, 6'd0, address, 8'd0, data};
    count = 0;
    received = '0;
    @(negedge clk_ring);
    for (int index = 39; index >= -30; index--) begin
      ring_in_frame = (index >= 0);
      ring_in_data = (index >= 0) ? sent[index] : 1'b0;
      @(negedge clk_ring);
      if (ring_out_frame === 1'b1 && count < 40) begin
        received = {received[38:0], ring_out_data};
        count++;
      end
    end
    check(count == 40, $sformatf("frame to %h came back with %0d bits", address, count));
    check(received[39:38] == 2'b11, $sformatf("frame to %h not executed", address));
    returned = received[15:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] returned;
    ring_frame(2'b10, address, data, returned);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    ring_frame(2'b01, address, 16'd0, data);
  endtask

  // Converter samples, the diversity branch a set number of samples late
  logic [11:0] sent_i [$];
  logic [11:0] sent_q [$];
  logic driving = 1'b0;
  int div_lateness = 0;
  always @(negedge clk_adc) begin
    if (driving) begin
      adc_main_i = 12'($urandom_range(0, 1023)) - 12'd512;
      adc_main_q = 12'($urandom_range(0, 1023)) - 12'd512;
      sent_i.push_back(adc_main_i);
      sent_q.push_back(adc_main_q);
      if (sent_i.size() > div_lateness) begin
        adc_div_i = sent_i[sent_i.size() - 1 - div_lateness];
        adc_div_q = sent_q[sent_q.size() - 1 - div_lateness];
      end else begin
        adc_div_i = '0;
        adc_div_q = '0;
      end
      adc_main_valid = 1'b1;
      adc_div_valid = 1'b1;
    end else begin
      adc_main_valid = 1'b0;
      adc_div_valid = 1'b0;
    end
  end

  // Outputs
  logic [15:0] got_i [$];
  logic [15:0] got_q [$];
  always @(posedge clk_core) begin
    if (dem_out_valid === 1'b1) begin
      got_i.push_back(dem_out_i);
      got_q.push_back(dem_out_q);
    end
    if (rst_core_n === 1'b0) begin
      check(dem_out_valid === 1'b0 && dem_out_i === 16'd0, "dem_out not idle in reset");
    end
  end

  initial begin
    logic [15:0] value;
    int start;
    bit found;

    $display("Top-level wiring check");

    // Assert the resets as events, since an initial value makes no
    // falling edge and the asynchronous clears would wait for a clock
    rst_core_n <= 1'b0;
    rst_adc_n <= 1'b0;
    rst_ring_n <= 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (10) @(negedge clk_ring);

    // Defaults over the ring
    ring_read(8'h00, value);
    check(value == 16'h0007, $sformatf("CONTROL read %h", value));
    ring_read(8'h06, value);
    check(value == 16'd16, $sformatf("ERR_LATENCY read %h", value));

    // Manual delay, weight 1.0
    $display("manual delay %0d, weight 1.0", DELAY);
    ring_write(8'h01, 16'(DELAY));
    ring_write(8'h02, 16'(DELAY));
    ring_write(8'h03, 16'd0);
    ring_write(8'h04, 16'h4000);
    ring_write(8'h05, 16'h0000);
    ring_write(8'h00, 16'h0030);
    repeat (20) @(negedge clk_ring);

    // Stream samples
    driving = 1'b1;
    repeat (SAMPLES) @(negedge clk_adc);
    driving = 1'b0;
    repeat (400) @(negedge clk_core);

    // Output must be 16 times one run of consecutive inputs
    $display("%0d samples in, %0d out", sent_i.size(), got_i.size());
    check(got_i.size() > SAMPLES - 400, "too few outputs");
    found = 0;
    start = 0;
    for (int offset = 0; offset < sent_i.size() && !found; offset++) begin
      if (got_i.size() > 0 && $signed(got_i[0]) == 16 * $signed(sent_i[offset])
          && $signed(got_q[0]) == 16 * $signed(sent_q[offset])) begin
        found = 1;
        start = offset;
      end
    end
    check(found, "first output matches no input");
    for (int index = 0; index < got_i.size() && found; index++) begin
      if (start + index >= sent_i.size()
          || $signed(got_i[index]) != 16 * $signed(sent_i[start + index])
          || $signed(got_q[index]) != 16 * $signed(sent_q[start + index])) begin
        check(0, $sformatf("output %0d breaks the sample sequence", index));
        found = 0;
      end
    end

    // Status
    ring_read(8'h13, value);
    check(value == 16'(DELAY), $sformatf("DELAY_MAIN read %0d", value));
    ring_read(8'h14, value);
    check(value == 16'(DELAY), $sformatf("DELAY_DIV read %0d", value));
    ring_read(8'h15, value);
    check(value == 16'h4000, $sformatf("WEIGHT_I read %h", value));

    // Acquisition from the defaults, diversity 37 samples late
    $display("acquisition with the diversity branch 37 samples late");
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
    sent_i.delete();
    sent_q.delete();
    div_lateness = 37;
    driving = 1'b1;
    repeat (2000) @(negedge clk_ring);
    ring_read(8'h10, value);
    $display("  STATE %h after 80 us", value);
    ring_read(8'h1E, value);
    check(value >= 16'd1, $sformatf("ACQUISITIONS read %0d", value));
    repeat (20000) @(negedge clk_ring);
    ring_read(8'h10, value);
    $display("  STATE %h after 880 us", value);
    check(value[2:0] == 3'd3 && value[4], $sformatf("STATE read %h, expected tracking and locked", value));
    ring_read(8'h17, value);
    check(value == 16'd37, $sformatf("PEAK_LAG read %0d", value));
    ring_read(8'h13, value);
    check(value == 16'd45, $sformatf("DELAY_MAIN read %0d", value));
    // Tracking may leave tau just below -37, where floor(tau) is -38
    ring_read(8'h14, value);
    check(value == 16'd8 || value == 16'd7, $sformatf("DELAY_DIV read %0d", value));
    ring_read(8'h11, value);
    check(value == 16'h01DB || value == 16'h01DA, $sformatf("TAU_INT read %h", value));
    driving = 1'b0;

    if (errors == 0) begin
      $display("cuyahoga_ifc_smoke_tb PASS");
      $finish;
    end else begin
      $fatal(1, "cuyahoga_ifc_smoke_tb FAIL");
    end
  end

  initial begin
    #5ms;
    $fatal(1, "cuyahoga_ifc_smoke_tb FAIL: watchdog");
  end

endmodule
