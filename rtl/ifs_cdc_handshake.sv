// Request and response crossings between the ring clock and the core clock.
module ifs_cdc_handshake (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic [1:0]  ring_req_op,
  input  logic [7:0]  ring_req_addr,
  input  logic [31:0] ring_req_data,
  output logic        ring_rsp_valid,
  input  logic        ring_rsp_ready,
  output logic [1:0]  ring_rsp_status,
  output logic [31:0] ring_rsp_data,
  output logic        core_down,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        core_req_valid,
  input  logic        core_req_ready,
  output logic [1:0]  core_req_op,
  output logic [7:0]  core_req_addr,
  output logic [31:0] core_req_data,
  input  logic        core_rsp_valid,
  output logic        core_rsp_ready,
  input  logic [1:0]  core_rsp_status,
  input  logic [31:0] core_rsp_data
);

  // A reset puts its half on HOLD. The other side sees the hold through a
  // synchronizer, clears its own half and acknowledges, and only then are
  // the toggles of this half cleared and the hold dropped, so no cleared
  // toggle can pass for a new transfer. A reset that meets a stale
  // acknowledge of the previous hold waits in PEND until it has fallen. An
  // unknown state goes to HOLD, and bit 0 is the hold line itself, so a
  // flip-flop output crosses.
  typedef enum logic [1:0] {
    UP   = 2'b00,
    HOLD = 2'b01,
    PEND = 2'b10
  } hold_t;

  hold_t       core_state;
  hold_t       ring_state;
  logic        core_hold;                      // core half held, seen by the ring
  logic        ring_hold;                      // ring half held, seen by the core
  logic        core_ack;                       // core has cleared for the ring's hold
  logic        ring_ack;                       // ring has cleared for the core's hold
  logic        core_ack_seen;
  logic        ring_ack_seen;
  logic        core_hold_seen;
  logic        ring_hold_seen;
  logic        core_clear;
  logic        ring_clear;
  logic        core_stop;
  logic        ring_stop;

  // Channel toggles and held words
  logic        req_toggle;                     // ring: a request is offered
  logic        req_taken;                      // core: the request was taken
  logic        rsp_toggle;                     // core: a response is offered
  logic        rsp_taken;                      // ring: the response was taken
  logic        req_toggle_seen;
  logic        req_taken_seen;
  logic        rsp_toggle_seen;
  logic        rsp_taken_seen;
  logic        relay;                          // the pending core response goes to the ring
  logic [1:0]  req_op_held;
  logic [7:0]  req_addr_held;
  logic [31:0] req_data_held;
  logic [1:0]  rsp_status_held;
  logic [31:0] rsp_data_held;

  // RESET HANDSHAKE, CORE HALF
  ifs_sync u_ring_hold_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_hold),
    .q   (ring_hold_seen)
  );

  ifs_sync u_ring_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_ack),
    .q   (ring_ack_seen)
  );

  always_ff @(posedge clk) begin
    case (core_state)
      UP: begin
        if (rst) begin
          core_state <= ring_ack_seen ? PEND : HOLD;
        end
      end
      HOLD: begin
        if (ring_ack_seen & !rst) begin
          core_state <= UP;
        end
      end
      PEND: begin
        if (!ring_ack_seen) begin
          core_state <= HOLD;
        end
      end
      default: begin
        core_state <= HOLD;
      end
    endcase
    core_ack <= ring_hold_seen;
  end

  assign core_hold = core_state[0];
  assign core_clear = (core_hold & ring_ack_seen) | ring_hold_seen;
  assign core_stop = rst | (core_state != UP) | ring_hold_seen;

  // RESET HANDSHAKE, RING HALF
  ifs_sync u_core_hold_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_hold),
    .q   (core_hold_seen)
  );

  ifs_sync u_core_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    case (ring_state)
      UP: begin
        if (ring_rst) begin
          ring_state <= core_ack_seen ? PEND : HOLD;
        end
      end
      HOLD: begin
        if (core_ack_seen & !ring_rst) begin
          ring_state <= UP;
        end
      end
      PEND: begin
        if (!core_ack_seen) begin
          ring_state <= HOLD;
        end
      end
      default: begin
        ring_state <= HOLD;
      end
    endcase
    ring_ack <= core_hold_seen;
  end

  assign ring_hold = ring_state[0];
  assign ring_clear = (ring_hold & core_ack_seen) | core_hold_seen;
  assign ring_stop = ring_rst | (ring_state != UP) | core_hold_seen;
  assign core_down = core_hold_seen;

  // REQUEST, RING SIDE
  logic send_req;
  logic take_rsp;

  ifs_sync u_req_taken_sync (
    .clk (ring_clk),
    .rst (ring_clear),
    .d   (req_taken),
    .q   (req_taken_seen)
  );

  ifs_sync u_rsp_toggle_sync (
    .clk (ring_clk),
    .rst (ring_clear),
    .d   (rsp_toggle),
    .q   (rsp_toggle_seen)
  );

  assign ring_req_ready = (req_toggle == req_taken_seen) & !ring_stop;
  assign send_req = ring_req_valid & ring_req_ready;
  assign ring_rsp_valid = (rsp_toggle_seen != rsp_taken) & !ring_stop;
  assign take_rsp = ring_rsp_valid & ring_rsp_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      req_toggle <= 1'b0;
      rsp_taken <= 1'b0;
    end else begin
      req_toggle <= req_toggle ^ send_req;
      rsp_taken <= rsp_taken ^ take_rsp;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_req) begin
      req_op_held <= ring_req_op;
      req_addr_held <= ring_req_addr;
      req_data_held <= ring_req_data;
    end
  end

  assign ring_rsp_status = rsp_status_held;
  assign ring_rsp_data = rsp_data_held;

  // REQUEST, CORE SIDE
  logic take_req;
  logic send_rsp;

  ifs_sync u_req_toggle_sync (
    .clk (clk),
    .rst (core_clear),
    .d   (req_toggle),
    .q   (req_toggle_seen)
  );

  ifs_sync u_rsp_taken_sync (
    .clk (clk),
    .rst (core_clear),
    .d   (rsp_taken),
    .q   (rsp_taken_seen)
  );

  assign core_req_valid = (req_toggle_seen != req_taken) & !core_stop;
  assign core_req_op = req_op_held;
  assign core_req_addr = req_addr_held;
  assign core_req_data = req_data_held;
  assign take_req = core_req_valid & core_req_ready;

  // A response whose request was taken before a clear is dropped here,
  // since the ring has already answered that request or forgotten it.
  assign core_rsp_ready = !relay | ((rsp_toggle == rsp_taken_seen) & !core_stop);
  assign send_rsp = core_rsp_valid & core_rsp_ready & relay;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      req_taken <= 1'b0;
      rsp_toggle <= 1'b0;
    end else begin
      req_taken <= req_taken ^ take_req;
      rsp_toggle <= rsp_toggle ^ send_rsp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | core_clear) begin
      relay <= 1'b0;
    end else if (take_req) begin
      relay <= 1'b1;
    end else if (send_rsp) begin
      relay <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_rsp) begin
      rsp_status_held <= core_rsp_status;
      rsp_data_held <= core_rsp_data;
    end
  end

endmodule
