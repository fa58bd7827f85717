// Correlator bank and peak search unit bench

module ifc_correlator_bank_tb #(
  parameter int LANES = 3
);

  localparam int PASSES = (257 + LANES - 1) / LANES;
  localparam int SWEEP_BOUND = PASSES * (256 + 16);
  localparam int SPAN = (LANES >= 4) ? 2 : 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic discard = 1'b0;
  logic capture_start = 1'b0;
  logic swap = 1'b0;
  logic sweep_start = 1'b0;
  logic track_mode = 1'b0;
  logic [3:0] track_window = 4'd6;
  logic pair_valid = 1'b0;
  logic [11:0] pair_main_i = '0;
  logic [11:0] pair_main_q = '0;
  logic div_push = 1'b0;
  logic [11:0] pair_div_i = '0;
  logic [11:0] pair_div_q = '0;
  logic live_valid = 1'b0;
  logic [11:0] live_main_i = '0;
  logic [11:0] live_main_q = '0;
  logic [11:0] live_div_i = '0;
  logic [11:0] live_div_q = '0;

  logic main_read_enable;
  logic [7:0] main_read_address;
  logic div_read_enable;
  logic [7:0] div_read_address;
  logic [31:0] main_read_data;
  logic [31:0] div_read_data;
  logic capture_busy;
  logic snapshot_ready;
  logic result_valid;
  logic signed [8:0] result_lag;
  logic [26:0] result_mag;
  logic result_mask;
  logic result_last;
  logic sweep_busy;
  logic window_done;
  logic [30:0] early_mag;
  logic [30:0] late_mag;
  logic [30:0] prompt_mag;
  logic sweep_done;
  logic signed [8:0] peak_lag;
  logic [26:0] peak_mag;
  logic [26:0] peak_prev;
  logic [26:0] peak_next;

  int errors = 0;
  int cycle = 0;

  ifc_snapshot u_snapshot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .discard(discard),
    .capture_start(capture_start),
    .swap(swap),
    .pair_valid(pair_valid),
    .main_i(pair_main_i),
    .main_q(pair_main_q),
    .div_push(div_push),
    .div_i(pair_div_i),
    .div_q(pair_div_q),
    .main_read_enable(main_read_enable),
    .main_read_address(main_read_address),
    .div_read_enable(div_read_enable),
    .div_read_address(div_read_address),
    .main_read_data(main_read_data),
    .div_read_data(div_read_data),
    .capture_busy(capture_busy),
    .snapshot_ready(snapshot_ready)
  );

  ifc_correlator_bank #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .track_window(track_window),
    .sweep_start(sweep_start),
    .cancel(discard),
    .track_mode(track_mode),
    .main_read_enable(main_read_enable),
    .main_read_address(main_read_address),
    .div_read_enable(div_read_enable),
    .div_read_address(div_read_address),
    .main_read_data(main_read_data),
    .div_read_data(div_read_data),
    .live_valid(live_valid),
    .live_main_i(live_main_i),
    .live_main_q(live_main_q),
    .live_div_i(live_div_i),
    .live_div_q(live_div_q),
    .result_valid(result_valid),
    .result_lag(result_lag),
    .result_mag(result_mag),
    .result_mask(result_mask),
    .result_last(result_last),
    .sweep_busy(sweep_busy),
    .window_done(window_done),
    .early_mag(early_mag),
    .late_mag(late_mag),
    .prompt_mag(prompt_mag)
  );

  ifc_peak_search u_peak (
    .clk(clk),
    .rst_n(rst_n),
    .start(sweep_start),
    .result_valid(result_valid),
    .result_lag(result_lag),
    .result_mag(result_mag),
    .result_mask(result_mask),
    .result_last(result_last),
    .sweep_done(sweep_done),
    .peak_lag(peak_lag),
    .peak_mag(peak_mag),
    .peak_prev(peak_prev),
    .peak_next(peak_next)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bench copies of the 8-bit samples
  int main_i8 [512];
  int main_q8 [512];
  int div_i8 [512];
  int div_q8 [512];
  longint expect_mag [-128:128];

  function automatic int round_model(input logic [11:0] sample);
    int value;
    value = (int'($signed(sample)) + 8) >>> 4;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value;
  endfunction

  function automatic longint magnitude_model(input longint re, input longint im);
    longint a;
    longint b;
    a = (re < 0) ? -re : re;
    b = (im < 0) ? -im : im;
    return (a >= b) ? a + (b >>> 1) : b + (a >>> 1);
  endfunction

  // Expected sweep, exact sums over n = 128 .. 383
  task automatic compute_sweep();
    for (int lag = -128; lag <= 128; lag++) begin
      longint re;
      longint im;
      re = 0;
      im = 0;
      for (int n = 128; n < 384; n++) begin
        re += main_i8[n] * div_i8[n + lag] + main_q8[n] * div_q8[n + lag];
        im += main_q8[n] * div_i8[n + lag] - main_i8[n] * div_q8[n + lag];
      end
      expect_mag[lag] = magnitude_model(re, im);
    end
  endtask

  // Main is random; diversity is main late by delay plus a little noise
  task automatic make_snapshot(input int delay, input int noise, input bit flat);
    logic [11:0] source_i [-200:800];
    logic [11:0] source_q [-200:800];
    for (int k = -200; k <= 800; k++) begin
      source_i[k] = 12'($urandom_range(0, 4095));
      source_q[k] = 12'($urandom_range(0, 4095));
      if ($urandom_range(0, 40) == 0) source_i[k] = 12'h7FF;
      if ($urandom_range(0, 40) == 0) source_q[k] = 12'h800;
      if (flat) begin
        source_i[k] = 12'd300;
        source_q[k] = -12'd200;
      end
    end
    @(negedge clk);
    capture_start = 1'b1;
    @(negedge clk);
    capture_start = 1'b0;
    for (int k = 0; k < 512; k++) begin
      logic [11:0] di;
      logic [11:0] dq;
      while ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
      di = source_i[k - delay] + 12'($urandom_range(0, noise));
      dq = source_q[k - delay] - 12'($urandom_range(0, noise));
      pair_valid = 1'b1;
      div_push = 1'b1;
      pair_main_i = source_i[k];
      pair_main_q = source_q[k];
      pair_div_i = di;
      pair_div_q = dq;
      main_i8[k] = round_model(source_i[k]);
      main_q8[k] = round_model(source_q[k]);
      div_i8[k] = round_model(di);
      div_q8[k] = round_model(dq);
      @(negedge clk);
      pair_valid = 1'b0;
      div_push = 1'b0;
    end
    while (!snapshot_ready) begin
      @(negedge clk);
    end
  endtask

  // Run one sweep and check every result against the formula
  task automatic run_sweep(input int delay, input int expected_peak, input bit flat);
    int start_cycle;
    int elapsed;
    int next_lag;
    int best_lag;
    longint best;
    int results;
    int masked;
    int lasts;
    make_snapshot(delay, flat ? 0 : 3, flat);
    compute_sweep();
    best = -1;
    best_lag = 0;
    for (int lag = -128; lag <= 128; lag++) begin
      if (expect_mag[lag] > best) begin
        best = expect_mag[lag];
        best_lag = lag;
      end
    end
    swap = 1'b1;
    sweep_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    swap = 1'b0;
    sweep_start = 1'b0;
    next_lag = -128;
    results = 0;
    masked = 0;
    lasts = 0;
    while (!sweep_done) begin
      @(posedge clk);
      #1;
      if (result_valid) begin
        if (result_last) lasts++;
        if (result_mask) begin
          masked++;
          if (result_lag <= 128) begin
            errors++;
            $display("ERROR masked lag %0d", result_lag);
          end
        end else begin
          results++;
          if (int'(result_lag) != next_lag) begin
            errors++;
            $display("ERROR lag %0d arrived, expected %0d", result_lag, next_lag);
          end
          if (longint'(result_mag) != expect_mag[result_lag]) begin
            errors++;
            if (errors < 20) $display("ERROR lag %0d magnitude %0d, expected %0d", result_lag, result_mag, expect_mag[result_lag]);
          end
          next_lag = int'(result_lag) + 1;
        end
      end
      if (cycle - start_cycle > 2 * SWEEP_BOUND) begin
        errors++;
        $display("ERROR sweep did not finish");
        break;
      end
    end
    elapsed = cycle - start_cycle;
    if (results != 257 || masked != PASSES * LANES - 257 || lasts != 1) begin
      errors++;
      $display("ERROR %0d results, %0d masked, %0d last flags", results, masked, lasts);
    end
    if (peak_lag != 9'(expected_peak) || best_lag != expected_peak) begin
      errors++;
      $display("ERROR peak at %0d, bench maximum at %0d, expected %0d", peak_lag, best_lag, expected_peak);
    end
    if (longint'(peak_mag) != best
        || longint'(peak_prev) != ((best_lag > -128) ? expect_mag[best_lag - 1] : 0)
        || longint'(peak_next) != ((best_lag < 128) ? expect_mag[best_lag + 1] : 0)) begin
      errors++;
      $display("ERROR peak magnitudes %0d %0d %0d", peak_mag, peak_prev, peak_next);
    end
    if (elapsed > SWEEP_BOUND) begin
      errors++;
      $display("ERROR sweep took %0d cycles, bound %0d", elapsed, SWEEP_BOUND);
    end
    $display("sweep delay %0d: peak %0d magnitude %0d (prev %0d, next %0d), %0d cycles of %0d allowed",
             delay, peak_lag, peak_mag, peak_prev, peak_next, elapsed, SWEEP_BOUND);
  endtask

  // Tracking: compare early, late and prompt with the formula per window
  task automatic run_tracking(input int delay, input int windows, input int window_setting);
    int window_length;
    int total;
    int base_index;
    logic [11:0] live_m_i [$];
    logic [11:0] live_m_q [$];
    logic [11:0] live_d_i [$];
    logic [11:0] live_d_q [$];
    int checked;
    track_window = 4'(window_setting);
    window_length = 1 << ((window_setting < 6) ? 6 : ((window_setting > 14) ? 14 : window_setting));
    total = 8 + windows * window_length + 8;
    for (int k = 0; k < total + 8; k++) begin
      live_m_i.push_back(12'($urandom));
      live_m_q.push_back(12'($urandom));
    end
    for (int k = 0; k < total + 8; k++) begin
      live_d_i.push_back((k >= delay) ? live_m_i[k - delay] : 12'd0);
      live_d_q.push_back((k >= delay) ? live_m_q[k - delay] : 12'd0);
    end
    // Preload the live taps before tracking starts
    base_index = 8;
    for (int k = 0; k < base_index; k++) begin
      @(negedge clk);
      live_valid = 1'b1;
      live_main_i = live_m_i[k];
      live_main_q = live_m_q[k];
      live_div_i = live_d_i[k];
      live_div_q = live_d_q[k];
    end
    @(negedge clk);
    live_valid = 1'b0;
    repeat (4) @(negedge clk);
    track_mode = 1'b1;
    checked = 0;
    fork
      begin
        for (int k = base_index; k < total; k++) begin
          @(negedge clk);
          live_valid = 1'b0;
          while ($urandom_range(0, 2) == 0) begin
            @(negedge clk);
          end
          live_valid = 1'b1;
          live_main_i = live_m_i[k];
          live_main_q = live_m_q[k];
          live_div_i = live_d_i[k];
          live_div_q = live_d_q[k];
        end
        @(negedge clk);
        live_valid = 1'b0;
      end
      begin
        for (int window = 0; window < windows; window++) begin
          longint re [-2:2];
          longint im [-2:2];
          longint expect_value [-2:2];
          for (int lag = -2; lag <= 2; lag++) begin
            re[lag] = 0;
            im[lag] = 0;
          end
          for (int n = base_index + window * window_length; n < base_index + (window + 1) * window_length; n++) begin
            int mi;
            int mq;
            mi = round_model(live_m_i[n - SPAN]);
            mq = round_model(live_m_q[n - SPAN]);
            for (int lag = -SPAN; lag <= SPAN; lag++) begin
              int di;
              int dq;
              di = round_model(live_d_i[n - SPAN + lag]);
              dq = round_model(live_d_q[n - SPAN + lag]);
              re[lag] += mi * di + mq * dq;
              im[lag] += mq * di - mi * dq;
            end
          end
          for (int lag = -2; lag <= 2; lag++) begin
            expect_value[lag] = magnitude_model(re[lag], im[lag]);
          end
          @(posedge clk);
          while (!window_done) begin
            @(posedge clk);
          end
          #1;
          checked++;
          if (longint'(early_mag) != expect_value[-1] || longint'(late_mag) != expect_value[1]
              || (LANES >= 3 && longint'(prompt_mag) != expect_value[0])) begin
            errors++;
            $display("ERROR window %0d: early %0d late %0d prompt %0d, expected %0d %0d %0d", window,
                     early_mag, late_mag, prompt_mag, expect_value[-1], expect_value[1], expect_value[0]);
          end
        end
      end
    join
    $display("tracking delay %0d, window %0d samples: %0d windows checked, last early %0d late %0d prompt %0d",
             delay, window_length, checked, early_mag, late_mag, prompt_mag);
    track_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    $display("correlator bank bench, %0d lanes, %0d passes, sweep bound %0d cycles", LANES, PASSES, SWEEP_BOUND);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_sweep(37, 37, 1'b0);
    run_sweep(-128, -128, 1'b0);
    run_sweep(128, 128, 1'b0);
    run_sweep(-1, -1, 1'b0);

    // Equal magnitudes everywhere: the smallest lag wins
    run_sweep(0, -128, 1'b1);

    // Cancel a sweep in mid-flight, then sweep again
    make_snapshot(5, 0, 1'b0);
    swap = 1'b1;
    sweep_start = 1'b1;
    @(negedge clk);
    swap = 1'b0;
    sweep_start = 1'b0;
    repeat (3000) @(negedge clk);
    discard = 1'b1;
    @(negedge clk);
    discard = 1'b0;
    repeat (40) @(negedge clk);
    if (sweep_busy || result_valid) begin
      errors++;
      $display("ERROR cancel left the sweep running");
    end
    run_sweep(-60, -60, 1'b0);

    run_tracking(1, 3, 6);
    run_tracking(0, 2, 3);
    run_tracking(-1, 2, 7);

    $display("correlator bank bench: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS ifc_correlator_bank_tb");
    end else begin
      $display("FAIL ifc_correlator_bank_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
