// Weight loop unit testbench

module ifc_weight_loop_tb;

  localparam int UPDATE_EDGE = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  dem_err_i = '0;
  logic [9:0]  dem_err_q = '0;
  logic        dem_err_valid = 1'b0;
  logic        out_valid = 1'b0;
  logic [11:0] out_farrow_i = '0;
  logic [11:0] out_farrow_q = '0;
  logic [5:0]  latency = 6'd16;
  logic [3:0]  step = 4'd4;
  logic        err_negate = 1'b0;
  logic        run = 1'b0;
  logic        manual = 1'b0;
  logic [15:0] init_i = '0;
  logic [15:0] init_q = '0;
  logic        restart = 1'b0;
  logic [15:0] weight_i;
  logic [15:0] weight_q;
  logic [15:0] mismatch_count;

  ifc_weight_loop dut (.*);

  always #3.571 clk = ~clk;

  // Reference arithmetic, written out from the update rule
  function automatic int negate_error(int value);
    return (value == -512) ? 511 : -value;
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  function automatic int clamp_latency(int value);
    if (value < 8) return 8;
    if (value > 32) return 32;
    return value;
  endfunction

  // Bench model state, advanced at every clock edge
  int      edge_count = 0;
  bit      history_valid [int];
  int      history_i [int];
  int      history_q [int];
  bit      pending_update [int];
  longint  pending_re [int];
  longint  pending_im [int];
  bit      pending_mismatch [int];
  longint  model_acc_i = 0;
  longint  model_acc_q = 0;
  int      model_mismatch = 0;
  bit      model_init_pending = 1'b1;
  int      updates = 0;
  int      saturations = 0;
  int      checked = 0;
  int      errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 0;
    end else begin
      int t;
      int source;
      int e_i;
      int e_q;
      t = edge_count;

      // Compare the outputs with the model after the previous edge
      if (weight_i !== 16'(model_acc_i >>> 16) || weight_q !== 16'(model_acc_q >>> 16)) begin
        if (errors < 10) $display("FAIL edge %0d: weight %0d,%0d expected %0d,%0d", t, signed'(weight_i), signed'(weight_q), 16'(model_acc_i >>> 16), 16'(model_acc_q >>> 16));
        errors++;
      end
      if (int'(mismatch_count) != model_mismatch) begin
        if (errors < 10) $display("FAIL edge %0d: mismatch count %0d expected %0d", t, mismatch_count, model_mismatch);
        errors++;
      end
      checked++;

      // Apply this edge to the accumulator model
      if (pending_mismatch.exists(t)) begin
        if (model_mismatch < 65535) model_mismatch++;
        pending_mismatch.delete(t);
      end
      if (restart || manual || model_init_pending) begin
        model_acc_i = longint'(signed'(init_i)) * 65536;
        model_acc_q = longint'(signed'(init_q)) * 65536;
      end else if (pending_update.exists(t) && run) begin
        longint next_i;
        longint next_q;
        next_i = saturate32(model_acc_i + pending_re[t]);
        next_q = saturate32(model_acc_q + pending_im[t]);
        if (next_i != model_acc_i + pending_re[t] || next_q != model_acc_q + pending_im[t]) saturations++;
        model_acc_i = next_i;
        model_acc_q = next_q;
        updates++;
      end
      pending_update.delete(t);
      if (run) model_init_pending = 1'b0;

      // Pair the error on the pins with its history entry
      source = t - clamp_latency(int'(latency));
      e_i = int'(signed'(dem_err_i));
      e_q = int'(signed'(dem_err_q));
      if (err_negate) begin
        e_i = negate_error(e_i);
        e_q = negate_error(e_q);
      end
      if (history_valid.exists(source)) begin
        bit sent;
        sent = history_valid[source];
        if (sent != dem_err_valid) begin
          pending_mismatch[t + 1] = 1'b1;
        end else if (sent) begin
          longint product_re;
          longint product_im;
          product_re = longint'(e_i) * history_i[source] + longint'(e_q) * history_q[source];
          product_im = longint'(e_q) * history_i[source] - longint'(e_i) * history_q[source];
          pending_update[t + UPDATE_EDGE] = 1'b1;
          pending_re[t + UPDATE_EDGE] = product_re <<< step;
          pending_im[t + UPDATE_EDGE] = product_im <<< step;
        end
      end else if (dem_err_valid) begin
        pending_mismatch[t + 1] = 1'b1;
      end
      history_valid.delete(source - 64);
      history_i.delete(source - 64);
      history_q.delete(source - 64);

      // Record what the history takes at this edge
      history_valid[t] = out_valid;
      history_i[t] = int'(signed'(out_farrow_i));
      history_q[t] = int'(signed'(out_farrow_q));
      edge_count <= t + 1;
    end
  end

  // Stimulus side: outputs sent, and errors returned at the latency
  bit drive_valid [int];
  int drive_cycle = 0;
  int error_scale = 511;
  int mismatch_percent = 0;

  task automatic run_cycles(int cycles);
    for (int count = 0; count < cycles; count++) begin
      int source;
      bit sent;
      bit valid_now;
      valid_now = ($urandom_range(0, 9) < 7);
      out_valid <= valid_now;
      drive_valid[drive_cycle] = valid_now;
      out_farrow_i <= ($urandom_range(0, 9) == 0) ? 12'h800 : 12'($urandom);
      out_farrow_q <= ($urandom_range(0, 9) == 0) ? 12'h7FF : 12'($urandom);
      source = drive_cycle - clamp_latency(int'(latency));
      sent = drive_valid.exists(source) ? drive_valid[source] : 1'b0;
      if ($urandom_range(0, 99) < mismatch_percent) sent = !sent;
      dem_err_valid <= sent;
      dem_err_i <= ($urandom_range(0, 9) == 0) ? 10'h200 : 10'($urandom_range(0, 2 * error_scale) - error_scale);
      dem_err_q <= ($urandom_range(0, 9) == 0) ? 10'h1FF : 10'($urandom_range(0, 2 * error_scale) - error_scale);
      drive_cycle++;
      @(posedge clk);
    end
  endtask

  task automatic go_quiet(int cycles);
    for (int count = 0; count < cycles; count++) begin
      out_valid <= 1'b0;
      dem_err_valid <= 1'b0;
      drive_valid[drive_cycle] = 1'b0;
      drive_cycle++;
      @(posedge clk);
    end
  endtask

  initial begin
    $display("ifc_weight_loop_tb: reset");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    go_quiet(70);

    $display("ifc_weight_loop_tb: initial weight followed until the loop runs");
    init_i <= 16'h0321;
    init_q <= 16'hFFF0;
    go_quiet(5);

    $display("ifc_weight_loop_tb: manual weight");
    init_i <= 16'h1234;
    init_q <= 16'hE000;
    manual <= 1'b1;
    go_quiet(5);
    manual <= 1'b0;
    go_quiet(5);

    $display("ifc_weight_loop_tb: tracking at latency 16, step 4");
    run <= 1'b1;
    error_scale = 40;
    run_cycles(3000);

    for (int choice = 0; choice < 5; choice++) begin
      logic [5:0] value;
      value = (choice == 0) ? 6'd8 : (choice == 1) ? 6'd32 : (choice == 2) ? 6'd3 : (choice == 3) ? 6'd50 : 6'd21;
      go_quiet(70);
      latency <= value;
      go_quiet(4);
      $display("ifc_weight_loop_tb: latency setting %0d", value);
      run_cycles(2000);
    end

    $display("ifc_weight_loop_tb: negated error");
    err_negate <= 1'b1;
    run_cycles(2000);
    err_negate <= 1'b0;

    $display("ifc_weight_loop_tb: mismatched error flags");
    mismatch_percent = 3;
    run_cycles(3000);
    mismatch_percent = 0;

    $display("ifc_weight_loop_tb: loop frozen");
    run <= 1'b0;
    run_cycles(1000);
    run <= 1'b1;

    $display("ifc_weight_loop_tb: restart");
    init_i <= 16'h0400;
    init_q <= 16'hFC00;
    restart <= 1'b1;
    run_cycles(1);
    restart <= 1'b0;
    run_cycles(500);

    $display("ifc_weight_loop_tb: large step into saturation");
    error_scale = 511;
    go_quiet(40);
    step <= 4'd15;
    run_cycles(2000);
    go_quiet(40);
    step <= 4'd0;
    run_cycles(2000);

    go_quiet(70);

    $display("ifc_weight_loop_tb: %0d edges checked, %0d updates, %0d saturated, %0d mismatches", checked, updates, saturations, model_mismatch);
    $display("ifc_weight_loop_tb: every update reached the weight register %0d edges after the error pins were sampled", UPDATE_EDGE + 1);
    if (updates < 1000 || saturations == 0 || model_mismatch == 0) begin
      $display("FAIL coverage too thin");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ifc_weight_loop_tb");
    end else begin
      $display("FAIL ifc_weight_loop_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
