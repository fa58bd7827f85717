// Branch input register unit testbench

module ifc_ingress_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        in_valid = 1'b0;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;

  ifc_ingress dut (.*);

  always #5.0 clk = ~clk;

  int errors = 0;
  int checked = 0;
  logic [11:0] last_i;
  logic [11:0] last_q;
  logic        last_valid;
  bit          last_known = 1'b0;

  // Compare the registers with the pins of the previous cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      if (sample_i != 0 || sample_q != 0 || sample_valid != 0) begin
        $display("FAIL outputs not zero in reset");
        errors++;
      end
      last_known <= 1'b0;
    end else begin
      if (last_known) begin
        if (sample_valid != last_valid || sample_i != (last_valid ? last_i : 12'd0) || sample_q != (last_valid ? last_q : 12'd0)) begin
          if (errors < 10) $display("FAIL cycle %0d: %h %h %b", checked, sample_i, sample_q, sample_valid);
          errors++;
        end
        checked++;
      end
      last_i <= in_i;
      last_q <= in_q;
      last_valid <= in_valid;
      last_known <= 1'b1;
    end
  end

  initial begin
    $display("ifc_ingress_tb: reset with samples on the pins");
    in_valid <= 1'b1;
    in_i <= 12'hABC;
    in_q <= 12'h123;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    $display("ifc_ingress_tb: random samples and gaps");
    for (int count = 0; count < 5000; count++) begin
      in_valid <= ($urandom_range(0, 3) != 0);
      in_i <= 12'($urandom);
      in_q <= 12'($urandom);
      @(posedge clk);
    end

    $display("ifc_ingress_tb: reset in mid-traffic");
    #2.0;
    rst_n <= 1'b0;
    #0.5;
    if (sample_i != 0 || sample_q != 0 || sample_valid != 0) begin
      $display("FAIL reset did not clear at once");
      errors++;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    $display("ifc_ingress_tb: %0d cycles checked", checked);
    if (errors == 0) begin
      $display("PASS ifc_ingress_tb");
    end else begin
      $display("FAIL ifc_ingress_tb with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
