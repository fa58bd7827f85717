// Four-SRAM snapshot and correlator bank unit bench

module ifc_snapshot_4sram_tb;

  localparam int LANES = 2;
  localparam int PASSES = (257 + LANES - 1) / LANES;
  localparam int SWEEP_BOUND = PASSES * (256 + 16);
  localparam int SPAN = 1;
  localparam realtime CLOCK_PERIOD = 7.142ns;

  // The block's 33,166 cycles from start to peak, one idle cycle at each of
  // the 128 pass boundaries and one more cycle of snapshot read latency
  localparam int SWEEP_CYCLES = 33166 + (PASSES - 1) + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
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
  int sweeps = 0;
  int word_checks = 0;

  ifc_snapshot u_snapshot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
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

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count the writes that waited a cycle for a read of the same macro
  int main_waits = 0;
  int div_waits = 0;

  always @(posedge clk) begin
    if (test_mode === 1'b0 && u_snapshot.main_write_wait === 1'b1) main_waits++;
    if (test_mode === 1'b0 && u_snapshot.div_write_wait === 1'b1) div_waits++;
  end

  // Bench copies of the 8-bit samples of the two snapshots in flight
  int main_i8 [2][512];
  int main_q8 [2][512];
  int div_i8 [2][512];
  int div_q8 [2][512];
  longint expect_mag [-128:128];

  // Expected content of both halves of each macro, and the half that the
  // next capture writes (read_select starts at 0)
  logic [31:0] expect_main_word [2][256];
  logic [31:0] expect_div_word [2][256];
  int write_half = 1;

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

  function automatic logic [15:0] packed_sample(input int i8, input int q8);
    return {8'(q8), 8'(i8)};
  endfunction

  // Expected sweep of one snapshot, exact sums over n = 128 .. 383
  task automatic compute_sweep(input int slot);
    for (int lag = -128; lag <= 128; lag++) begin
      longint re;
      longint im;
      re = 0;
      im = 0;
      for (int n = 128; n < 384; n++) begin
        re += main_i8[slot][n] * div_i8[slot][n + lag] + main_q8[slot][n] * div_q8[slot][n + lag];
        im += main_q8[slot][n] * div_i8[slot][n + lag] - main_i8[slot][n] * div_q8[slot][n + lag];
      end
      expect_mag[lag] = magnitude_model(re, im);
    end
  endtask

  // Compare both halves of both macros with the words the bench expects
  task automatic check_macros(input string what);
    int mismatches;
    mismatches = 0;
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 256; word++) begin
        logic [31:0] main_word;
        logic [31:0] div_word;
        main_word = u_snapshot.u_snap_main.u_macro.memory[{half[0], word[7:0]}];
        div_word = u_snapshot.u_snap_div.u_macro.memory[{half[0], word[7:0]}];
        if (expect_main_word[half][word] === 'x) begin
          continue;
        end
        word_checks++;
        if (main_word !== expect_main_word[half][word] || div_word !== expect_div_word[half][word]) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("ERROR %s: half %0d word %0d holds %h %h, expected %h %h", what, half, word, main_word,
                     div_word, expect_main_word[half][word], expect_div_word[half][word]);
          end
        end
      end
    end
    if (mismatches > 0) begin
      errors++;
      $display("ERROR %s: %0d words differ", what, mismatches);
    end
  endtask

  // Start a capture: main is random, diversity is main late by delay plus
  // a little noise. A gap rate of 0 gives a pair every cycle, so that every
  // other cycle writes a word and most writes meet a read.
  task automatic capture(input int slot, input int delay, input int noise, input bit flat, input int gap_rate);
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
    capture_start = 1'b1;
    @(negedge clk);
    capture_start = 1'b0;
    for (int k = 0; k < 512; k++) begin
      logic [11:0] di;
      logic [11:0] dq;
      while (gap_rate > 0 && $urandom_range(0, gap_rate) == 0) begin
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
      main_i8[slot][k] = round_model(source_i[k]);
      main_q8[slot][k] = round_model(source_q[k]);
      div_i8[slot][k] = round_model(di);
      div_q8[slot][k] = round_model(dq);
      @(negedge clk);
      pair_valid = 1'b0;
      div_push = 1'b0;
    end
  endtask

  // Wait for the capture to finish and check the half it wrote
  task automatic finish_capture(input int slot);
    int waited;
    waited = 0;
    while (snapshot_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (snapshot_ready !== 1'b1) begin
      errors++;
      $display("ERROR capture of slot %0d not ready", slot);
    end
    for (int word = 0; word < 256; word++) begin
      expect_main_word[write_half][word] = {packed_sample(main_i8[slot][2 * word + 1], main_q8[slot][2 * word + 1]),
                                            packed_sample(main_i8[slot][2 * word], main_q8[slot][2 * word])};
      expect_div_word[write_half][word] = {packed_sample(div_i8[slot][2 * word + 1], div_q8[slot][2 * word + 1]),
                                           packed_sample(div_i8[slot][2 * word], div_q8[slot][2 * word])};
    end
    check_macros($sformatf("capture of slot %0d", slot));
  endtask

  // Swap and start a sweep in one cycle, as the supervisor does
  task automatic start_sweep(output int start_cycle);
    @(negedge clk);
    if (snapshot_ready === 1'b1) begin
      write_half = 1 - write_half;
    end
    start_cycle = cycle;
    swap = 1'b1;
    sweep_start = 1'b1;
    @(negedge clk);
    swap = 1'b0;
    sweep_start = 1'b0;
  endtask

  // Check every result of a sweep against the formula
  task automatic check_sweep(input int slot, input int expected_peak, input int start_cycle);
    int elapsed;
    int next_lag;
    int best_lag;
    longint best;
    int results;
    int masked;
    int lasts;
    best = -1;
    best_lag = 0;
    for (int lag = -128; lag <= 128; lag++) begin
      if (expect_mag[lag] > best) begin
        best = expect_mag[lag];
        best_lag = lag;
      end
    end
    next_lag = -128;
    results = 0;
    masked = 0;
    lasts = 0;
    while (sweep_done !== 1'b1) begin
      @(posedge clk);
      #1;
      if (result_valid === 1'b1) begin
        if (result_last === 1'b1) lasts++;
        if (result_mask === 1'b1) begin
          masked++;
          if (result_lag <= 128) begin
            errors++;
            $display("ERROR masked lag %0d", result_lag);
          end
        end else begin
          results++;
          if ($isunknown(result_lag) || int'(result_lag) != next_lag) begin
            errors++;
            $display("ERROR lag %0d arrived, expected %0d", result_lag, next_lag);
          end
          if ($isunknown({result_lag, result_mag}) || longint'(result_mag) != expect_mag[result_lag]) begin
            errors++;
            if (errors < 20) $display("ERROR lag %0d magnitude %0d, expected %0d", result_lag, result_mag, expect_mag[result_lag]);
          end
          next_lag = int'(result_lag) + 1;
        end
      end else if (result_valid !== 1'b0) begin
        errors++;
        $display("ERROR result_valid unknown in cycle %0d", cycle);
      end
      if (cycle - start_cycle > 2 * SWEEP_BOUND) begin
        errors++;
        $display("ERROR sweep did not finish");
        break;
      end
    end
    elapsed = cycle - start_cycle;
    sweeps++;
    if (results != 257 || masked != PASSES * LANES - 257 || lasts != 1) begin
      errors++;
      $display("ERROR %0d results, %0d masked, %0d last flags", results, masked, lasts);
    end
    if (peak_lag !== 9'(expected_peak) || best_lag != expected_peak) begin
      errors++;
      $display("ERROR peak at %0d, bench maximum at %0d, expected %0d", peak_lag, best_lag, expected_peak);
    end
    if ($isunknown({peak_mag, peak_prev, peak_next}) || longint'(peak_mag) != best
        || longint'(peak_prev) != ((best_lag > -128) ? expect_mag[best_lag - 1] : 0)
        || longint'(peak_next) != ((best_lag < 128) ? expect_mag[best_lag + 1] : 0)) begin
      errors++;
      $display("ERROR peak magnitudes %0d %0d %0d", peak_mag, peak_prev, peak_next);
    end
    if (elapsed != SWEEP_CYCLES || elapsed > SWEEP_BOUND) begin
      errors++;
      $display("ERROR sweep took %0d cycles, expected %0d (bound %0d)", elapsed, SWEEP_CYCLES, SWEEP_BOUND);
    end
    $display("sweep of slot %0d: peak %0d magnitude %0d (prev %0d, next %0d), %0d cycles", slot, peak_lag, peak_mag,
             peak_prev, peak_next, elapsed);
  endtask

  // Sweep one snapshot while the next is captured, as in acquisition
  task automatic sweep_and_capture(input int slot, input int expected_peak, input int next_delay,
                                   input bit next_flat, input int gap_rate);
    int start_cycle;
    compute_sweep(slot);
    start_sweep(start_cycle);
    fork
      check_sweep(slot, expected_peak, start_cycle);
      begin
        capture(1 - slot, next_delay, next_flat ? 0 : 3, next_flat, gap_rate);
        finish_capture(1 - slot);
      end
    join
  endtask

  // Tracking: compare early and late with the formula per window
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
          longint re [-1:1];
          longint im [-1:1];
          longint expect_value [-1:1];
          for (int lag = -1; lag <= 1; lag++) begin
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
          for (int lag = -1; lag <= 1; lag++) begin
            expect_value[lag] = magnitude_model(re[lag], im[lag]);
          end
          @(posedge clk);
          while (window_done !== 1'b1) begin
            @(posedge clk);
          end
          #1;
          checked++;
          if ($isunknown({early_mag, late_mag}) || longint'(early_mag) != expect_value[-1]
              || longint'(late_mag) != expect_value[1]) begin
            errors++;
            $display("ERROR window %0d: early %0d late %0d, expected %0d %0d", window, early_mag, late_mag,
                     expect_value[-1], expect_value[1]);
          end
        end
      end
    join
    $display("tracking delay %0d, window %0d samples: %0d windows checked, last early %0d late %0d", delay,
             window_length, checked, early_mag, late_mag);
    track_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Cancel the sweep and any capture, and check that nothing is left running
  task automatic cancel(input string what);
    discard = 1'b1;
    @(negedge clk);
    discard = 1'b0;
    repeat (40) @(negedge clk);
    if (sweep_busy !== 1'b0 || result_valid !== 1'b0 || capture_busy !== 1'b0 || snapshot_ready !== 1'b0) begin
      errors++;
      $display("ERROR %s: cancel left sweep_busy %b result_valid %b capture_busy %b snapshot_ready %b", what,
               sweep_busy, result_valid, capture_busy, snapshot_ready);
    end
  endtask

  initial begin
    int start_cycle;
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 256; word++) begin
        expect_main_word[half][word] = 'x;
        expect_div_word[half][word] = 'x;
      end
    end

    $display("four-SRAM snapshot bench, %0d lanes, %0d passes, clk %0.3f ns, sweep %0d cycles", LANES, PASSES,
             CLOCK_PERIOD, SWEEP_CYCLES);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // First snapshot alone, then sweeps each overlapped by the next capture
    capture(0, 37, 3, 1'b0, 3);
    finish_capture(0);
    sweep_and_capture(0, 37, -128, 1'b0, 0);
    sweep_and_capture(1, -128, 128, 1'b0, 3);
    sweep_and_capture(0, 128, -1, 1'b0, 0);
    sweep_and_capture(1, -1, 0, 1'b1, 2);

    // Equal magnitudes everywhere: the smallest lag wins
    sweep_and_capture(0, -128, 5, 1'b0, 0);

    // Cancel a sweep in mid-flight after its capture, then capture and
    // sweep again
    start_sweep(start_cycle);
    fork
      capture(0, -60, 3, 1'b0, 3);
      repeat (3000) @(negedge clk);
    join
    cancel("cancel in mid-sweep");
    capture(0, -60, 3, 1'b0, 0);
    finish_capture(0);
    sweep_and_capture(0, -60, 90, 1'b0, 3);

    // Hold test_mode high over a capture and part of a sweep: the macros
    // must stay idle and keep their content
    $display("test_mode high over a capture and a sweep");
    start_sweep(start_cycle);
    repeat (20) @(negedge clk);
    test_mode = 1'b1;
    fork
      capture(0, 11, 3, 1'b0, 0);
      repeat (2000) @(negedge clk);
    join
    test_mode = 1'b0;
    check_macros("test_mode");
    cancel("cancel after test_mode");
    capture(0, 11, 3, 1'b0, 2);
    finish_capture(0);
    sweep_and_capture(0, 11, 0, 1'b0, 0);

    run_tracking(1, 3, 6);
    run_tracking(0, 2, 3);
    run_tracking(-1, 2, 7);

    $display("four-SRAM snapshot bench: %0d sweeps, %0d macro words checked, %0d and %0d writes waited for a read, %0d errors",
             sweeps, word_checks, main_waits, div_waits, errors);
    if (main_waits == 0 || div_waits == 0) begin
      errors++;
      $display("ERROR no write met a read on one of the macros");
    end
    if (errors == 0 && sweeps == 7) begin
      $display("PASS ifc_snapshot_4sram_tb");
    end else begin
      $display("FAIL ifc_snapshot_4sram_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
