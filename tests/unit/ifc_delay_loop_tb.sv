// Delay loop unit bench

module ifc_delay_loop_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic manual_delay = 1'b0;
  logic [7:0] manual_delay_main = 8'd8;
  logic [7:0] manual_delay_div = 8'd8;
  logic [7:0] manual_fraction = 8'd0;
  logic [3:0] loop_kp = 4'd3;
  logic [3:0] loop_ki = 4'd6;
  logic acq_load = 1'b0;
  logic confirm_load = 1'b0;
  logic signed [8:0] peak_lag = '0;
  logic run = 1'b0;
  logic window_done = 1'b0;
  logic [30:0] early_mag = '0;
  logic [30:0] late_mag = '0;
  logic [7:0] delay_main;
  logic [7:0] delay_div;
  logic [7:0] fraction;
  logic signed [8:0] tau_int;
  logic loss_of_lock;
  logic out_of_range;

  int errors = 0;
  int lock_losses = 0;
  int range_errors = 0;

  // Bench model of the loop state
  int model_main;
  int model_tau;
  longint model_integral;
  int model_large;
  int expect_losses;
  int expect_ranges;

  ifc_delay_loop dut (
    .clk(clk),
    .rst_n(rst_n),
    .manual_delay(manual_delay),
    .manual_delay_main(manual_delay_main),
    .manual_delay_div(manual_delay_div),
    .manual_fraction(manual_fraction),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .acq_load(acq_load),
    .confirm_load(confirm_load),
    .peak_lag(peak_lag),
    .run(run),
    .window_done(window_done),
    .early_mag(early_mag),
    .late_mag(late_mag),
    .delay_main(delay_main),
    .delay_div(delay_div),
    .fraction(fraction),
    .tau_int(tau_int),
    .loss_of_lock(loss_of_lock),
    .out_of_range(out_of_range)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (loss_of_lock) lock_losses <= lock_losses + 1;
    if (out_of_range) range_errors <= range_errors + 1;
  end

  task automatic expect_delays(input string label, input int main_delay, input int div_delay, input int tau);
    int tau_seen;
    tau_seen = int'(tau_int) * 256 + int'(fraction);
    if (int'(delay_main) != main_delay || int'(delay_div) != div_delay || tau_seen != tau) begin
      errors++;
      $display("ERROR %s: Dm %0d Dd %0d tau %0d, expected %0d %0d %0d", label, delay_main, delay_div, tau_seen,
               main_delay, div_delay, tau);
    end
  endtask

  task automatic pulse_confirm(input int lag);
    @(negedge clk);
    peak_lag = 9'(lag);
    confirm_load = 1'b1;
    @(negedge clk);
    confirm_load = 1'b0;
    @(negedge clk);
    model_main = (lag > 0 ? lag : 0) + 8;
    model_tau = -lag * 256;
    model_integral = 0;
    model_large = 0;
  endtask

  // One window: drive early and late, step the model the same way
  task automatic window(input longint early, input longint late);
    longint total;
    longint scaled;
    int lead;
    int error;
    int step;
    int tau_next;
    int div_next;
    @(negedge clk);
    early_mag = 31'(early);
    late_mag = 31'(late);
    window_done = 1'b1;
    @(negedge clk);
    window_done = 1'b0;
    total = early + late;
    lead = 0;
    for (int position = 0; position < 40; position++) begin
      if (total[position]) lead = position;
    end
    scaled = ((late - early) <<< 8) >>> lead;
    error = (total == 0) ? 0 : ((scaled > 2047) ? 2047 : ((scaled < -2048) ? -2048 : int'(scaled)));
    model_integral = model_integral + longint'(error);
    if (model_integral > 524287) model_integral = 524287;
    if (model_integral < -524288) model_integral = -524288;
    if (error >= 255 || error <= -255) begin
      model_large++;
      if (model_large == 4) begin
        model_large = 0;
        expect_losses++;
      end
    end else begin
      model_large = 0;
    end
    step = (error >>> loop_kp) + int'(model_integral >>> loop_ki);
    tau_next = model_tau - step;
    div_next = model_main + (tau_next >>> 8);
    if (div_next >= 0 && div_next <= 240) begin
      model_tau = tau_next;
    end else begin
      expect_ranges++;
    end
    repeat (10) @(negedge clk);
    expect_delays("window", model_main, model_main + (model_tau >>> 8), model_tau);
  endtask

  initial begin
    $display("delay loop bench");
    expect_losses = 0;
    expect_ranges = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_delays("reset", 8, 8, 0);

    // Manual override, with clamping at 240
    manual_delay = 1'b1;
    manual_delay_main = 8'd20;
    manual_delay_div = 8'd250;
    manual_fraction = 8'd77;
    repeat (2) @(negedge clk);
    expect_delays("manual", 20, 240, 220 * 256 + 77);
    manual_delay_main = 8'd100;
    manual_delay_div = 8'd3;
    repeat (2) @(negedge clk);
    expect_delays("manual negative", 100, 3, -97 * 256 + 77);
    manual_delay = 1'b0;

    // Acquisition start keeps Dm and sets Dd = Dm
    @(negedge clk);
    acq_load = 1'b1;
    @(negedge clk);
    acq_load = 1'b0;
    @(negedge clk);
    expect_delays("acquisition start", 100, 100, 0);

    // Confirmation splits the peak
    pulse_confirm(37);
    expect_delays("confirm +37", 45, 8, -37 * 256);
    pulse_confirm(-128);
    expect_delays("confirm -128", 8, 136, 128 * 256);
    pulse_confirm(128);
    expect_delays("confirm +128", 136, 8, -128 * 256);
    pulse_confirm(0);
    expect_delays("confirm 0", 8, 8, 0);

    // Frozen loop ignores windows
    pulse_confirm(-20);
    window_done = 1'b0;
    @(negedge clk);
    early_mag = 31'd1000;
    late_mag = 31'd5000;
    window_done = 1'b1;
    @(negedge clk);
    window_done = 1'b0;
    repeat (10) @(negedge clk);
    expect_delays("frozen", 8, 28, 20 * 256);

    // Random windows with random gains
    run = 1'b1;
    for (int trial = 0; trial < 400; trial++) begin
      if (trial % 50 == 0) begin
        loop_kp = 4'($urandom_range(0, 8));
        loop_ki = 4'($urandom_range(2, 12));
        pulse_confirm($urandom_range(0, 60) - 30);
      end
      case ($urandom_range(0, 3))
        0: window(longint'($urandom_range(0, 100000)), longint'($urandom_range(0, 100000)));
        1: window(longint'($urandom) & 64'h7FFF_FFFF, longint'($urandom) & 64'h7FFF_FFFF);
        2: window(longint'($urandom_range(0, 3)), longint'($urandom_range(0, 3)));
        default: window(64'd500000 + 64'($urandom_range(0, 1000)), 64'd500000 + 64'($urandom_range(0, 1000)));
      endcase
    end

    // Drive the delay out of range, and lose lock
    loop_kp = 4'd0;
    loop_ki = 4'd0;
    pulse_confirm(0);
    for (int trial = 0; trial < 8; trial++) begin
      window(0, 300000);
    end
    loop_kp = 4'd3;
    loop_ki = 4'd12;
    pulse_confirm(10);
    for (int trial = 0; trial < 9; trial++) begin
      window(200000, 0);
    end

    repeat (5) @(negedge clk);
    $display("delay loop bench: %0d losses of lock (expected %0d), %0d out of range (expected %0d)",
             lock_losses, expect_losses, range_errors, expect_ranges);
    if (lock_losses != expect_losses || range_errors != expect_ranges || expect_losses < 2 || expect_ranges < 1) begin
      errors++;
    end
    $display("delay loop bench: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS ifc_delay_loop_tb");
    end else begin
      $display("FAIL ifc_delay_loop_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
