// Source alignment, residuals, squares and lane sums.
module ifs_resid
  import ifs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // SOURCE MACROS
  input  logic                        src_rd,
  input  logic                        src_buf,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                  src_addr,        // bit 8 picks the macro
  input  logic [127:0]                src_rdata [4],   // index buf*2 + macro
  /* verilator lint_on UNUSEDSIGNAL */

  // BEAT FROM THE SEQUENCER
  input  logic                        beat_valid,
  input  logic [GROUP_W-1:0]          beat_group,
  input  logic                        beat_predict,

  // PREDICTION
  input  logic                        pred_valid,
  input  tag_t                        pred_tag,
  input  logic [LANES-1:0][PIX_W-1:0] pred,
  input  logic                        pred_sb_first,
  input  logic                        pred_sb_last,
  input  logic                        pred_pair_last,

  // LANE SUMS
  output logic                        part_valid,
  output tag_t                        part_tag,
  output logic                        part_sb_first,
  output logic                        part_sb_last,
  output logic                        part_pair_last,
  output logic signed [13:0]          part_sum,
  output logic [22:0]                 part_energy
);

  // The prediction of a beat leaves the vertical filter nine cycles after its issue. The source
  // pixels are selected two cycles after the issue and then wait for it in a delay line.
  localparam int PRED_LATENCY = 9;
  localparam int DELAY = PRED_LATENCY - 2;
  localparam int SQUARE_W = 20;

  // SOURCE CAPTURE
  logic                        capture;
  logic [1:0]                  capture_sel;
  logic [7:0][PIX_W-1:0]       source_word;
  logic                        b1_valid;
  logic [GROUP_W-1:0]          b1_group;
  logic                        b2_valid;
  logic [GROUP_W-1:0]          b2_group;
  logic [LANES-1:0][PIX_W-1:0] source_lanes;

  // DELAY LINE
  logic                        delay_valid [DELAY-1];    // the last stage needs none
  logic [LANES-1:0][PIX_W-1:0] delay_pixels [DELAY];
  logic [DELAY-1:0]            delay_clk;

  // RESIDUALS
  logic                        r1_valid;
  tag_t                        r1_tag;
  logic                        r1_sb_first;
  logic                        r1_sb_last;
  logic                        r1_pair_last;
  logic signed [RESID_W-1:0]   diff [LANES];
  logic                        r2_valid;
  tag_t                        r2_tag;
  logic                        r2_sb_first;
  logic                        r2_sb_last;
  logic                        r2_pair_last;
  logic signed [RESID_W-1:0]   diff_q [LANES];
  logic [SQUARE_W-1:0]         square [LANES];
  logic signed [13:0]          lane_sum;
  logic [22:0]                 lane_energy;

  // CLOCK GATES
  logic word_clk;
  logic diff_clk;
  logic square_clk;
  logic part_clk;

  ifs_clock_gate u_gate_word (
    .clk     (clk),
    .en      (capture | rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  ifs_clock_gate u_gate_diff (
    .clk     (clk),
    .en      (pred_valid | rst),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  ifs_clock_gate u_gate_square (
    .clk     (clk),
    .en      (r1_valid | rst),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  ifs_clock_gate u_gate_part (
    .clk     (clk),
    .en      (r2_valid | rst),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  // SOURCE CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end else begin
      capture <= src_rd;
      b1_valid <= beat_valid & beat_predict;
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_sel <= {src_buf, src_addr[8]};
    b1_group <= beat_group;
    b2_group <= b1_group;
  end

  always_ff @(posedge word_clk) begin
    for (int i = 0; i < 8; i++) begin
      source_word[i] <= src_rdata[capture_sel][16*i +: PIX_W];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source_lanes[l] = source_word[int'(b2_group)*LANES+l];
    end
  end

  // DELAY LINE
  for (genvar d = 0; d < DELAY; d++) begin : g_delay
    logic stage_en;

    if (d == 0) begin : g_head
      assign stage_en = b2_valid;
    end else begin : g_tail
      assign stage_en = delay_valid[d-1];
    end

    ifs_clock_gate u_gate_delay (
      .clk     (clk),
      .en      (stage_en | rst),
      .scan_en (scan_en),
      .gclk    (delay_clk[d])
    );

    if (d < DELAY - 1) begin : g_valid
      always_ff @(posedge clk) begin
        if (rst) begin
          delay_valid[d] <= 1'b0;
        end else begin
          delay_valid[d] <= stage_en;
        end
      end
    end

    logic [LANES-1:0][PIX_W-1:0] stage_pixels;

    if (d == 0) begin : g_head_data
      always_ff @(posedge delay_clk[d]) begin
        stage_pixels <= source_lanes;
      end
    end else begin : g_tail_data
      always_ff @(posedge delay_clk[d]) begin
        stage_pixels <= delay_pixels[d-1];
      end
    end

    assign delay_pixels[d] = stage_pixels;
  end

  // RESIDUALS
  always_ff @(posedge diff_clk) begin
    for (int l = 0; l < LANES; l++) begin
      diff[l] <= signed'({1'b0, delay_pixels[DELAY-1][l]}) - signed'({1'b0, pred[l]});
    end
  end

  // SQUARES
  always_ff @(posedge square_clk) begin
    for (int l = 0; l < LANES; l++) begin
      diff_q[l] <= diff[l];
      square[l] <= SQUARE_W'(diff[l] * diff[l]);
    end
  end

  // LANE SUMS
  always_comb begin
    lane_sum = '0;
    lane_energy = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + 14'(diff_q[l]);
      lane_energy = lane_energy + 23'(square[l]);
    end
  end

  always_ff @(posedge part_clk) begin
    part_sum <= lane_sum;
    part_energy <= lane_energy;
  end

  // SIDEBAND
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      r1_valid <= pred_valid;
      r2_valid <= r1_valid;
      part_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag <= pred_tag;
    r1_sb_first <= pred_sb_first;
    r1_sb_last <= pred_sb_last;
    r1_pair_last <= pred_pair_last;
    r2_tag <= r1_tag;
    r2_sb_first <= r1_sb_first;
    r2_sb_last <= r1_sb_last;
    r2_pair_last <= r1_pair_last;
    part_tag <= r2_tag;
    part_sb_first <= r2_sb_first;
    part_sb_last <= r2_sb_last;
    part_pair_last <= r2_pair_last;
  end

endmodule
