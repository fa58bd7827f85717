// Farrow filter unit testbench

module ifc_farrow_tb;

  localparam int LATENCY = 7;
  localparam int OUTPUTS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        pair_valid = 1'b0;
  logic [11:0] main_i = '0;
  logic [11:0] main_q = '0;
  logic        div_push = 1'b0;
  logic [11:0] div_i = '0;
  logic [11:0] div_q = '0;
  logic        taps_reload = 1'b0;
  logic [7:0]  fraction = '0;
  logic        out_valid;
  logic [11:0] out_main_i;
  logic [11:0] out_main_q;
  logic [11:0] farrow_i;
  logic [11:0] farrow_q;

  ifc_farrow dut (.*);

  always #3.571 clk = ~clk;

  // Reference arithmetic, written out from the formula
  function automatic int farrow_reference(int a, int b, int c, int e, int mu);
    int g3;
    int g2;
    int g1;
    int h2;
    int h1;
    int h0;
    int value;
    g3 = -a + 3 * b - 3 * c + e;
    g2 = 3 * a - 6 * b + 3 * c;
    g1 = -2 * a - 3 * b + 6 * c - e;
    h2 = g2 + ((g3 * mu) >>> 8);
    h1 = g1 + ((h2 * mu) >>> 8);
    h0 = (h1 * mu) >>> 8;
    value = b + ((h0 * 683) >>> 12);
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value;
  endfunction

  function automatic int to_int12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [11:0] pick_sample(int mode);
    case (mode % 4)
      0: return 12'h800;
      1: return 12'h7FF;
      default: return 12'($urandom);
    endcase
  endfunction

  int taps_i [4];
  int taps_q [4];
  int previous_main_i;
  int previous_main_q;
  int expected_i [$];
  int expected_q [$];
  int expected_main_i [$];
  int expected_main_q [$];
  int expected_cycle [$];
  int cycle_count = 0;
  int checked = 0;
  int errors = 0;
  int sent = 0;
  bit extreme_phase;

  // Count cycles and note when each pair is taken
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (rst_n && pair_valid) begin
      expected_cycle.push_back(cycle_count);
    end
  end

  // Compare each output with the reference
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_i.size() == 0) begin
        $display("FAIL unexpected output at cycle %0d", cycle_count);
        errors++;
      end else begin
        int want_i;
        int want_q;
        int want_main_i;
        int want_main_q;
        int want_cycle;
        want_i = expected_i.pop_front();
        want_q = expected_q.pop_front();
        want_main_i = expected_main_i.pop_front();
        want_main_q = expected_main_q.pop_front();
        want_cycle = expected_cycle.pop_front();
        if (to_int12(farrow_i) != want_i || to_int12(farrow_q) != want_q) begin
          if (errors < 10) $display("FAIL output %0d: farrow %0d,%0d expected %0d,%0d", checked, to_int12(farrow_i), to_int12(farrow_q), want_i, want_q);
          errors++;
        end
        if (to_int12(out_main_i) != want_main_i || to_int12(out_main_q) != want_main_q) begin
          if (errors < 10) $display("FAIL output %0d: main %0d,%0d expected %0d,%0d", checked, to_int12(out_main_i), to_int12(out_main_q), want_main_i, want_main_q);
          errors++;
        end
        if (cycle_count - want_cycle != LATENCY) begin
          if (errors < 10) $display("FAIL output %0d: latency %0d", checked, cycle_count - want_cycle);
          errors++;
        end
        checked++;
      end
    end
  end

  // Drive one cycle of input and update the bench model
  task automatic drive(bit push, bit pair, bit reload, logic [11:0] value_i, logic [11:0] value_q, logic [11:0] main_value_i, logic [11:0] main_value_q, logic [7:0] mu);
    div_push <= push;
    pair_valid <= pair;
    taps_reload <= reload;
    div_i <= value_i;
    div_q <= value_q;
    main_i <= main_value_i;
    main_q <= main_value_q;
    fraction <= mu;
    if (push) begin
      for (int position = 3; position > 0; position--) begin
        taps_i[position] = taps_i[position - 1];
        taps_q[position] = taps_q[position - 1];
      end
      taps_i[0] = to_int12(value_i);
      taps_q[0] = to_int12(value_q);
    end
    if (pair) begin
      expected_i.push_back(farrow_reference(taps_i[0], taps_i[1], taps_i[2], taps_i[3], int'(mu)));
      expected_q.push_back(farrow_reference(taps_q[0], taps_q[1], taps_q[2], taps_q[3], int'(mu)));
      expected_main_i.push_back(previous_main_i);
      expected_main_q.push_back(previous_main_q);
      sent++;
    end
    if (pair || reload) begin
      previous_main_i = to_int12(main_value_i);
      previous_main_q = to_int12(main_value_q);
    end
    @(posedge clk);
  endtask

  initial begin
    int mode;
    $display("ifc_farrow_tb: reset");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Load the taps with a reload first
    $display("ifc_farrow_tb: reload and random stream");
    drive(1'b1, 1'b0, 1'b1, 12'($urandom), 12'($urandom), 12'd100, 12'd200, 8'd0);
    for (int count = 0; count < 3; count++) begin
      drive(1'b1, count == 2, 1'b0, 12'($urandom), 12'($urandom), 12'd101, 12'd201, 8'd0);
    end

    // Run random pushes, holds, double pushes and reloads
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      logic [11:0] main_value_i;
      logic [11:0] main_value_q;
      logic [7:0]  mu;
      extreme_phase = (output_index > OUTPUTS / 2);
      mode = $urandom_range(0, 99);
      main_value_i = 12'($urandom);
      main_value_q = 12'($urandom);
      mu = (output_index % 7 == 0) ? 8'hFF : 8'($urandom);
      if (mode < 70) begin
        drive(1'b1, 1'b1, 1'b0, pick_sample(extreme_phase ? $urandom : 2), pick_sample(extreme_phase ? $urandom : 2), main_value_i, main_value_q, mu);
      end else if (mode < 80) begin
        drive(1'b0, 1'b1, 1'b0, 12'($urandom), 12'($urandom), main_value_i, main_value_q, mu);
      end else if (mode < 90) begin
        drive(1'b1, 1'b0, 1'b0, pick_sample(extreme_phase ? $urandom : 2), pick_sample(extreme_phase ? $urandom : 2), 12'($urandom), 12'($urandom), 8'($urandom));
        drive(1'b1, 1'b1, 1'b0, pick_sample(extreme_phase ? $urandom : 2), pick_sample(extreme_phase ? $urandom : 2), main_value_i, main_value_q, mu);
      end else if (mode < 95) begin
        drive(1'b1, 1'b0, 1'b1, pick_sample($urandom), pick_sample($urandom), 12'($urandom), 12'($urandom), 8'($urandom));
        drive(1'b1, 1'b0, 1'b0, pick_sample($urandom), pick_sample($urandom), 12'($urandom), 12'($urandom), 8'($urandom));
        drive(1'b1, 1'b0, 1'b0, pick_sample($urandom), pick_sample($urandom), 12'($urandom), 12'($urandom), 8'($urandom));
        drive(1'b1, 1'b1, 1'b0, pick_sample($urandom), pick_sample($urandom), main_value_i, main_value_q, mu);
      end else begin
        drive(1'b0, 1'b0, 1'b0, 12'($urandom), 12'($urandom), 12'($urandom), 12'($urandom), 8'($urandom));
        drive(1'b1, 1'b1, 1'b0, pick_sample(2), pick_sample(2), main_value_i, main_value_q, mu);
      end
    end
    drive(1'b0, 1'b0, 1'b0, '0, '0, '0, '0, '0);
    repeat (LATENCY + 2) @(posedge clk);

    // Check that a clear drops the outputs in flight
    $display("ifc_farrow_tb: clear");
    drive(1'b1, 1'b1, 1'b0, 12'd5, 12'd6, 12'd7, 12'd8, 8'd9);
    pair_valid <= 1'b0;
    div_push <= 1'b0;
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (expected_i.size() == 1) begin
      void'(expected_i.pop_front());
      void'(expected_q.pop_front());
      void'(expected_main_i.pop_front());
      void'(expected_main_q.pop_front());
      sent--;
    end else begin
      $display("FAIL clear left %0d outputs", expected_i.size());
      errors++;
    end

    if (checked != sent) begin
      $display("FAIL %0d outputs sent, %0d checked", sent, checked);
      errors++;
    end
    $display("ifc_farrow_tb: %0d outputs checked, latency %0d cycles", checked, LATENCY);
    if (errors == 0) begin
      $display("PASS ifc_farrow_tb");
    end else begin
      $display("FAIL ifc_farrow_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
