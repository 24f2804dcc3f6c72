// Full register slice with a skid entry for a valid/ready interface.
module ifs_slice_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // INPUT
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // OUTPUT
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             head_open;
  logic             head_load;
  logic             skid_load;

  assign take = in_valid & in_ready;
  assign head_open = !out_valid | out_ready;
  assign head_load = head_open & (skid_valid | take);
  assign skid_load = !head_open & take;

  // VALIDS AND READY
  // Out of reset in_ready is the inverse of skid_valid. It has a flop of its
  // own so that the input port is driven straight from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (head_open) begin
      out_valid <= skid_valid | take;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (take) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
