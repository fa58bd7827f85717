// Bulk-delay reader unit testbench

module ifc_bulk_read_tb;

  localparam int RESTART_SLACK = 8;
  localparam int BACKLOG_LIMIT = 12;
  localparam int STRESS_BACKLOG_LIMIT = 100;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        rst_core_n;
  logic        rst_adc_n;
  logic        restart = 1'b0;
  logic        clear;
  logic        adc_reset_sync_n;

  logic [8:0]  write_count = '0;
  logic [8:0]  count_gray = '0;
  logic        write_enable = 1'b0;
  logic [7:0]  write_address = '0;
  logic [31:0] write_main = '0;
  logic [31:0] write_div = '0;

  logic [7:0]  delay_main = 8'd8;
  logic [7:0]  delay_div = 8'd8;
  logic [7:0]  fraction = 8'd0;
  logic [7:0]  main_read_address;
  logic        main_read_enable;
  logic [31:0] main_read_data;
  logic [7:0]  div_read_address;
  logic        div_read_enable;
  logic [31:0] div_read_data;
  logic        pair_valid;
  logic [11:0] main_i;
  logic [11:0] main_q;
  logic        div_push;
  logic [11:0] div_i;
  logic [11:0] div_q;
  logic [7:0]  fraction_out;
  logic        taps_reload;

  always #3.571 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5.0 clk_adc = ~clk_adc;
  end

  // Buffers and reader under test
  ifc_sram_2p u_bulk_main (
    .clk_write(clk_adc),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_main),
    .clk_read(clk_core),
    .read_enable(main_read_enable),
    .read_address(main_read_address),
    .read_data(main_read_data)
  );

  ifc_sram_2p u_bulk_div (
    .clk_write(clk_adc),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_div),
    .clk_read(clk_core),
    .read_enable(div_read_enable),
    .read_address(div_read_address),
    .read_data(div_read_data)
  );

  // Synchronize the converter reset into the core clock
  ifc_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_adc_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .async_in(rst_adc_n),
    .sync_out(adc_reset_sync_n)
  );

  assign clear = !adc_reset_sync_n || restart;

  ifc_bulk_read dut (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .clear(clear),
    .count_gray(count_gray),
    .delay_main(delay_main),
    .delay_div(delay_div),
    .fraction(fraction),
    .main_read_address(main_read_address),
    .main_read_enable(main_read_enable),
    .main_read_data(main_read_data),
    .div_read_address(div_read_address),
    .div_read_enable(div_read_enable),
    .div_read_data(div_read_data),
    .pair_valid(pair_valid),
    .main_i(main_i),
    .main_q(main_q),
    .div_push(div_push),
    .div_i(div_i),
    .div_q(div_q),
    .fraction_out(fraction_out),
    .taps_reload(taps_reload)
  );

  // Sample encodings: I carries the sample number, Q a second pattern
  function automatic logic [11:0] main_pattern(int number);
    return 12'(number * 5 + 3);
  endfunction

  function automatic logic [11:0] div_pattern(int number);
    return 12'(~number);
  endfunction

  // Writer model: one slot per converter cycle with a sample present
  int written_total = 0;
  int write_percent = 100;

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_count <= '0;
      count_gray <= '0;
      write_enable <= 1'b0;
    end else begin
      logic [8:0] count_next;
      count_next = write_count;
      write_enable <= 1'b0;
      if ($urandom_range(0, 99) < write_percent) begin
        write_enable <= 1'b1;
        write_address <= write_count[7:0];
        write_main <= {8'd0, main_pattern(written_total), 12'(written_total)};
        write_div <= {8'd0, div_pattern(written_total), 12'(written_total)};
        written_total <= written_total + 1;
        count_next = write_count + 9'd1;
      end
      write_count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Settings, each with its own fraction so that outputs name theirs
  int setting_main [int];
  int setting_div [int];
  int setting_by_fraction [int];
  int setting_count = 0;

  function automatic int clamp_delay(int value);
    return (value > 240) ? 240 : value;
  endfunction

  int restart_need = 0;

  function automatic int setting_need(int setting);
    return (setting_main[setting] + 1 > setting_div[setting] + 3) ? setting_main[setting] + 1 : setting_div[setting] + 3;
  endfunction

  task automatic apply(int main_delay, int div_delay);
    logic [7:0] mu;
    setting_count++;
    mu = 8'(setting_count * 37 + 11);
    setting_main[setting_count] = clamp_delay(main_delay);
    setting_div[setting_count] = clamp_delay(div_delay);
    setting_by_fraction[int'(mu)] = setting_count;
    if (setting_need(setting_count) > restart_need) restart_need = setting_need(setting_count);
    delay_main <= 8'(main_delay);
    delay_div <= 8'(div_delay);
    fraction <= mu;
    @(posedge clk_core);
  endtask

  // Output checker
  int taps [4];
  int farrow_main = 0;
  bit farrow_main_known = 1'b0;
  int last_output = 0;
  int last_setting = 0;
  bit restarted = 1'b1;
  bit strict_restart = 1'b0;
  int restart_number = 0;
  int pairs = 0;
  int pushes = 0;
  int reloads = 0;
  int restarts_checked = 0;
  int resets_checked = 0;
  int clears_checked = 0;
  bit clear_seen = 1'b0;
  int max_backlog = 0;
  int max_wait = 0;
  int errors = 0;

  function automatic int unwrap(logic [11:0] value);
    int reference;
    reference = written_total;
    return reference - ((reference - int'(value)) & 4095);
  endfunction

  task automatic fail(string message);
    if (errors < 20) $display("FAIL at %0t: %s", $time, message);
    errors++;
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (div_push) begin
        pushes++;
        if (div_q != div_pattern(int'(div_i))) fail("diversity Q does not match its I");
        for (int position = 3; position > 0; position--) taps[position] = taps[position - 1];
        taps[0] = unwrap(div_i);
      end

      if (pair_valid) begin
        int setting;
        int main_number;
        int output_number;
        int oldest;
        pairs++;
        main_number = unwrap(main_i);
        if (main_q != main_pattern(int'(main_i))) fail("main Q does not match its I");
        if (!setting_by_fraction.exists(int'(fraction_out))) begin
          fail($sformatf("fraction %0d names no setting", fraction_out));
          setting = last_setting;
        end else begin
          setting = setting_by_fraction[int'(fraction_out)];
        end
        if (setting < last_setting) fail($sformatf("setting %0d used after setting %0d", setting, last_setting));
        if (setting > setting_count) fail("setting used before it was applied");
        output_number = main_number + setting_main[setting];

        // Check the taps against the diversity delay of the same setting
        for (int position = 0; position < 4; position++) begin
          if (taps[position] != output_number - setting_div[setting] - position) begin
            fail($sformatf("output %0d tap %0d holds %0d, expected %0d (Dm %0d Dd %0d)", output_number, position, taps[position], output_number - setting_div[setting] - position, setting_main[setting], setting_div[setting]));
          end
        end

        // Check the main sample held back by one for the Farrow filter
        if (!farrow_main_known || farrow_main != main_number - 1) begin
          fail($sformatf("output %0d: delayed main sample %0d, expected %0d", output_number, farrow_main, main_number - 1));
        end

        // Check continuity, or the validity rule after a restart
        oldest = (main_number - 1 < taps[3]) ? main_number - 1 : taps[3];
        if (restarted) begin
          if (strict_restart ? (oldest < restart_number) : (oldest < restart_number - RESTART_SLACK)) begin
            fail($sformatf("output %0d uses sample %0d from before the restart at %0d", output_number, oldest, restart_number));
          end
          if (output_number - restart_number < restart_need - RESTART_SLACK) begin
            fail($sformatf("output %0d sent %0d samples after the restart, the delays need %0d", output_number, output_number - restart_number, restart_need));
          end
          if (output_number - restart_number - restart_need > max_wait) max_wait = output_number - restart_number - restart_need;
          restarts_checked++;
          restarted = 1'b0;
        end else if (output_number != last_output + 1) begin
          fail($sformatf("output %0d follows output %0d (Dm %0d Dd %0d)", output_number, last_output, setting_main[setting], setting_div[setting]));
        end
        if (written_total - output_number > max_backlog) max_backlog = written_total - output_number;
        last_output = output_number;
        last_setting = setting;
      end

      if (taps_reload) reloads++;
      if (pair_valid || taps_reload) begin
        farrow_main = unwrap(main_i);
        farrow_main_known = 1'b1;
      end

      // Check that nothing leaves after an edge that took the clear
      if (clear_seen && (pair_valid !== 1'b0 || div_push !== 1'b0 || taps_reload !== 1'b0)) begin
        fail($sformatf("output after a clear: pair %b push %b reload %b", pair_valid, div_push, taps_reload));
      end
      if (clear_seen) clears_checked++;
    end else begin
      // Check that the reset holds every strobe low
      if (pair_valid !== 1'b0 || div_push !== 1'b0 || taps_reload !== 1'b0 || main_read_enable !== 1'b0 || div_read_enable !== 1'b0) begin
        fail($sformatf("strobe not low in reset: pair %b push %b reload %b reads %b%b", pair_valid, div_push, taps_reload, main_read_enable, div_read_enable));
      end
      resets_checked++;
    end
    clear_seen = rst_core_n && clear;
  end

  // Mark a restart for the checker
  task automatic mark_restart(bit strict);
    restarted = 1'b1;
    strict_restart = strict;
    restart_number = written_total;
    restart_need = setting_need(setting_count);
    farrow_main_known = 1'b0;
  endtask

  // Pulse the restart for one core edge, and mark it only at the next
  // falling edge, because the checker takes that edge's output, which
  // left before the restart, at the same rising edge
  task automatic pulse_restart();
    restart <= 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    mark_restart(1'b0);
    restart <= 1'b0;
  endtask

  // Report the backlog of each phase and start the next
  string phase_name = "reset";
  int    phase_limit = BACKLOG_LIMIT;

  task automatic phase(string name, int limit);
    $display("ifc_bulk_read_tb: %s done, largest backlog %0d samples", phase_name, max_backlog);
    if (max_backlog > phase_limit) fail($sformatf("%s: backlog %0d above %0d", phase_name, max_backlog, phase_limit));
    max_backlog = 0;
    phase_name = name;
    phase_limit = limit;
    if (name != "") $display("ifc_bulk_read_tb: %s", name);
  endtask

  task automatic run_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  initial begin
    int delay;
    $display("ifc_bulk_read_tb: %s", phase_name);

    // Assert the resets as events, since initial values make no falling edge
    rst_core_n <= 1'b0;
    rst_adc_n <= 1'b0;
    apply(8, 8);
    repeat (4) @(posedge clk_adc);
    rst_adc_n <= 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n <= 1'b1;
    mark_restart(1'b0);
    run_core(700);

    phase("steps of +1 and -1", BACKLOG_LIMIT);
    for (delay = 9; delay <= 20; delay++) begin
      apply(8, delay);
      run_core($urandom_range(2, 14));
    end
    for (delay = 19; delay >= 3; delay--) begin
      apply(8, delay);
      run_core($urandom_range(2, 14));
    end

    phase("a step every few outputs", STRESS_BACKLOG_LIMIT);
    delay = 40;
    apply(30, delay);
    run_core(300);
    for (int count = 0; count < 1500; count++) begin
      int change;
      change = $urandom_range(0, 2) - 1;
      if (delay + change >= 30 && delay + change <= 50) delay = delay + change;
      apply(30, delay);
      run_core($urandom_range(2, 4));
    end
    run_core(100);

    phase("larger jumps and main delay changes", BACKLOG_LIMIT);
    apply(8, 5);
    run_core(100);
    apply(8, 100);
    run_core(100);
    apply(8, 3);
    run_core(100);
    apply(45, 8);
    run_core(100);
    apply(0, 8);
    run_core(100);
    apply(17, 19);
    run_core(100);
    apply(17, 17);
    run_core(100);

    phase("delays 0 and 240", BACKLOG_LIMIT);
    apply(0, 0);
    run_core(400);
    apply(240, 240);
    run_core(400);
    apply(240, 0);
    run_core(400);
    apply(0, 240);
    run_core(400);
    apply(255, 250);
    run_core(400);
    apply(240, 239);
    run_core(50);
    apply(240, 240);
    run_core(400);

    phase("gaps in the converter samples", BACKLOG_LIMIT);
    write_percent = 60;
    apply(20, 21);
    delay = 21;
    for (int count = 0; count < 300; count++) begin
      int change;

      // Keep the walk between 3 and 40, since a negative delay wraps to 255 on the 8-bit port
      change = $urandom_range(0, 2) - 1;
      if (delay + change >= 3 && delay + change <= 40) delay = delay + change;
      apply(20, delay);
      run_core($urandom_range(6, 20));
    end
    write_percent = 100;
    run_core(200);

    phase("restart pulse", BACKLOG_LIMIT);
    apply(60, 200);
    run_core(500);
    pulse_restart();
    run_core(600);

    phase("delay lowered soon after a restart", BACKLOG_LIMIT);
    apply(8, 200);
    run_core(300);
    pulse_restart();
    run_core(100);
    apply(8, 10);
    run_core(600);

    phase("converter reset alone", BACKLOG_LIMIT);
    apply(12, 40);
    run_core(300);
    @(posedge clk_adc);
    rst_adc_n <= 1'b0;
    repeat (8) @(posedge clk_adc);
    mark_restart(1'b1);
    rst_adc_n <= 1'b1;
    run_core(600);

    phase("core reset alone", BACKLOG_LIMIT);
    apply(100, 3);
    run_core(400);
    rst_core_n <= 1'b0;
    run_core(6);
    mark_restart(1'b0);
    rst_core_n <= 1'b1;
    run_core(600);

    phase("both resets", BACKLOG_LIMIT);
    rst_core_n <= 1'b0;
    rst_adc_n <= 1'b0;
    repeat (8) @(posedge clk_adc);
    mark_restart(1'b1);
    rst_adc_n <= 1'b1;
    rst_core_n <= 1'b1;
    run_core(600);

    phase("", 0);
    $display("ifc_bulk_read_tb: %0d settings, %0d outputs, %0d pushes, %0d reloads, %0d restarts", setting_count, pairs, pushes, reloads, restarts_checked);
    $display("ifc_bulk_read_tb: longest wait after a restart %0d samples beyond the delay", max_wait);
    if (max_wait > RESTART_SLACK) fail($sformatf("restart wait %0d above %0d", max_wait, RESTART_SLACK));
    if (restarts_checked != 6) fail($sformatf("%0d restarts checked, expected 6", restarts_checked));
    $display("ifc_bulk_read_tb: strobes checked low at %0d edges in reset and %0d edges after a clear", resets_checked, clears_checked);
    if (resets_checked == 0 || clears_checked == 0) fail("no edge in reset or after a clear was checked");
    if (errors == 0) begin
      $display("PASS ifc_bulk_read_tb");
    end else begin
      $display("FAIL ifc_bulk_read_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
