// Supervisor unit bench

module ifc_supervisor_tb;

  import ifc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic acq_enable = 1'b1;
  logic track_enable = 1'b1;
  logic lms_enable = 1'b1;
  logic manual_delay = 1'b0;
  logic reacquire_toggle = 1'b0;
  logic settings_ready = 1'b0;
  logic adc_clear = 1'b0;
  logic pair_valid = 1'b0;
  logic fade = 1'b0;
  logic snapshot_ready = 1'b0;
  logic sweep_done = 1'b0;
  logic signed [8:0] peak_lag = '0;
  logic loss_of_lock = 1'b0;
  logic out_of_range = 1'b0;

  logic [2:0] state;
  logic locked;
  logic [15:0] acquisitions;
  logic acq_start;
  logic acq_abort;
  logic reader_clear;
  logic capture_start;
  logic snapshot_swap;
  logic sweep_start;
  logic confirm;
  logic track_mode;
  logic track_run;
  logic weight_run;
  logic weight_restart;

  int errors = 0;
  int pairs_since_clear = 0;
  int capture_pairs = -1;
  int sweep_timer = -1;
  int sweeps = 0;
  int confirms = 0;
  int starts = 0;
  int lag_script [$];

  ifc_supervisor dut (
    .clk(clk),
    .rst_n(rst_n),
    .acq_enable(acq_enable),
    .track_enable(track_enable),
    .lms_enable(lms_enable),
    .manual_delay(manual_delay),
    .reacquire_toggle(reacquire_toggle),
    .settings_ready(settings_ready),
    .adc_clear(adc_clear),
    .pair_valid(pair_valid),
    .fade(fade),
    .snapshot_ready(snapshot_ready),
    .sweep_done(sweep_done),
    .peak_lag(peak_lag),
    .loss_of_lock(loss_of_lock),
    .out_of_range(out_of_range),
    .state(state),
    .locked(locked),
    .acquisitions(acquisitions),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .reader_clear(reader_clear),
    .capture_start(capture_start),
    .snapshot_swap(snapshot_swap),
    .sweep_start(sweep_start),
    .confirm(confirm),
    .track_mode(track_mode),
    .track_run(track_run),
    .weight_run(weight_run),
    .weight_restart(weight_restart)
  );

  always #5 clk = ~clk;

  // Reader: a pair every other cycle
  always @(posedge clk) begin
    pair_valid <= !pair_valid;
  end

  // Snapshot and sweep stand-ins
  always @(posedge clk) begin
    sweep_done <= 1'b0;
    if (acq_start) starts++;
    if (confirm) confirms++;
    if (reader_clear) pairs_since_clear = 0;
    else if (pair_valid) pairs_since_clear++;
    if (capture_start && capture_pairs < 0 && !snapshot_swap) begin
      if (pairs_since_clear != 8) begin
        errors++;
        $display("ERROR capture started after %0d pairs", pairs_since_clear);
      end
    end
    if (acq_abort) begin
      capture_pairs = -1;
      snapshot_ready <= 1'b0;
      sweep_timer = -1;
    end else begin
      if (snapshot_swap) snapshot_ready <= 1'b0;
      if (capture_start) capture_pairs = 0;
      else if (capture_pairs >= 0 && pair_valid) begin
        capture_pairs++;
        if (capture_pairs == 40) begin
          snapshot_ready <= 1'b1;
          capture_pairs = -1;
        end
      end
      if (sweep_start) sweep_timer = 120;
      else if (sweep_timer > 0) sweep_timer--;
      else if (sweep_timer == 0) begin
        sweep_timer = -1;
        sweep_done <= 1'b1;
        sweeps++;
        peak_lag <= 9'(lag_script.size() > 0 ? lag_script.pop_front() : 0);
      end
    end
  end

  task automatic expect_state(input string label, input logic [2:0] value, input logic lock_value);
    if (state != value || locked != lock_value || track_mode != lock_value) begin
      errors++;
      $display("ERROR %s: state %0d locked %b track_mode %b, expected %0d %b", label, state, locked, track_mode, value, lock_value);
    end else begin
      $display("%s: state %0d locked %b acquisitions %0d", label, state, locked, acquisitions);
    end
  endtask

  task automatic wait_state(input logic [2:0] value, input int limit);
    for (int count = 0; count < limit && state != value; count++) begin
      @(negedge clk);
    end
  endtask

  initial begin
    $display("supervisor bench");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    expect_state("before the first bank", STATE_IDLE, 1'b0);

    // First bank: acquire, disagree once, then confirm
    lag_script = '{10, 14, 15};
    settings_ready = 1'b1;
    @(negedge clk);
    @(negedge clk);
    expect_state("acquisition start", STATE_ACQUIRE, 1'b0);
    wait_state(STATE_CONFIRM, 2000);
    expect_state("first sweep done", STATE_CONFIRM, 1'b0);
    wait_state(STATE_TRACK, 2000);
    expect_state("confirmed", STATE_TRACK, 1'b1);
    @(negedge clk);
    if (sweeps != 3 || confirms != 1 || acquisitions != 16'd1) begin
      errors++;
      $display("ERROR %0d sweeps, %0d confirms, %0d acquisitions", sweeps, confirms, acquisitions);
    end
    if (!track_run || !weight_run) begin
      errors++;
      $display("ERROR loops not running in tracking");
    end
    track_enable = 1'b0;
    lms_enable = 1'b0;
    #1;
    if (track_run || weight_run) begin
      errors++;
      $display("ERROR loops ignore their enables");
    end
    track_enable = 1'b1;
    lms_enable = 1'b1;

    // Fade in tracking freezes both loops and keeps the lock
    @(negedge clk);
    fade = 1'b1;
    #1;
    if (weight_run) begin
      errors++;
      $display("ERROR weight loop runs in a fade");
    end
    @(negedge clk);
    expect_state("fade in tracking", STATE_FADE, 1'b1);
    if (track_run || weight_run) begin
      errors++;
      $display("ERROR loops run in a fade");
    end
    repeat (10) @(negedge clk);
    fade = 1'b0;
    @(negedge clk);
    expect_state("recovered in tracking", STATE_TRACK, 1'b1);

    // Reacquire command
    reacquire_toggle = ~reacquire_toggle;
    @(negedge clk);
    @(negedge clk);
    expect_state("reacquire", STATE_ACQUIRE, 1'b0);

    // Fade during confirmation restarts acquisition on recovery
    lag_script = '{-50};
    wait_state(STATE_CONFIRM, 2000);
    expect_state("second acquisition", STATE_CONFIRM, 1'b0);
    fade = 1'b1;
    @(negedge clk);
    @(negedge clk);
    expect_state("fade in confirmation", STATE_FADE, 1'b0);
    repeat (300) @(negedge clk);
    fade = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_state("recovered in confirmation", STATE_ACQUIRE, 1'b0);
    if (acquisitions != 16'd3) begin
      errors++;
      $display("ERROR acquisitions %0d, expected 3", acquisitions);
    end

    // Loss of lock and range errors restart acquisition
    lag_script = '{-3, -2};
    wait_state(STATE_TRACK, 3000);
    expect_state("confirmed again", STATE_TRACK, 1'b1);
    loss_of_lock = 1'b1;
    @(negedge clk);
    loss_of_lock = 1'b0;
    @(negedge clk);
    expect_state("loss of lock", STATE_ACQUIRE, 1'b0);
    lag_script = '{100, 101};
    wait_state(STATE_TRACK, 3000);
    out_of_range = 1'b1;
    @(negedge clk);
    out_of_range = 1'b0;
    @(negedge clk);
    expect_state("out of range", STATE_ACQUIRE, 1'b0);

    // Converter reset restarts acquisition once
    repeat (20) @(negedge clk);
    adc_clear = 1'b1;
    repeat (10) @(negedge clk);
    adc_clear = 1'b0;
    @(negedge clk);
    if (acquisitions != 16'd6) begin
      errors++;
      $display("ERROR acquisitions %0d after the converter reset, expected 6", acquisitions);
    end

    // Disable and manual delay park the supervisor
    acq_enable = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_state("disabled", STATE_IDLE, 1'b0);
    reacquire_toggle = ~reacquire_toggle;
    repeat (5) @(negedge clk);
    expect_state("reacquire ignored in idle", STATE_IDLE, 1'b0);
    acq_enable = 1'b1;
    manual_delay = 1'b1;
    repeat (5) @(negedge clk);
    expect_state("manual delay", STATE_IDLE, 1'b0);
    manual_delay = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_state("enabled again", STATE_ACQUIRE, 1'b0);

    if (starts != int'(acquisitions)) begin
      errors++;
      $display("ERROR %0d start pulses against a count of %0d", starts, acquisitions);
    end
    $display("supervisor bench: %0d sweeps, %0d confirms, %0d acquisitions, %0d errors", sweeps, confirms, acquisitions, errors);
    if (errors == 0) begin
      $display("PASS ifc_supervisor_tb");
    end else begin
      $display("FAIL ifc_supervisor_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
