// Write counter unit testbench

module ifc_write_counter_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       write = 1'b0;
  logic [7:0] address;
  logic [8:0] count_gray;

  ifc_write_counter dut (.*);

  always #5.0 clk = ~clk;

  int errors = 0;
  int writes = 0;
  int checked = 0;
  logic [8:0] last_gray = '0;

  function automatic logic [8:0] gray_of(int value);
    logic [8:0] binary;
    binary = 9'(value);
    return binary ^ (binary >> 1);
  endfunction

  // Check the address and Gray count after each edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (address != 8'(writes) || count_gray != gray_of(writes)) begin
        if (errors < 10) $display("FAIL after %0d writes: address %0d, Gray %b", writes, address, count_gray);
        errors++;
      end
      if ($countones(count_gray ^ last_gray) > 1) begin
        if (errors < 10) $display("FAIL Gray count changed %0d bits", $countones(count_gray ^ last_gray));
        errors++;
      end
      last_gray <= count_gray;
      checked++;
      if (write) writes <= writes + 1;
    end
  end

  initial begin
    $display("ifc_write_counter_tb: reset");
    repeat (3) @(posedge clk);
    if (address != 0 || count_gray != 0) begin
      $display("FAIL outputs not zero in reset");
      errors++;
    end
    rst_n <= 1'b1;

    $display("ifc_write_counter_tb: writes with gaps across several wraps");
    for (int count = 0; count < 4000; count++) begin
      write <= ($urandom_range(0, 4) != 0);
      @(posedge clk);
    end
    write <= 1'b0;
    repeat (2) @(posedge clk);

    $display("ifc_write_counter_tb: %0d writes, %0d cycles checked", writes, checked);
    if (writes < 1024) begin
      $display("FAIL the count did not wrap twice");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ifc_write_counter_tb");
    end else begin
      $display("FAIL ifc_write_counter_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
