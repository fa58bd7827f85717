// Register ring unit testbench
`timescale 1ns/1ps

module ifc_ring_node_tb;
  import ifc_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam real CORE_FAST = 7.142;
  localparam real CORE_SLOW = 2500.0;
  localparam int FORWARD_DELAY = 20;
  localparam real RESET_LENGTH = 4.0 * RING_PERIOD;
  localparam int FRAME_BITS = 40;
  localparam int HEADER_REWRITE_BITS = 19;
  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_DONE = 2'b11;

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_en = 1'b0;
  logic ring_in_frame = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_out_frame;
  logic ring_out_data;
  logic write_enable;
  logic [7:0] write_address;
  logic [15:0] write_data;
  logic [7:0] read_address;
  logic [15:0] read_data;
  status_t status_bank;
  logic status_load;
  settings_t ring_settings;
  logic settings_written;
  status_t core_status;
  settings_t core_settings;
  logic settings_valid;
  logic core_slow = 1'b0;

  ifc_ring_node u_node (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data)
  );

  ifc_registers u_registers (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .status_bank(status_bank),
    .status_load(status_load),
    .settings(ring_settings),
    .settings_written(settings_written)
  );

  ifc_settings_sync u_sync (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .ring_settings(ring_settings),
    .settings_written(settings_written),
    .status_bank(status_bank),
    .status_load(status_load),
    .core_status(core_status),
    .core_settings(core_settings),
    .settings_valid(settings_valid)
  );

  // Clocks
  initial begin
    #3.1;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      clk_core = 1'b1;
      if (core_slow) begin
        #(CORE_SLOW / 2.0);
      end else begin
        #(CORE_FAST / 2.0);
      end
      clk_core = 1'b0;
      if (core_slow) begin
        #(CORE_SLOW / 2.0);
      end else begin
        #(CORE_FAST / 2.0);
      end
    end
  end

  // Ring cycle count, the bench drives and samples on the falling edge
  int cycle = 0;
  always @(posedge clk_ring) begin
    cycle++;
  end

  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    $display("  FAIL at %0t: %s", $time, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  // Output monitor: every bit that leaves with the frame high
  bit out_bits [$];
  int out_start = -1;
  logic out_frame_last = 1'b0;
  always @(negedge clk_ring) begin
    if (ring_out_frame === 1'b1) begin
      if (out_frame_last !== 1'b1) begin
        out_bits.delete();
        out_start = cycle;
      end
      out_bits.push_back(ring_out_data);
    end
    out_frame_last = ring_out_frame;
  end

  // Core-side view of the manual fraction, for the ordering check
  logic [7:0] fraction_seen [$];
  logic [7:0] fraction_last = 8'hxx;
  int reacquire_pulses = 0;
  logic core_toggle_last = 1'b0;
  always @(negedge clk_core) begin
    if (settings_valid === 1'b1 && core_settings.manual_fraction !== fraction_last) begin
      fraction_seen.push_back(core_settings.manual_fraction);
      fraction_last = core_settings.manual_fraction;
    end
    if (rst_core_n === 1'b0) begin
      core_toggle_last = 1'b0;
    end else if (core_settings.reacquire_toggle !== core_toggle_last) begin
      reacquire_pulses++;
      core_toggle_last = core_settings.reacquire_toggle;
    end
  end

  // Writes that arrive while a transfer is under way
  int busy_writes = 0;
  always @(posedge clk_ring) begin
    if (settings_written === 1'b1 && u_sync.settings_request !== u_sync.settings_ack_ring) begin
      busy_writes++;
    end
  end

  // Send one frame and check what the node forwards
  task automatic frame(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                       input logic [15:0] data, input int length, input logic [15:0] read_value,
                       output logic [15:0] returned);
    bit sent [$];
    bit expected [$];
    logic [39:0] fields;
    int start;
    bit header_rewrite;
    bit executed;

    fields = {op, hop, address, 8'h5A, data};
    for (int index = 0; index < length; index++) begin
      if (index < FRAME_BITS) begin
        sent.push_back(fields[FRAME_BITS - 1 - index]);
      end else begin
        sent.push_back(1'($urandom));
      end
    end

    // Drive the frame, then a low frame bit
    @(negedge clk_ring);
    start = cycle;
    foreach (sent[index]) begin
      ring_in_frame = 1'b1;
      ring_in_data = sent[index];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 1'($urandom);

    // Wait for the frame to leave
    repeat (FORWARD_DELAY + 2) begin
      @(negedge clk_ring);
    end
    ring_in_data = 1'b0;

    // Expected bits
    header_rewrite = (op == OP_READ || op == OP_WRITE) && length >= HEADER_REWRITE_BITS;
    executed = header_rewrite && hop == 6'd0 && length >= FRAME_BITS;
    expected = sent;
    if (header_rewrite) begin
      logic [7:0] header;
      header = (hop == 6'd0) ? {OP_DONE, hop} : {op, hop - 6'd1};
      for (int index = 0; index < 8; index++) begin
        expected[index] = header[7 - index];
      end
    end
    if (executed && op == OP_READ) begin
      for (int index = 0; index < 16; index++) begin
        expected[24 + index] = read_value[15 - index];
      end
    end

    check(out_start - start == FORWARD_DELAY,
          $sformatf("frame left %0d cycles after it arrived", out_start - start));
    check(out_bits.size() == length,
          $sformatf("frame of %0d bits left with %0d", length, out_bits.size()));
    check(out_bits == expected,
          $sformatf("op %b hop %0d address %h length %0d forwarded wrongly", op, hop, address, length));
    returned = '0;
    if (out_bits.size() >= FRAME_BITS) begin
      for (int index = 0; index < 16; index++) begin
        returned[15 - index] = out_bits[24 + index];
      end
    end
  endtask

  // Drive a frame without checking what leaves
  task automatic send_frame(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    logic [39:0] fields;
    fields = {op, 6'd0, address, 8'h00, data};
    @(negedge clk_ring);
    for (int index = FRAME_BITS - 1; index >= 0; index--) begin
      ring_in_frame = 1'b1;
      ring_in_data = fields[index];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
  endtask

  // Register model
  logic [15:0] model [14];
  logic model_toggle = 1'b0;
  localparam logic [15:0] WRITE_MASK [14] = '{
    16'h003F, 16'h00FF, 16'h00FF, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'h003F,
    16'h000F, 16'h00FF, 16'h000F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h000F
  };

  task automatic model_reset();
    model[0] = 16'h0007;
    model[1] = 16'd8;
    model[2] = 16'd8;
    model[3] = 16'd0;
    model[4] = 16'd0;
    model[5] = 16'd0;
    model[6] = 16'd16;
    model[7] = 16'd4;
    model[8] = 16'h0063;
    model[9] = 16'd10;
    model[10] = 16'd256;
    model[11] = 16'd512;
    model[12] = 16'd1024;
    model[13] = 16'd8;
    model_toggle = 1'b0;
  endtask

  function automatic settings_t model_settings();
    settings_t value;
    value.acq_enable = model[0][0];
    value.track_enable = model[0][1];
    value.lms_enable = model[0][2];
    value.err_negate = model[0][3];
    value.manual_delay = model[0][4];
    value.manual_weight = model[0][5];
    value.reacquire_toggle = model_toggle;
    value.manual_delay_main = (model[1][7:0] > 8'd240) ? 8'd240 : model[1][7:0];
    value.manual_delay_div = (model[2][7:0] > 8'd240) ? 8'd240 : model[2][7:0];
    value.manual_fraction = model[3][7:0];
    value.weight_init_i = model[4];
    value.weight_init_q = model[5];
    value.err_latency = (model[6][5:0] < 6'd8) ? 6'd8 : (model[6][5:0] > 6'd32) ? 6'd32 : model[6][5:0];
    value.lms_step = model[7][3:0];
    value.loop_kp = model[8][3:0];
    value.loop_ki = model[8][7:4];
    value.track_window = (model[9][3:0] < 4'd6) ? 4'd6 : (model[9][3:0] > 4'd14) ? 4'd14 : model[9][3:0];
    value.fade_level = model[10];
    value.recover_level = model[11];
    value.recover_holdoff = model[12];
    value.power_shift = (model[13][3:0] == 4'd0) ? 4'd1 : (model[13][3:0] > 4'd12) ? 4'd12 : model[13][3:0];
    return value;
  endfunction

  function automatic logic [15:0] status_field(status_t value, int address);
    case (8'(address))
      8'h10: return {11'd0, value.locked, value.fade, value.state};
      8'h11: return {7'd0, value.tau_int};
      8'h12: return {8'd0, value.tau_frac};
      8'h13: return {8'd0, value.delay_main};
      8'h14: return {8'd0, value.delay_div};
      8'h15: return value.weight_i;
      8'h16: return value.weight_q;
      8'h17: return {7'd0, value.peak_lag};
      8'h18: return value.peak_mag;
      8'h19: return value.peak_prev;
      8'h1A: return value.peak_next;
      8'h1B: return value.power_main;
      8'h1C: return value.power_div;
      8'h1D: return value.err_mismatch;
      8'h1E: return value.acquisitions;
      8'h1F: return value.track_prompt;
      default: return 16'd0;
    endcase
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [15:0] data, input logic [5:0] hop = 6'd0);
    logic [15:0] returned;
    frame(OP_WRITE, hop, address, data, FRAME_BITS, 16'd0, returned);
    if (hop == 6'd0 && address <= 8'h0D) begin
      model[address[3:0]] = data & WRITE_MASK[address[3:0]];
      if (address == 8'h00 && data[8]) begin
        model_toggle = ~model_toggle;
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [15:0] expected,
                               input logic [5:0] hop = 6'd0);
    logic [15:0] returned;
    logic [15:0] data_field;
    data_field = 16'($urandom);
    frame(OP_READ, hop, address, data_field, FRAME_BITS, expected, returned);
    if (hop == 6'd0) begin
      check(returned == expected,
            $sformatf("register %h read %h, expected %h", address, returned, expected));
    end else begin
      check(returned == data_field, $sformatf("read at hop %0d changed the data field", hop));
    end
  endtask

  // The core's reacquire toggle is its own, so it is left out here
  function automatic bit core_matches();
    settings_t expected;
    expected = model_settings();
    expected.reacquire_toggle = core_settings.reacquire_toggle;
    return core_settings === expected;
  endfunction

  task automatic wait_core_match();
    int waited;
    waited = 0;
    while (!core_matches() && waited < 2000) begin
      @(negedge clk_ring);
      waited++;
    end
    check(core_matches(), "core settings differ from the written registers");
    check(ring_settings.reacquire_toggle === model_toggle, "ring reacquire toggle differs");
  endtask

  task automatic read_all_settings();
    for (int address = 0; address < 14; address++) begin
      read_register(8'(address), model[address]);
    end
  endtask

  function automatic status_t random_status();
    logic [223:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return status_t'(bits[$bits(status_t)-1:0]);
  endfunction

  task automatic reset_ring();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    model_reset();
  endtask

  task automatic reset_core();
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_core_n = 1'b1;
  endtask

  initial begin
    logic [15:0] returned;
    logic [15:0] value;
    status_t status;
    int pulses;

    $display("Register ring unit test");
    model_reset();
    core_status = '0;
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (5) @(negedge clk_ring);

    // Defaults
    $display("defaults of every settings register");
    read_all_settings();
    wait_core_match();
    check(settings_valid === 1'b1, "first bank flag not set");

    // Write and read back every settings register, hop 0
    $display("write and read back every settings register");
    for (int round = 0; round < 4; round++) begin
      for (int address = 0; address < 14; address++) begin
        value = 16'($urandom);
        if (round == 0) begin
          value = 16'hFFFF;
        end else if (round == 1) begin
          value = 16'h0000;
        end
        write_register(8'(address), value);
      end
      read_all_settings();
      wait_core_match();
    end

    // Values at the clamp limits
    $display("clamped settings");
    write_register(8'h01, 16'd240);
    write_register(8'h02, 16'd241);
    write_register(8'h06, 16'd7);
    write_register(8'h09, 16'd15);
    write_register(8'h0D, 16'd0);
    read_all_settings();
    wait_core_match();
    write_register(8'h01, 16'd255);
    write_register(8'h06, 16'd33);
    write_register(8'h09, 16'd5);
    write_register(8'h0D, 16'd13);
    read_all_settings();
    wait_core_match();

    // Status registers
    $display("status registers");
    for (int round = 0; round < 3; round++) begin
      status = random_status();
      core_status = status;
      repeat (10) @(negedge clk_ring);
      for (int address = 'h10; address <= 'h1F; address++) begin
        read_register(8'(address), status_field(status, address));
      end
    end

    // Unknown and read-only addresses
    $display("unknown addresses and writes to status");
    write_register(8'h0E, 16'hFFFF);
    write_register(8'h15, 16'h1234);
    write_register(8'h80, 16'hFFFF);
    read_register(8'h0E, 16'h0000);
    read_register(8'h0F, 16'h0000);
    read_register(8'h20, 16'h0000);
    read_register(8'hFF, 16'h0000);
    read_register(8'h15, status_field(status, 'h15));
    read_all_settings();

    // Frames for other nodes pass with the hop count lowered
    $display("frames with hop other than 0");
    for (int hop = 1; hop < 64; hop += 7) begin
      write_register(8'h03, 16'($urandom), 6'(hop));
      read_register(8'h03, model[3], 6'(hop));
    end
    write_register(8'h04, 16'h7777, 6'd63);
    read_all_settings();

    // Frames without a request pass unchanged
    $display("frames with op 00 and 11");
    frame(OP_NONE, 6'd0, 8'h03, 16'hBEEF, FRAME_BITS, 16'd0, returned);
    frame(OP_DONE, 6'd0, 8'h03, 16'hBEEF, FRAME_BITS, 16'd0, returned);
    frame(OP_DONE, 6'd5, 8'h10, 16'h0001, FRAME_BITS, 16'd0, returned);
    read_all_settings();

    // Short frames are not executed
    $display("short frames");
    for (int length = 1; length < FRAME_BITS; length += 3) begin
      frame(OP_WRITE, 6'd0, 8'h03, 16'hA5A5, length, 16'd0, returned);
      frame(OP_READ, 6'd0, 8'h03, 16'h1234, length, 16'd0, returned);
    end
    frame(OP_WRITE, 6'd0, 8'h03, 16'hA5A5, FRAME_BITS - 1, 16'd0, returned);
    read_all_settings();

    // Long frames run, extra bits pass unchanged
    $display("long frames");
    frame(OP_WRITE, 6'd0, 8'h03, 16'h0042, FRAME_BITS + 9, 16'd0, returned);
    model[3] = 16'h0042;
    frame(OP_READ, 6'd0, 8'h03, 16'h0000, FRAME_BITS + 23, 16'h0042, returned);
    check(returned == 16'h0042, "long read returned the wrong value");
    read_all_settings();

    // Reacquire command
    $display("reacquire command");
    pulses = reacquire_pulses;
    write_register(8'h00, model[0] | 16'h0100);
    wait_core_match();
    repeat (4) @(negedge clk_ring);
    check(reacquire_pulses == pulses + 1, "reacquire did not give one pulse");
    read_register(8'h00, model[0]);
    write_register(8'h00, model[0]);
    wait_core_match();
    repeat (4) @(negedge clk_ring);
    check(reacquire_pulses == pulses + 1, "CONTROL write without bit 8 gave a pulse");

    // Writes during a transfer, with a slow core clock to stretch it
    $display("writes during a settings transfer");
    core_slow = 1'b1;
    repeat (4) @(negedge clk_ring);
    fraction_seen.delete();
    fraction_last = core_settings.manual_fraction;
    for (int step = 1; step <= 6; step++) begin
      write_register(8'h03, 16'(step * 17));
    end
    wait_core_match();
    #(CORE_SLOW);
    check(busy_writes >= 3, $sformatf("only %0d writes met a transfer", busy_writes));
    check(fraction_seen.size() >= 2 && fraction_seen.size() < 6, "writes were not merged into fewer banks");
    for (int index = 1; index < fraction_seen.size(); index++) begin
      check(fraction_seen[index] > fraction_seen[index - 1], "core saw banks out of write order");
    end
    check(fraction_last == 8'(6 * 17), "core did not end with the last write");
    $display("  %0d writes met a transfer, core saw manual_fraction %p", busy_writes, fraction_seen);
    core_slow = 1'b0;
    #(CORE_SLOW);

    // Ring reset alone returns the defaults to both sides
    $display("ring reset alone");
    if (!model_toggle) begin
      write_register(8'h00, model[0] | 16'h0100);
      wait_core_match();
      repeat (4) @(negedge clk_ring);
    end
    pulses = reacquire_pulses;
    reset_ring();
    read_all_settings();
    wait_core_match();
    check(reacquire_pulses == pulses, "the ring reset gave a reacquire command");

    // Core reset alone clears the core, then the written bank returns
    $display("core reset alone");
    write_register(8'h06, 16'd24);
    write_register(8'h0B, 16'h4321);
    wait_core_match();
    pulses = reacquire_pulses;
    reset_core();
    check(settings_valid === 1'b0, "first bank flag survived the core reset");
    wait_core_match();
    check(settings_valid === 1'b1, "first bank flag not set after the core reset");
    check(reacquire_pulses == pulses, "a reset gave a reacquire pulse");
    status = random_status();
    core_status = status;
    repeat (10) @(negedge clk_ring);
    read_register(8'h1B, status_field(status, 'h1B));

    // Core reset at every point of a settings transfer
    $display("core reset swept across a settings transfer");
    for (int offset = 0; offset < 280; offset += 7) begin
      fork
        write_register(8'h0C, 16'(1000 + offset));
        begin
          @(posedge settings_written);
          repeat (offset) #1;
          rst_core_n = 1'b0;
          #(RESET_LENGTH);
          rst_core_n = 1'b1;
        end
      join
      wait_core_match();
      check(settings_valid === 1'b1, $sformatf("no bank after a core reset %0d ns into a transfer", offset));
    end

    // Ring reset at every point of a settings transfer
    $display("ring reset swept across a settings transfer");
    for (int offset = 0; offset < 280; offset += 7) begin
      fork
        send_frame(OP_WRITE, 8'h0C, 16'(3000 + offset));
        begin
          @(posedge settings_written);
          repeat (offset) #1;
          rst_ring_n = 1'b0;
          #(RESET_LENGTH);
          rst_ring_n = 1'b1;
        end
      join
      model_reset();
      repeat (FORWARD_DELAY + 4) @(negedge clk_ring);
      wait_core_match();
      read_register(8'h0C, model[12]);
    end

    // Status after both resets
    status = random_status();
    core_status = status;
    repeat (10) @(negedge clk_ring);
    read_register(8'h1C, status_field(status, 'h1C));

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("ifc_ring_node_tb PASS");
      $finish;
    end else begin
      $fatal(1, "ifc_ring_node_tb FAIL");
    end
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "ifc_ring_node_tb FAIL: watchdog");
  end

endmodule
