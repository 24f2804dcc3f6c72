// Register ring node: holds one message and passes it on or runs it in the core.
module ifs_ring_node
  import ifs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // RING
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        ring_out_ready,

  // CORE, THROUGH THE CROSSING
  output logic        core_req_valid,
  input  logic        core_req_ready,
  output logic [1:0]  core_req_op,
  output logic [7:0]  core_req_addr,
  output logic [31:0] core_req_data,
  input  logic        core_rsp_valid,
  output logic        core_rsp_ready,
  input  logic [1:0]  core_rsp_status,
  input  logic [31:0] core_rsp_data,
  input  logic        core_down
);

  ring_msg_t msg;
  ring_msg_t msg_in;
  logic      waiting;                          // request taken by the crossing
  logic      take_in;
  logic      local_in;
  logic      leave;
  logic      asked;
  logic      answered;
  logic      refused;

  assign msg_in = ring_msg_t'(ring_in_data);
  assign take_in = ring_in_valid & ring_in_ready;
  assign local_in = !msg_in.op[1] & (msg_in.hop == 4'd0);
  assign leave = ring_out_valid & ring_out_ready;
  // The crossing offers nothing while the core is down.
  assign asked = core_req_valid & core_req_ready;
  assign answered = waiting & core_rsp_valid;
  assign refused = (core_req_valid | waiting) & core_down;

  // The node takes every response from the crossing and uses only the one
  // it waits for.
  assign core_rsp_ready = 1'b1;
  assign core_req_op = msg.op;
  assign core_req_addr = msg.addr;
  assign core_req_data = msg.data;
  assign ring_out_data = msg;

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      core_req_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (take_in) begin
        ring_in_ready <= 1'b0;
        ring_out_valid <= !local_in | core_down;
        core_req_valid <= local_in & !core_down;
      end else if (leave) begin
        ring_in_ready <= 1'b1;
        ring_out_valid <= 1'b0;
      end else if (asked) begin
        core_req_valid <= 1'b0;
        waiting <= 1'b1;
      end else if (answered | refused) begin
        ring_out_valid <= 1'b1;
        core_req_valid <= 1'b0;
        waiting <= 1'b0;
      end else begin
        ring_in_ready <= !(ring_out_valid | core_req_valid | waiting);
      end
    end
  end

  // MESSAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      msg <= '0;
    end else if (take_in) begin
      msg <= msg_in;
      if (!msg_in.op[1] & !local_in) begin
        msg.hop <= msg_in.hop - 4'd1;
      end
      if (local_in & core_down) begin
        msg.op <= OP_RESPONSE;
        msg.status <= ST_IN_RESET;
        if (msg_in.op == OP_READ) begin
          msg.data <= '0;
        end
      end
    end else if (answered) begin
      msg.op <= OP_RESPONSE;
      msg.status <= core_rsp_status;
      msg.data <= core_rsp_data;
    end else if (refused) begin
      msg.op <= OP_RESPONSE;
      msg.status <= ST_IN_RESET;
      if (msg.op == OP_READ) begin
        msg.data <= '0;
      end
    end
  end

endmodule
