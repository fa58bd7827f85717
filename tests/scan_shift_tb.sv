// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LENGTH_MAX = 16384;
  localparam int PATTERN_BITS = 200;

  // Clocks: only clk_scan runs in shift
  logic clk_scan = 1'b0;
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_running = 1'b0;

  always #10.0 clk_scan = scan_running ? ~clk_scan : 1'b0;

  // Test settings and quiet functional inputs
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cuyahoga_ifc dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_adc(clk_adc),
    .rst_adc_n(1'b1),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .clk_scan(clk_scan),
    .adc_main_i(12'd0),
    .adc_main_q(12'd0),
    .adc_main_valid(1'b0),
    .adc_div_i(12'd0),
    .adc_div_q(12'd0),
    .adc_div_valid(1'b0),
    .dem_out_i(),
    .dem_out_q(),
    .dem_out_valid(),
    .dem_err_i(10'd0),
    .dem_err_q(10'd0),
    .dem_err_valid(1'b0),
    .ring_in_frame(1'b0),
    .ring_in_data(1'b0),
    .ring_out_frame(),
    .ring_out_data(),
    .test_mode(test_mode),
    .test_capture_adc(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected lengths and inversions from the plusargs, length 0 where none
  // is given
  int expected [CHAINS];
  int inverting [CHAINS];
  int longest = 0;
  logic pattern [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][LENGTH_MAX + PATTERN_BITS];

  // Count bits that come out with the wrong value after a given length
  function automatic int errors_at(input int chain, input int length);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (observed[chain][bit_index + length - 1] !== (pattern[chain][bit_index] ^ inverting[chain][0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int cycles;
    int measured;
    automatic int failures = 0;
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected[chain])) begin
        expected[chain] = 0;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), inverting[chain])) begin
        inverting[chain] = 0;
      end
      if (expected[chain] > LENGTH_MAX) begin
        $error("chain %0d: length %0d is over the bench's %0d", chain, expected[chain], LENGTH_MAX);
        $finish;
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
    end
    if (longest == 0) begin
      longest = LENGTH_MAX;
    end

    // Draw one pattern a chain from a linear feedback register
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0000 + 32'(chain * 977 + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
    end

    // Start clk_scan with scan_en already high, as the test protocol asks
    #40;
    scan_running = 1'b1;
    cycles = longest + PATTERN_BITS;
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive each bit on the falling edge and read the outputs there too
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          observed[chain][cycle - 1] = scan_out[chain];
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 999) begin
        $display("shifted %0d cycles", cycle + 1);
      end
    end
    @(negedge clk_scan);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][cycles - 1] = scan_out[chain];
    end

    // Compare each chain at its length and find the length it shows
    $display("");
    $display("%6s %9s %9s %9s", "chain", "expected", "measured", "errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      measured = 0;
      for (int length = 1; length <= longest; length++) begin
        if (errors_at(chain, length) == 0) begin
          measured = length;
          break;
        end
      end
      errors = (expected[chain] > 0) ? errors_at(chain, expected[chain]) : ((measured > 0) ? 0 : PATTERN_BITS);
      $display("%6d %9d %9d %9d", chain, expected[chain], measured, errors);
      if (errors != 0 || measured == 0 || (expected[chain] > 0 && measured != expected[chain])) begin
        failures++;
      end
    end
    $display("");
    if (failures != 0) begin
      $error("%0d chains did not pass the pattern", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
