// Power and fade unit bench

module ifc_power_detect_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] power_shift = 4'd4;
  logic [15:0] fade_level = 16'd256;
  logic [15:0] recover_level = 16'd512;
  logic [15:0] recover_holdoff = 16'd20;
  logic pair_valid = 1'b0;
  logic [11:0] main_i = '0;
  logic [11:0] main_q = '0;
  logic div_push = 1'b0;
  logic [11:0] div_i = '0;
  logic [11:0] div_q = '0;
  logic [15:0] power_main;
  logic [15:0] power_div;
  logic fade;

  longint model_main;
  longint model_div;
  bit     model_fade;
  int     model_count;
  int     errors = 0;
  int     checks = 0;
  int     fades = 0;
  int     recoveries = 0;

  ifc_power_detect dut (
    .clk(clk),
    .rst_n(rst_n),
    .power_shift(power_shift),
    .fade_level(fade_level),
    .recover_level(recover_level),
    .recover_holdoff(recover_holdoff),
    .pair_valid(pair_valid),
    .main_i(main_i),
    .main_q(main_q),
    .div_push(div_push),
    .div_i(div_i),
    .div_q(div_q),
    .power_main(power_main),
    .power_div(power_div),
    .fade(fade)
  );

  always #5 clk = ~clk;

  function automatic longint average_model(input longint accumulated, input longint power, input int amount);
    int shift;
    shift = (amount == 0) ? 1 : ((amount > 12) ? 12 : amount);
    return accumulated + (((power <<< 8) - accumulated) >>> shift);
  endfunction

  function automatic logic [11:0] scaled_sample(input int amplitude);
    return 12'($urandom_range(0, 2 * amplitude) - amplitude);
  endfunction

  // Send one pair; diversity is pushed with it or a few cycles earlier
  task automatic send(input int amplitude_main, input int amplitude_div, input int gap);
    longint square_main;
    longint square_div;
    bit early;
    early = ($urandom_range(0, 3) == 0);
    div_i = scaled_sample(amplitude_div);
    div_q = scaled_sample(amplitude_div);
    if (early) begin
      div_push = 1'b1;
      @(negedge clk);
      div_push = 1'b0;
    end else begin
      div_push = 1'b1;
    end
    main_i = scaled_sample(amplitude_main);
    main_q = scaled_sample(amplitude_main);
    pair_valid = 1'b1;
    @(negedge clk);
    pair_valid = 1'b0;
    div_push = 1'b0;
    square_main = longint'($signed(main_i)) * $signed(main_i) + longint'($signed(main_q)) * $signed(main_q);
    square_div = longint'($signed(div_i)) * $signed(div_i) + longint'($signed(div_q)) * $signed(div_q);
    model_main = average_model(model_main, square_main, int'(power_shift));
    model_div = average_model(model_div, square_div, int'(power_shift));
    if (!model_fade) begin
      model_count = 0;
      if ((model_main >>> 16) < fade_level || (model_div >>> 16) < fade_level) model_fade = 1'b1;
    end else if ((model_main >>> 16) >= recover_level && (model_div >>> 16) >= recover_level) begin
      if (model_count + 1 >= int'(recover_holdoff)) begin
        model_count = 0;
        model_fade = 1'b0;
      end else begin
        model_count++;
      end
    end else begin
      model_count = 0;
    end
    repeat (gap) @(negedge clk);
    if (gap >= 3) begin
      checks++;
      if (longint'(power_main) != (model_main >>> 16) || longint'(power_div) != (model_div >>> 16) || fade != model_fade) begin
        errors++;
        if (errors < 10) $display("ERROR power %0d %0d fade %b, expected %0d %0d %b", power_main, power_div, fade,
                                  model_main >>> 16, model_div >>> 16, model_fade);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && fade && !$past(fade)) fades <= fades + 1;
    if (rst_n && !fade && $past(fade)) recoveries <= recoveries + 1;
  end

  task automatic segment(input int length, input int amplitude_main, input int amplitude_div);
    for (int index = 0; index < length; index++) begin
      send(amplitude_main, amplitude_div, (index % 5 == 4) ? 0 : $urandom_range(0, 5));
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    $display("power detect bench");
    model_main = 0;
    model_div = 0;
    model_fade = 1'b1;
    model_count = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!fade) begin
      errors++;
      $display("ERROR no fade after reset");
    end

    // Strong, one branch weak, strong, both weak, strong
    segment(300, 1500, 1400);
    segment(200, 1500, 100);
    segment(300, 1200, 1300);
    segment(150, 30, 40);
    segment(300, 2047, 2047);

    // Hover near the recover level so the hold-off restarts
    segment(400, 500, 520);

    // Other shifts, including the clamps, and the default hold-off
    power_shift = 4'd0;
    segment(100, 900, 900);
    power_shift = 4'd15;
    recover_holdoff = 16'd1024;
    segment(200, 100, 100);
    segment(3000, 1500, 1500);
    power_shift = 4'd8;
    segment(1500, 1500, 1500);

    repeat (5) @(negedge clk);
    $display("power detect bench: %0d checks, %0d fades, %0d recoveries, %0d errors", checks, fades, recoveries, errors);
    if (errors == 0 && fades >= 2 && recoveries >= 3) begin
      $display("PASS ifc_power_detect_tb");
    end else begin
      $display("FAIL ifc_power_detect_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
