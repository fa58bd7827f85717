// Reset synchronizer unit testbench

module ifc_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  ifc_reset_sync dut (.*);

  always #5.0 clk = ~clk;

  int errors = 0;

  task automatic expect_output(logic value, string when);
    if (rst_n_out !== value) begin
      $display("FAIL %s: rst_n_out is %b", when, rst_n_out);
      errors++;
    end
  endtask

  initial begin
    $display("ifc_reset_sync_tb: release after two edges");
    repeat (3) @(posedge clk);
    expect_output(1'b0, "in reset");
    #2.0;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1.0;
    expect_output(1'b0, "one edge after release");
    @(posedge clk);
    #1.0;
    expect_output(1'b1, "two edges after release");

    $display("ifc_reset_sync_tb: assertion without a clock edge");
    #1.0;
    rst_n_in = 1'b0;
    #0.1;
    expect_output(1'b0, "just after assertion");
    #3.0;
    rst_n_in = 1'b1;
    repeat (2) @(posedge clk);
    #1.0;
    expect_output(1'b1, "after the second release");

    $display("ifc_reset_sync_tb: test mode bypass");
    test_mode = 1'b1;
    #1.0;
    rst_n_in = 1'b0;
    #0.1;
    expect_output(1'b0, "test mode, pin low");
    #1.0;
    rst_n_in = 1'b1;
    #0.1;
    expect_output(1'b1, "test mode, pin high before any edge");

    if (errors == 0) begin
      $display("PASS ifc_reset_sync_tb");
    end else begin
      $display("FAIL ifc_reset_sync_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
