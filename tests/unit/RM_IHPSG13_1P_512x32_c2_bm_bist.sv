// Single-port 512x32 macro stand-in for unit benches

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // The output is unknown from the loading edge until ACCESS_TIME after it.
  // The figure lies between one and two clk_core periods (7.142 ns), so a
  // register that takes A_DOUT one cycle after the read gets X.
  localparam realtime ACCESS_TIME = 9ns;

  logic [31:0] memory [512];
  logic [31:0] output_data = 'x;
  logic [31:0] settle_data = 'x;
  realtime     settle_time = 0;
  int unsigned loads = 0;
  int unsigned settled = 0;

  // Operate on each edge as the datasheet's operation table gives
  always @(posedge A_CLK) begin
    logic        may_write;
    logic        may_load;
    logic [31:0] word;

    may_write = (A_MEN !== 1'b0) && (A_WEN !== 1'b0);
    may_load = (A_MEN !== 1'b0) && (A_REN !== 1'b0);
    word = memory[A_ADDR];

    // Write under the bit mask, or spoil what an unknown control may write
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && !$isunknown(A_ADDR)) begin
      word = (word & ~A_BM) | (A_DIN & A_BM);
      memory[A_ADDR] <= word;
    end else if (may_write) begin
      word = 'x;
      if ($isunknown(A_ADDR)) begin
        for (int index = 0; index < 512; index++) begin
          memory[index] <= 'x;
        end
      end else begin
        memory[A_ADDR] <= 'x;
      end
    end

    // Load the output register on a read or a write-through only; a write
    // alone or an idle cycle leaves A_DOUT as it was
    if (may_load) begin
      if (A_MEN !== 1'b1 || A_REN !== 1'b1 || A_WEN === 1'bx || A_WEN === 1'bz) begin
        word = 'x;
      end
      output_data <= 'x;
      settle_data <= word;
      settle_time <= $realtime + ACCESS_TIME;
      loads <= loads + 1;
    end
  end

  // Settle the output after the last load
  always begin
    wait (settled != loads);
    if ($realtime < settle_time) begin
      #(settle_time - $realtime);
    end else begin
      output_data = settle_data;
      settled = loads;
    end
  end

  assign A_DOUT = output_data;

  logic unused;
  assign unused = ^{A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule
