// Two-port SRAM stand-in for unit benches

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];
  realtime     write_time [256];
  realtime     read_time [256];

  initial begin
    for (int entry = 0; entry < 256; entry++) begin
      write_time[entry] = -100.0;
      read_time[entry] = -100.0;
    end
  end

  // Write port A with the bit mask, flag a write just after a read
  always @(posedge A_CLK) begin
    A_DOUT <= '0;
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      write_time[A_ADDR] = $realtime;
      if ($realtime - read_time[A_ADDR] < 10.0) begin
        $error("entry %0d written %0.3f ns after its read", A_ADDR, $realtime - read_time[A_ADDR]);
      end
    end
  end

  // Read port B, flag a read just after a write
  always @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= memory[B_ADDR];
      read_time[B_ADDR] = $realtime;
      if ($realtime - write_time[B_ADDR] < 10.0) begin
        $error("entry %0d read %0.3f ns after its write", B_ADDR, $realtime - write_time[B_ADDR]);
      end
    end
  end

endmodule
