// Core-side registers and curve-table write staging.
module ifs_regs
  import ifs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // REQUESTS FROM THE CROSSING
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_data,

  // CONTROL
  output logic        abandon_en,

  // RESULT PORT
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        res_err,

  // BLOCKS IN FLIGHT
  input  logic        blk_start,
  input  logic        blk_start_band,
  input  logic        res_push,
  input  logic        res_push_band,

  // CURVE TABLE
  output logic        tbl_wr_req,
  output logic [6:0]  tbl_wr_addr,
  output logic [63:0] tbl_wr_data,
  input  logic        tbl_wr_ack
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_COUNT = 8'h02;
  localparam logic [7:0] ADDR_TABLE_INDEX = 8'h03;
  localparam logic [7:0] ADDR_TABLE_LOW = 8'h04;
  localparam logic [7:0] ADDR_TABLE_HIGH = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4946_5331;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    BAND    = 2'd1,                            // table word waits for its band
    WRITE   = 2'd2,                            // table word waits for the curve unit
    RESPOND = 2'd3
  } state_t;

  state_t      state;
  logic        ctrl_abandon;
  logic [15:0] count_all;
  logic [15:0] count_err;
  logic [6:0]  table_index;
  logic [31:0] table_low;
  logic        staged;
  logic [1:0]  inflight [2];

  logic        accept;
  logic        is_write;
  logic        delivered;
  logic        band_busy;

  assign req_ready = state == IDLE;
  assign rsp_valid = state == RESPOND;
  assign accept = req_valid & req_ready;
  assign is_write = req_op == OP_WRITE;
  assign abandon_en = ctrl_abandon;

  // REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ctrl_abandon <= 1'b1;
      table_index <= '0;
      staged <= 1'b0;
      rsp_status <= ST_OK;
      rsp_data <= '0;
      tbl_wr_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RESPOND;
            rsp_status <= ST_OK;
            rsp_data <= is_write ? req_data : 32'd0;
            case (req_addr)
              ADDR_ID: begin
                if (is_write) begin
                  rsp_status <= ST_NO_REG;
                end else begin
                  rsp_data <= ID_VALUE;
                end
              end
              ADDR_CTRL: begin
                if (is_write) begin
                  ctrl_abandon <= req_data[0];
                end else begin
                  rsp_data <= {31'd0, ctrl_abandon};
                end
              end
              ADDR_COUNT: begin
                if (is_write) begin
                  rsp_status <= ST_NO_REG;
                end else begin
                  rsp_data <= {count_err, count_all};
                end
              end
              ADDR_TABLE_INDEX: begin
                if (is_write) begin
                  table_index <= req_data[6:0];
                end else begin
                  rsp_data <= {25'd0, table_index};
                end
              end
              ADDR_TABLE_LOW: begin
                if (is_write) begin
                  staged <= 1'b1;
                end
              end
              ADDR_TABLE_HIGH: begin
                if (is_write & staged) begin
                  state <= BAND;
                end else if (is_write) begin
                  rsp_status <= ST_NO_LOW;
                end
              end
              ADDR_STATUS: begin
                if (is_write) begin
                  rsp_status <= ST_NO_REG;
                end else begin
                  rsp_data <= {31'd0, staged};
                end
              end
              default: begin
                rsp_status <= ST_NO_REG;
              end
            endcase
          end
        end
        BAND: begin
          if (!band_busy) begin
            state <= WRITE;
            tbl_wr_req <= 1'b1;
          end
        end
        WRITE: begin
          if (tbl_wr_ack) begin
            state <= RESPOND;
            tbl_wr_req <= 1'b0;
            staged <= 1'b0;
            table_index <= table_index + 7'd1;
          end
        end
        default: begin
          if (rsp_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // TABLE WORD
  always_ff @(posedge clk) begin
    if (accept & is_write & (req_addr == ADDR_TABLE_LOW)) begin
      table_low <= req_data;
    end
    if (state == BAND) begin
      tbl_wr_addr <= table_index;
      tbl_wr_data <= {rsp_data, table_low};
    end
  end

  // BLOCKS IN FLIGHT PER BAND
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight[0] <= '0;
      inflight[1] <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        inflight[band] <= inflight[band]
                          + {1'b0, blk_start & (blk_start_band == band[0])}
                          - {1'b0, res_push & (res_push_band == band[0])};
      end
    end
  end

  // A block that starts in this cycle already counts against its band.
  assign band_busy = (inflight[table_index[6]] != 2'd0)
                   | (blk_start & (blk_start_band == table_index[6]));

  // RESULT COUNTS
  // The port handshake is registered first because res_ready comes late in
  // the cycle. A COUNT read sees a delivery one cycle later.
  logic delivered_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      delivered <= 1'b0;
    end else begin
      delivered <= res_valid & res_ready;
    end
    delivered_err <= res_err;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_all <= '0;
      count_err <= '0;
    end else if (delivered) begin
      count_all <= count_all + 16'd1;
      count_err <= count_err + {15'd0, delivered_err};
    end
  end

endmodule
