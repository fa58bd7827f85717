// Correlator lane unit bench

module ifc_correlator_lane_tb;

  localparam int ACC_WIDTH = 31;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic signed [7:0] main_i = '0;
  logic signed [7:0] main_q = '0;
  logic signed [7:0] div_i = '0;
  logic signed [7:0] div_q = '0;
  logic signed [ACC_WIDTH-1:0] sum_re;
  logic signed [ACC_WIDTH-1:0] sum_im;

  longint expect_re [3];
  longint expect_im [3];
  logic   expect_live [3];
  int     errors = 0;
  int     checks = 0;
  int     run_length = 0;

  ifc_correlator_lane #(.ACC_WIDTH(ACC_WIDTH)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .main_i(main_i),
    .main_q(main_q),
    .div_i(div_i),
    .div_q(div_q),
    .sum_re(sum_re),
    .sum_im(sum_im)
  );

  always #5 clk = ~clk;

  function automatic logic signed [7:0] pick_sample();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return -8'sd128;
    end else if (choice == 1) begin
      return 8'sd127;
    end
    return 8'($urandom);
  endfunction

  initial begin
    longint model_re;
    longint model_im;
    logic   model_live;
    $display("lane bench: %0d cycles of random products", CYCLES);
    model_re = 0;
    model_im = 0;
    model_live = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      expect_live[stage] = 1'b0;
      expect_re[stage] = 0;
      expect_im[stage] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // Check the sums that the model says are ready
      if (expect_live[1]) begin
        checks++;
        if (sum_re != ACC_WIDTH'(expect_re[1]) || sum_im != ACC_WIDTH'(expect_im[1])) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH cycle %0d: sum %0d %0d, expected %0d %0d", cycle, sum_re, sum_im, expect_re[1], expect_im[1]);
          end
        end
      end
      // Drive the next input
      in_valid = ($urandom_range(0, 3) != 0);
      in_first = in_valid && (run_length == 0 || $urandom_range(0, 200) == 0);
      main_i = pick_sample();
      main_q = pick_sample();
      div_i = pick_sample();
      div_q = pick_sample();
      if (in_valid) begin
        run_length = (run_length == 600) ? 0 : run_length + 1;
        if (in_first) begin
          model_re = 0;
          model_im = 0;
        end
        model_re += longint'(main_i) * div_i + longint'(main_q) * div_q;
        model_im += longint'(main_q) * div_i - longint'(main_i) * div_q;
        model_live = 1'b1;
      end
      // Age the expected values with the two-stage pipeline
      expect_re[1] = expect_re[0];
      expect_im[1] = expect_im[0];
      expect_live[1] = expect_live[0];
      expect_re[0] = model_re;
      expect_im[0] = model_im;
      expect_live[0] = model_live;
    end
    $display("lane bench: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > CYCLES / 2) begin
      $display("PASS ifc_correlator_lane_tb");
    end else begin
      $display("FAIL ifc_correlator_lane_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
