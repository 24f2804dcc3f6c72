// Encoder core slice around the interpolation filter selection unit.
module ifs_slice (
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // STREAM
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // RESULTS
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         ring_out_ready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,                // chains 16 and 17 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // RESETS
  // The block's reset ports follow the stages' resets and are synchronized
  // again inside, so the block's readies fall four edges after the stages'.
  // A reset port must therefore stay low for four edges, or a stage leaves
  // reset while the block can still hand over a message from before it.
  logic core_rst;
  logic ring_rst;

  ifs_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  ifs_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // DESCRIPTOR STAGE
  logic        block_desc_valid;
  logic [63:0] block_desc_data;
  logic        block_desc_ready;

  ifs_slice_stage #(
    .WIDTH (64)
  ) u_desc_stage (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (desc_valid),
    .in_data   (desc_data),
    .in_ready  (desc_ready),
    .out_valid (block_desc_valid),
    .out_data  (block_desc_data),
    .out_ready (block_desc_ready)
  );

  // STREAM STAGE
  logic         block_tvalid;
  logic [127:0] block_tdata;
  logic         block_tlast;
  logic         block_tready;

  ifs_slice_stage #(
    .WIDTH (129)
  ) u_stream_stage (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (s_axis_tvalid),
    .in_data   ({s_axis_tlast, s_axis_tdata}),
    .in_ready  (s_axis_tready),
    .out_valid (block_tvalid),
    .out_data  ({block_tlast, block_tdata}),
    .out_ready (block_tready)
  );

  // RESULT STAGE
  logic        block_res_valid;
  logic [63:0] block_res_data;
  logic        block_res_ready;

  ifs_slice_stage #(
    .WIDTH (64)
  ) u_res_stage (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (block_res_valid),
    .in_data   (block_res_data),
    .in_ready  (block_res_ready),
    .out_valid (res_valid),
    .out_data  (res_data),
    .out_ready (res_ready)
  );

  // RING STAGES
  logic        block_ring_in_valid;
  logic [47:0] block_ring_in_data;
  logic        block_ring_in_ready;
  logic        block_ring_out_valid;
  logic [47:0] block_ring_out_data;
  logic        block_ring_out_ready;

  ifs_slice_stage #(
    .WIDTH (48)
  ) u_ring_in_stage (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .in_ready  (ring_in_ready),
    .out_valid (block_ring_in_valid),
    .out_data  (block_ring_in_data),
    .out_ready (block_ring_in_ready)
  );

  ifs_slice_stage #(
    .WIDTH (48)
  ) u_ring_out_stage (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .in_valid  (block_ring_out_valid),
    .in_data   (block_ring_out_data),
    .in_ready  (block_ring_out_ready),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .out_ready (ring_out_ready)
  );

  // BLOCK
  ifs u_ifs (
    .clk            (clk),
    .rst_n          (!core_rst),
    .desc_valid     (block_desc_valid),
    .desc_data      (block_desc_data),
    .desc_ready     (block_desc_ready),
    .s_axis_tvalid  (block_tvalid),
    .s_axis_tdata   (block_tdata),
    .s_axis_tlast   (block_tlast),
    .s_axis_tready  (block_tready),
    .res_valid      (block_res_valid),
    .res_data       (block_res_data),
    .res_ready      (block_res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .ring_in_valid  (block_ring_in_valid),
    .ring_in_data   (block_ring_in_data),
    .ring_in_ready  (block_ring_in_ready),
    .ring_out_valid (block_ring_out_valid),
    .ring_out_data  (block_ring_out_data),
    .ring_out_ready (block_ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  assign scan_out[17:16] = '0;

endmodule
