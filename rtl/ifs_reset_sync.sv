// Reset synchronizer for one reset port.
module ifs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // The kit's scan flops have no asynchronous reset, so both stages sample
  // the port and the reset reaches the domain a few edges later.
  always_ff @(posedge clk) begin
    meta <= !rst_n;
    rst <= meta;
  end

endmodule
