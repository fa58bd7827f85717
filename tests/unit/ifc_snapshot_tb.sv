// Snapshot buffer unit bench

module ifc_snapshot_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic discard = 1'b0;
  logic capture_start = 1'b0;
  logic swap = 1'b0;
  logic pair_valid = 1'b0;
  logic [11:0] main_i = '0;
  logic [11:0] main_q = '0;
  logic div_push = 1'b0;
  logic [11:0] div_i = '0;
  logic [11:0] div_q = '0;
  logic main_read_enable = 1'b0;
  logic [7:0] main_read_address = '0;
  logic div_read_enable = 1'b0;
  logic [7:0] div_read_address = '0;
  logic [31:0] main_read_data;
  logic [31:0] div_read_data;
  logic capture_busy;
  logic snapshot_ready;

  logic [31:0] expect_main [2][256];
  logic [31:0] expect_div [2][256];
  int errors = 0;
  int checks = 0;

  ifc_snapshot dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .discard(discard),
    .capture_start(capture_start),
    .swap(swap),
    .pair_valid(pair_valid),
    .main_i(main_i),
    .main_q(main_q),
    .div_push(div_push),
    .div_i(div_i),
    .div_q(div_q),
    .main_read_enable(main_read_enable),
    .main_read_address(main_read_address),
    .div_read_enable(div_read_enable),
    .div_read_address(div_read_address),
    .main_read_data(main_read_data),
    .div_read_data(div_read_data),
    .capture_busy(capture_busy),
    .snapshot_ready(snapshot_ready)
  );

  always #5 clk = ~clk;

  function automatic logic [7:0] round_model(input logic [11:0] sample);
    int value;
    value = (int'($signed(sample)) + 8) >>> 4;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic logic [11:0] pick_sample();
    case ($urandom_range(0, 7))
      0: return 12'h7FF;
      1: return 12'h800;
      2: return 12'h7F8;
      3: return 12'h7F7;
      default: return 12'($urandom);
    endcase
  endfunction

  // Feed pairs until the pattern is complete; diversity may arrive early
  task automatic feed(input int slot, input int count);
    logic [15:0] even_main;
    logic [15:0] even_div;
    logic [15:0] sample_main;
    logic [15:0] sample_div;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      pair_valid = 1'b0;
      div_push = 1'b0;
      while ($urandom_range(0, 2) == 0) begin
        @(negedge clk);
      end
      div_i = pick_sample();
      div_q = pick_sample();
      if ($urandom_range(0, 3) == 0) begin
        div_push = 1'b1;
        @(negedge clk);
        div_push = 1'b0;
        main_i = 12'($urandom);
        @(negedge clk);
      end else begin
        div_push = 1'b1;
      end
      main_i = pick_sample();
      main_q = pick_sample();
      pair_valid = 1'b1;
      sample_main = {round_model(main_q), round_model(main_i)};
      sample_div = {round_model(div_q), round_model(div_i)};
      if (slot >= 0 && index < 512) begin
        if (index % 2 == 0) begin
          even_main = sample_main;
          even_div = sample_div;
        end else begin
          expect_main[slot][index / 2] = {sample_main, even_main};
          expect_div[slot][index / 2] = {sample_div, even_div};
        end
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
    div_push = 1'b0;
  endtask

  // Read every word of the swept buffer and compare
  task automatic check_read(input int slot);
    for (int word = 0; word < 258; word++) begin
      @(negedge clk);
      if (word >= 2) begin
        checks++;
        if (main_read_data != expect_main[slot][word - 2] || div_read_data != expect_div[slot][(word - 2) ^ 32'h5A]) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH slot %0d word %0d: %h %h expected %h %h", slot, word - 2, main_read_data, div_read_data,
                     expect_main[slot][word - 2], expect_div[slot][(word - 2) ^ 32'h5A]);
          end
        end
      end
      main_read_enable = (word < 256);
      div_read_enable = (word < 256);
      main_read_address = 8'(word);
      div_read_address = 8'(word) ^ 8'h5A;
    end
    main_read_enable = 1'b0;
    div_read_enable = 1'b0;
  endtask

  task automatic pulse(ref logic line);
    @(negedge clk);
    line = 1'b1;
    @(negedge clk);
    line = 1'b0;
  endtask

  initial begin
    $display("snapshot bench: capture, ping-pong, discard");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Capture into buffer pair 0 and check the ready flag
    pulse(capture_start);
    feed(0, 530);
    repeat (3) @(negedge clk);
    if (!snapshot_ready || capture_busy) begin
      errors++;
      $display("ERROR first capture not ready");
    end

    // Swap, start the next capture, read while it fills
    @(negedge clk);
    swap = 1'b1;
    capture_start = 1'b1;
    @(negedge clk);
    swap = 1'b0;
    capture_start = 1'b0;
    fork
      feed(1, 515);
      check_read(0);
    join
    repeat (3) @(negedge clk);
    if (!snapshot_ready) begin
      errors++;
      $display("ERROR second capture not ready");
    end

    // Discard in mid-capture after the next swap
    pulse(swap);
    pulse(capture_start);
    feed(-1, 100);
    pulse(discard);
    feed(-1, 600);
    if (snapshot_ready || capture_busy) begin
      errors++;
      $display("ERROR discard left a capture running");
    end
    check_read(1);

    $display("snapshot bench: %0d word checks, %0d errors", checks, errors);
    if (errors == 0 && checks == 512) begin
      $display("PASS ifc_snapshot_tb");
    end else begin
      $display("FAIL ifc_snapshot_tb");
      $fatal(1);
    end
    $finish;
  end

endmodule
