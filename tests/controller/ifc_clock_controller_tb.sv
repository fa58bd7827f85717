// Clock controller testbench
`timescale 1ns/1ps

module ifc_clock_controller_tb;

  // Clock periods and test protocol limits
  localparam real CORE_PERIOD_DEFAULT = 7.142;
  localparam real ADC_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 20.0;
  localparam real CORE_OFFSET = 1.3;
  localparam real ADC_OFFSET = 2.9;
  localparam real QUIET = SCAN_PERIOD;
  localparam real CAPTURE_WINDOW = 4.0 * SCAN_PERIOD;
  localparam int SHIFT_PULSES = 6;
  localparam int PHASE_STEPS = 16;
  localparam int CORE = 0;
  localparam int ADC = 1;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture_adc = 1'b0;
  logic clk_core_out;
  logic clk_adc_out;

  // clk_core period, and the period that the checks expect
  // +core_expect_ns sets only the expectation, so that a run can be seen to
  // fail when the two differ.
  real core_period = CORE_PERIOD_DEFAULT;
  real core_expect;

  ifc_clock_controller u_occ_core (
    .clk_fast(clk_core),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulse_select(~test_capture_adc),
    .clk_out(clk_core_out)
  );

  ifc_clock_controller u_occ_adc (
    .clk_fast(clk_adc),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulse_select(test_capture_adc),
    .clk_out(clk_adc_out)
  );

  // Free-running fast clocks
  initial begin
    #(CORE_OFFSET);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(ADC_OFFSET);
    forever begin
      clk_adc = 1'b1;
      #(ADC_PERIOD / 2.0);
      clk_adc = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  // Edge records of both controller outputs
  real period [2];
  real expected_period [2];
  string unit_name [2];
  logic checking = 1'b0;
  string mode = "func";
  int errors = 0;
  real last_rise [2];
  logic last_rise_func [2];
  real last_fall [2];
  real high_min [2];
  real low_min [2];
  real func_spacing_min [2];
  real func_spacing_max [2];
  int func_rises [2];
  int shift_rises [2];
  int shift_expected = 0;
  int window_rises [2];
  real window_first [2];
  real window_spacing [2];
  real window_start;
  int capture_min [2];
  int capture_max [2];
  real spacing_min [2];
  real spacing_max [2];
  real delay_min [2];
  real delay_max [2];

  function automatic void clear_records();
    for (int unit = 0; unit < 2; unit++) begin
      last_rise[unit] = -1.0;
      last_rise_func[unit] = 1'b0;
      last_fall[unit] = -1.0;
      high_min[unit] = 1.0e9;
      low_min[unit] = 1.0e9;
      func_spacing_min[unit] = 1.0e9;
      func_spacing_max[unit] = 0.0;
      func_rises[unit] = 0;
      shift_rises[unit] = 0;
      capture_min[unit] = 1000;
      capture_max[unit] = -1;
      spacing_min[unit] = 1.0e9;
      spacing_max[unit] = 0.0;
      delay_min[unit] = 1.0e9;
      delay_max[unit] = 0.0;
    end
    shift_expected = 0;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("  FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void record_edge(int unit, logic level);
    real now;
    real width;
    now = $realtime;
    if (!checking) begin
      return;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      fail($sformatf("%s output is unknown", unit_name[unit]));
      return;
    end
    if (level) begin
      if (last_fall[unit] >= 0.0) begin
        width = now - last_fall[unit];
        if (width < low_min[unit]) begin
          low_min[unit] = width;
        end
        if (width < expected_period[unit] / 2.0 - 0.001) begin
          fail($sformatf("%s low for only %0.3f ns", unit_name[unit], width));
        end
      end
      if (mode == "func" && last_rise_func[unit]) begin
        width = now - last_rise[unit];
        if (width < func_spacing_min[unit]) begin
          func_spacing_min[unit] = width;
        end
        if (width > func_spacing_max[unit]) begin
          func_spacing_max[unit] = width;
        end
      end
      if (mode == "func") begin
        func_rises[unit]++;
      end
      if (mode == "shift") begin
        shift_rises[unit]++;
      end
      if (mode == "capture") begin
        if (window_rises[unit] == 0) begin
          window_first[unit] = now - window_start;
        end
        if (window_rises[unit] == 1) begin
          window_spacing[unit] = now - last_rise[unit];
        end
        window_rises[unit]++;
      end
      last_rise[unit] = now;
      last_rise_func[unit] = (mode == "func");
    end else begin
      if (last_rise[unit] >= 0.0) begin
        width = now - last_rise[unit];
        if (width < high_min[unit]) begin
          high_min[unit] = width;
        end
        if (width < expected_period[unit] / 2.0 - 0.001) begin
          fail($sformatf("%s high for only %0.3f ns", unit_name[unit], width));
        end
      end
      last_fall[unit] = now;
    end
  endfunction

  always @(clk_core_out) begin
    record_edge(CORE, clk_core_out);
  end

  always @(clk_adc_out) begin
    record_edge(ADC, clk_adc_out);
  end

  // One test clock pulse
  task automatic scan_pulse();
    clk_scan = 1'b1;
    #(SCAN_PERIOD / 2.0);
    clk_scan = 1'b0;
    #(SCAN_PERIOD / 2.0);
    if (mode == "shift") begin
      shift_expected++;
    end
  endtask

  // Next rising edge of a fast clock after a time
  function automatic real next_edge(int unit, real after);
    real offset;
    real count;
    offset = (unit == CORE) ? CORE_OFFSET : ADC_OFFSET;
    count = $ceil((after - offset) / period[unit]);
    return offset + count * period[unit];
  endfunction

  // Raise scan_en with the test clock quiet around it
  task automatic enter_shift();
    #(QUIET);
    scan_en = 1'b1;
    mode = "shift";
    #(QUIET);
    for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
      scan_pulse();
    end
  endtask

  // Drop scan_en at a set phase of one fast clock, capture, raise it again
  task automatic capture(int unit, real phase, bit late_ring_pulse);
    real change;
    change = next_edge(unit, $realtime + 2.0 * SCAN_PERIOD) + phase;

    // Place the last shift pulse so that the quiet time is exactly one period
    #(change - QUIET - SCAN_PERIOD / 2.0 - $realtime);
    clk_scan = 1'b1;
    #(SCAN_PERIOD / 2.0);
    clk_scan = 1'b0;
    shift_expected++;
    #(QUIET);

    // Open the capture window
    for (int index = 0; index < 2; index++) begin
      window_rises[index] = 0;
      window_first[index] = 0.0;
      window_spacing[index] = 0.0;
    end
    window_start = $realtime;
    mode = "capture";
    scan_en = 1'b0;

    // Pulse the ring domain once, at one end of the window or the other
    if (late_ring_pulse) begin
      #(CAPTURE_WINDOW - QUIET - SCAN_PERIOD / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(QUIET);
    end else begin
      #(QUIET);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(CAPTURE_WINDOW - QUIET - SCAN_PERIOD / 2.0);
    end

    // Close the window
    scan_en = 1'b1;
    mode = "shift";
    check_window(unit, phase);
    #(QUIET);
  endtask

  // Judge one capture window
  function automatic void check_window(int selected, real phase);
    for (int unit = 0; unit < 2; unit++) begin
      int expected;
      expected = (unit == selected) ? 2 : 0;
      if (window_rises[unit] != expected) begin
        fail($sformatf("%s gave %0d pulses in capture, expected %0d",
                       unit_name[unit], window_rises[unit], expected));
      end
      if (window_rises[unit] < capture_min[unit]) begin
        capture_min[unit] = window_rises[unit];
      end
      if (window_rises[unit] > capture_max[unit]) begin
        capture_max[unit] = window_rises[unit];
      end
      if (window_rises[unit] == 2) begin
        if (window_spacing[unit] < spacing_min[unit]) begin
          spacing_min[unit] = window_spacing[unit];
        end
        if (window_spacing[unit] > spacing_max[unit]) begin
          spacing_max[unit] = window_spacing[unit];
        end
        if (window_first[unit] < delay_min[unit]) begin
          delay_min[unit] = window_first[unit];
        end
        if (window_first[unit] > delay_max[unit]) begin
          delay_max[unit] = window_first[unit];
        end
        if (window_spacing[unit] < expected_period[unit] - 0.001 || window_spacing[unit] > expected_period[unit] + 0.001) begin
          fail($sformatf("%s pulses %0.3f ns apart", unit_name[unit], window_spacing[unit]));
        end
      end
    end
    $display("  %4s phase %6.3f ns  pulses core %0d adc %0d  first %7.3f ns  spacing %6.3f ns",
             unit_name[selected], phase, window_rises[CORE], window_rises[ADC],
             window_first[selected], window_spacing[selected]);
  endfunction

  // Summarize one capture selection
  function automatic void summarize(int capture_adc, ref string rows [$]);
    for (int unit = 0; unit < 2; unit++) begin
      string spacing;
      string delay;
      if (capture_max[unit] >= 2) begin
        spacing = $sformatf("%6.3f..%6.3f", spacing_min[unit], spacing_max[unit]);
        delay = $sformatf("%6.3f..%6.3f", delay_min[unit], delay_max[unit]);
      end else begin
        spacing = "      --      ";
        delay = "      --      ";
      end
      rows.push_back($sformatf("  %1d        %4s  %6.3f..%6.3f  %3d/%3d  %1d..%1d   %s  %s  %6.3f  %6.3f",
                               capture_adc, unit_name[unit], func_spacing_min[unit],
                               func_spacing_max[unit], shift_rises[unit], shift_expected,
                               capture_min[unit], capture_max[unit], spacing, delay,
                               high_min[unit], low_min[unit]));
      if (shift_rises[unit] != shift_expected) begin
        fail($sformatf("%s passed %0d of %0d shift pulses", unit_name[unit],
                       shift_rises[unit], shift_expected));
      end
      if (func_spacing_min[unit] < expected_period[unit] - 0.001 || func_spacing_max[unit] > expected_period[unit] + 0.001) begin
        fail($sformatf("%s functional period out of range", unit_name[unit]));
      end
    end
  endfunction

  // Stimulus
  initial begin
    string rows [$];
    void'($value$plusargs("core_period_ns=%f", core_period));
    core_expect = core_period;
    void'($value$plusargs("core_expect_ns=%f", core_expect));
    if (!(core_period > 0.0) || !(core_expect > 0.0)) begin
      $fatal(1, "clk_core period %0.3f ns and expected period %0.3f ns must be positive",
             core_period, core_expect);
    end
    period[CORE] = core_period;
    period[ADC] = ADC_PERIOD;
    expected_period[CORE] = core_expect;
    expected_period[ADC] = ADC_PERIOD;
    unit_name[CORE] = "core";
    unit_name[ADC] = "adc";

    $display("Clock controller simulation: clk_core %0.3f ns, clk_adc %0.3f ns, clk_scan %0.3f ns",
             core_period, ADC_PERIOD, SCAN_PERIOD);
    if (core_expect != core_period) begin
      $display("Checks expect clk_core at %0.3f ns (+core_expect_ns), not at its %0.3f ns",
               core_expect, core_period);
    end
    $display("Protocol: clk_scan low %0.1f ns before and after each scan_en change, capture window %0.1f ns",
             QUIET, CAPTURE_WINDOW);

    for (int capture_adc = 0; capture_adc < 2; capture_adc++) begin
      int selected;
      real phase;
      selected = capture_adc ? ADC : CORE;
      test_capture_adc = capture_adc[0];

      // Functional mode
      $display("test_capture_adc = %0d: functional mode", capture_adc);
      mode = "func";
      test_mode = 1'b0;
      scan_en = 1'b0;
      #(10.0 * ADC_PERIOD);
      clear_records();
      checking = 1'b1;
      #(40.0 * ADC_PERIOD);

      // Test mode, then shift and capture at swept phases
      $display("test_capture_adc = %0d: %0d captures, scan_en falling across one %s period",
               capture_adc, PHASE_STEPS + 2, unit_name[selected]);
      mode = "idle";
      test_mode = 1'b1;
      #(QUIET);
      enter_shift();
      for (int step = 0; step < PHASE_STEPS + 2; step++) begin
        if (step < PHASE_STEPS) begin
          phase = period[selected] * step / PHASE_STEPS;
        end else if (step == PHASE_STEPS) begin
          phase = 0.001;
        end else begin
          phase = period[selected] - 0.001;
        end
        capture(selected, phase, step[0]);
        for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
          scan_pulse();
        end
      end

      // Leave test mode while the test clock is quiet
      #(QUIET);
      mode = "idle";
      test_mode = 1'b0;
      #(QUIET);
      scan_en = 1'b0;
      #(2.0 * ADC_PERIOD);
      mode = "func";
      #(20.0 * ADC_PERIOD);
      checking = 1'b0;
      summarize(capture_adc, rows);
    end

    // Print the table
    $display("");
    $display("  capture  unit  func period ns   shift    capture spacing ns      first pulse ns  high    low");
    foreach (rows[index]) begin
      $display("%s", rows[index]);
    end
    $display("");
    $display("Shift counts pulses passed of clk_scan pulses sent, capture counts pulses per window,");
    $display("first pulse is its delay after the fall of scan_en, high and low are the narrowest");
    $display("levels seen at the output in any mode (at least half the fast period is required).");
    if (errors == 0) begin
      $display("CONTROLLER SIM PASS");
      $finish;
    end else begin
      $display("CONTROLLER SIM FAIL (%0d errors)", errors);
      $fatal(1, "clock controller checks failed");
    end
  end

endmodule
