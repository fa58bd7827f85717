// Combiner unit testbench

module ifc_combiner_tb;

  localparam int LATENCY = 2;
  localparam int SAMPLES = 50000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] main_i = '0;
  logic [11:0] main_q = '0;
  logic [11:0] farrow_i = '0;
  logic [11:0] farrow_q = '0;
  logic [15:0] weight_i = '0;
  logic [15:0] weight_q = '0;
  logic [15:0] dem_out_i;
  logic [15:0] dem_out_q;
  logic        dem_out_valid;
  logic [11:0] out_farrow_i;
  logic [11:0] out_farrow_q;
  logic        out_valid;

  ifc_combiner dut (.*);

  always #3.571 clk = ~clk;

  // Reference arithmetic, written out from the formula
  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int combine_re(int m_i, int f_i, int f_q, int w_i, int w_q);
    longint sum;
    sum = longint'(m_i) * 8 + ((longint'(w_i) * f_i - longint'(w_q) * f_q + 1024) >>> 11);
    return saturate16(sum);
  endfunction

  function automatic int combine_im(int m_q, int f_i, int f_q, int w_i, int w_q);
    longint sum;
    sum = longint'(m_q) * 8 + ((longint'(w_i) * f_q + longint'(w_q) * f_i + 1024) >>> 11);
    return saturate16(sum);
  endfunction

  function automatic logic [11:0] pick12(int mode);
    case (mode % 5)
      0: return 12'h800;
      1: return 12'h7FF;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick16(int mode);
    case (mode % 5)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h4000;
      default: return 16'($urandom);
    endcase
  endfunction

  int expected_re [$];
  int expected_im [$];
  int expected_valid [$];
  int expected_f_i [$];
  int expected_f_q [$];
  int checked = 0;
  int saturated = 0;
  int errors = 0;

  // Record what the combiner takes each cycle
  always @(posedge clk) begin
    if (rst_n) begin
      expected_re.push_back(combine_re(int'(signed'(main_i)), int'(signed'(farrow_i)), int'(signed'(farrow_q)), int'(signed'(weight_i)), int'(signed'(weight_q))));
      expected_im.push_back(combine_im(int'(signed'(main_q)), int'(signed'(farrow_i)), int'(signed'(farrow_q)), int'(signed'(weight_i)), int'(signed'(weight_q))));
      expected_valid.push_back(int'(in_valid));
      expected_f_i.push_back(int'(farrow_i));
      expected_f_q.push_back(int'(farrow_q));
    end

    // Compare the registered outputs two cycles later
    if (rst_n && expected_re.size() > LATENCY) begin
      int want_re;
      int want_im;
      int want_valid;
      int want_f_i;
      int want_f_q;
      want_re = expected_re.pop_front();
      want_im = expected_im.pop_front();
      want_valid = expected_valid.pop_front();
      want_f_i = expected_f_i.pop_front();
      want_f_q = expected_f_q.pop_front();
      if (int'(dem_out_valid) != want_valid || int'(out_valid) != want_valid) begin
        if (errors < 10) $display("FAIL valid %0d expected %0d", dem_out_valid, want_valid);
        errors++;
      end
      if (want_valid != 0) begin
        if (int'(signed'(dem_out_i)) != want_re || int'(signed'(dem_out_q)) != want_im) begin
          if (errors < 10) $display("FAIL sample %0d: %0d,%0d expected %0d,%0d", checked, int'(signed'(dem_out_i)), int'(signed'(dem_out_q)), want_re, want_im);
          errors++;
        end
        if (int'(out_farrow_i) != want_f_i || int'(out_farrow_q) != want_f_q) begin
          if (errors < 10) $display("FAIL sample %0d: diversity not aligned", checked);
          errors++;
        end
        if (want_re == 32767 || want_re == -32768 || want_im == 32767 || want_im == -32768) begin
          saturated++;
        end
        checked++;
      end
    end
  end

  initial begin
    $display("ifc_combiner_tb: reset");
    repeat (2) @(posedge clk);
    if (dem_out_i != 0 || dem_out_q != 0 || dem_out_valid != 0) begin
      $display("FAIL outputs not zero in reset");
      errors++;
    end
    rst_n <= 1'b1;

    $display("ifc_combiner_tb: random samples with extreme values");
    for (int count = 0; count < SAMPLES; count++) begin
      in_valid <= ($urandom_range(0, 9) < 7);
      main_i <= pick12($urandom);
      main_q <= pick12($urandom);
      farrow_i <= pick12($urandom);
      farrow_q <= pick12($urandom);
      weight_i <= pick16($urandom);
      weight_q <= pick16($urandom);
      @(posedge clk);
    end

    // Check that a lone main sample leaves as 8 m
    $display("ifc_combiner_tb: zero weight");
    for (int count = 0; count < 100; count++) begin
      in_valid <= 1'b1;
      main_i <= 12'($urandom);
      main_q <= 12'($urandom);
      farrow_i <= 12'($urandom);
      farrow_q <= 12'($urandom);
      weight_i <= '0;
      weight_q <= '0;
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);

    $display("ifc_combiner_tb: %0d samples checked, %0d saturated, latency %0d cycles", checked, saturated, LATENCY);
    if (saturated == 0) begin
      $display("FAIL saturation never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ifc_combiner_tb");
    end else begin
      $display("FAIL ifc_combiner_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
