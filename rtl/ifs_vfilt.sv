// Column buffer and vertical 8-tap filters, rounded by 11 bits and clipped.
module ifs_vfilt
  import ifs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // INTERMEDIATE ROW
  input  logic                          inter_valid,
  input  tag_t                          inter_tag,
  input  logic [LANES-1:0][INTER_W-1:0] inter,
  input  logic [7:0][8:0]               inter_taps,
  input  logic                          inter_predict,
  input  logic                          inter_sb_first,
  input  logic                          inter_sb_last,
  input  logic                          inter_pair_last,

  // PREDICTION
  output logic                          pred_valid,
  output tag_t                          pred_tag,
  output logic [LANES-1:0][PIX_W-1:0]   pred,
  output logic                          pred_sb_first,
  output logic                          pred_sb_last,
  output logic                          pred_pair_last
);

  // Products and partial sums stay within 24 bits signed for every kernel row.
  localparam int ACC_W = 24;
  localparam int DEPTH = 7;                    // rows held per column

  // SIDEBAND
  logic v1_valid;
  tag_t v1_tag;
  logic v1_sb_first;
  logic v1_sb_last;
  logic v1_pair_last;
  logic v2_valid;
  tag_t v2_tag;
  logic v2_sb_first;
  logic v2_sb_last;
  logic v2_pair_last;

  // DATA
  logic [LANES-1:0][DEPTH-1:0][INTER_W-1:0] column [GROUPS];  // oldest row first, head at 0
  logic [INTER_W-1:0]      operand [LANES][8];
  logic signed [ACC_W-1:0] product [LANES][8];
  logic signed [ACC_W-1:0] product_q [LANES][8];
  logic signed [ACC_W-1:0] half [LANES][2];
  logic signed [ACC_W-1:0] half_q [LANES][2];
  logic signed [ACC_W-1:0] total [LANES];
  logic                    product_en;

  // CLOCK GATES
  logic column_clk;
  logic product_clk;
  logic half_clk;
  logic pred_clk;

  ifs_clock_gate u_gate_column (
    .clk     (clk),
    .en      (inter_valid | rst),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  assign product_en = inter_valid & inter_predict;

  ifs_clock_gate u_gate_product (
    .clk     (clk),
    .en      (product_en | rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  ifs_clock_gate u_gate_half (
    .clk     (clk),
    .en      (v1_valid | rst),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  ifs_clock_gate u_gate_pred (
    .clk     (clk),
    .en      (v2_valid | rst),
    .scan_en (scan_en),
    .gclk    (pred_clk)
  );

  // COLUMN BUFFER
  // The lane groups rotate by one place every beat. The head then always holds the earlier
  // rows of the arriving group, with no multiplexer in front of the multipliers.
  always_ff @(posedge column_clk) begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      column[g] <= column[g+1];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        column[GROUPS-1][l][k] <= column[0][l][k+1];
      end
      column[GROUPS-1][l][DEPTH-1] <= inter[l];
    end
  end

  // PRODUCTS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < DEPTH; t++) begin
        operand[l][t] = column[0][l][t];
      end
      operand[l][DEPTH] = inter[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 8; t++) begin
        product[l][t] = ACC_W'(signed'(operand[l][t])) * ACC_W'(signed'(inter_taps[t]));
      end
    end
  end

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // HALF SUMS
  // The rounding constant rides in the first half.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      half[l][0] = product_q[l][0] + product_q[l][1] + product_q[l][2] + product_q[l][3] + ACC_W'(1024);
      half[l][1] = product_q[l][4] + product_q[l][5] + product_q[l][6] + product_q[l][7];
    end
  end

  always_ff @(posedge half_clk) begin
    half_q <= half;
  end

  // ROUND2 BY 11 AND CLIP1
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      total[l] = (half_q[l][0] + half_q[l][1]) >>> 11;
    end
  end

  always_ff @(posedge pred_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (total[l] < 0) begin
        pred[l] <= '0;
      end else if (total[l] > ACC_W'(1023)) begin
        pred[l] <= '1;
      end else begin
        pred[l] <= total[l][PIX_W-1:0];
      end
    end
  end

  // SIDEBAND
  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      v1_valid <= product_en;
      v2_valid <= v1_valid;
      pred_valid <= v2_valid;
    end
  end

  always_ff @(posedge clk) begin
    v1_tag <= inter_tag;
    v1_sb_first <= inter_sb_first;
    v1_sb_last <= inter_sb_last;
    v1_pair_last <= inter_pair_last;
    v2_tag <= v1_tag;
    v2_sb_first <= v1_sb_first;
    v2_sb_last <= v1_sb_last;
    v2_pair_last <= v1_pair_last;
    pred_tag <= v2_tag;
    pred_sb_first <= v2_sb_first;
    pred_sb_last <= v2_sb_last;
    pred_pair_last <= v2_pair_last;
  end

endmodule
