// Four-state check that no control output of ifs is unknown once both resets have acted.
`timescale 1ns/1ps
module ifs_reset_x_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5.13 ring_clk = ~ring_clk;

  // DUT PORTS
  logic          rst_n;
  logic          ring_rst_n;
  logic          desc_valid;
  logic [63:0]   desc_data;
  logic          desc_ready;
  logic          s_axis_tvalid;
  logic [127:0]  s_axis_tdata;
  logic          s_axis_tlast;
  logic          s_axis_tready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          res_ready;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  logic          ring_in_ready;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic          ring_out_ready;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  ifs dut (.*);

  // STIMULUS
  // Data inputs stay unknown throughout, and valids are low, so only reset can settle the control state.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = 'x;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 'x;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // CHECK
  int errors = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("RESET-X ERROR t=%0.1f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      check_known("desc_ready", desc_ready);
      check_known("s_axis_tready", s_axis_tready);
      check_known("res_valid", res_valid);
      for (int i = 0; i < 16; i++)
        check_known($sformatf("scan_out[%0d]", i), scan_out[i]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_known("ring_in_ready", ring_in_ready);
      check_known("ring_out_valid", ring_out_valid);
    end
  end

  // Both resets are held from time 0, so the outputs must be known from edge 6 of each clock on,
  // through the reset and after its release.
  initial begin
    repeat (6)
      @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (6)
      @(posedge ring_clk);
    ring_checking = 1'b1;
    repeat (6)
      @(posedge ring_clk);
    #0.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40)
      @(posedge ring_clk);
    if (errors == 0) begin
      $display("RESET-X PASS: every control output known from edge 6 of its clock, in reset and after");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
