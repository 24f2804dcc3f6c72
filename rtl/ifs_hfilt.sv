// Horizontal 8-tap filters, one per lane, rounded by 3 bits.
module ifs_hfilt
  import ifs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // WINDOW
  input  logic                         win_valid,
  input  tag_t                         win_tag,
  input  logic [LANES+6:0][PIX_W-1:0]  win_pixels,
  input  logic [7:0][8:0]              win_taps,
  input  logic [1:0]                   win_vfilter,
  input  logic [3:0]                   win_vphase,
  input  logic                         win_predict,
  input  logic                         win_sb_first,
  input  logic                         win_sb_last,
  input  logic                         win_pair_first,
  input  logic                         win_pair_last,

  // INTERMEDIATE ROW TO THE VERTICAL FILTER
  output logic                         inter_valid,
  output tag_t                         inter_tag,
  output logic [LANES-1:0][INTER_W-1:0] inter,
  output logic [7:0][8:0]              inter_taps,
  output logic                         inter_predict,
  output logic                         inter_sb_first,
  output logic                         inter_sb_last,
  output logic                         inter_pair_last
);

  // Products and partial sums stay within 19 bits signed for every kernel row.
  localparam int ACC_W = 19;

  // STAGE 1 SIDEBAND
  logic               h1_valid;
  tag_t               h1_tag;
  logic [1:0]         h1_vfilter;
  logic [3:0]         h1_vphase;
  logic               h1_predict;
  logic               h1_sb_first;
  logic               h1_sb_last;
  logic               h1_pair_first;
  logic               h1_pair_last;

  // STAGE 2 SIDEBAND
  logic               h2_valid;
  tag_t               h2_tag;
  logic [1:0]         h2_vfilter;
  logic [3:0]         h2_vphase;
  logic               h2_predict;
  logic               h2_sb_first;
  logic               h2_sb_last;
  logic               h2_pair_first;
  logic               h2_pair_last;

  // DATA
  logic signed [ACC_W-1:0] product [LANES][8];
  logic signed [ACC_W-1:0] product_q [LANES][8];
  logic signed [ACC_W-1:0] half [LANES][2];
  logic signed [ACC_W-1:0] half_q [LANES][2];
  logic signed [ACC_W-1:0] total [LANES];
  logic [7:0][8:0]         rom_taps;

  // CLOCK GATES
  logic product_clk;
  logic half_clk;
  logic inter_clk;
  logic taps_clk;

  ifs_clock_gate u_gate_product (
    .clk     (clk),
    .en      (win_valid | rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  ifs_clock_gate u_gate_half (
    .clk     (clk),
    .en      (h1_valid | rst),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  ifs_clock_gate u_gate_inter (
    .clk     (clk),
    .en      (h2_valid | rst),
    .scan_en (scan_en),
    .gclk    (inter_clk)
  );

  ifs_clock_gate u_gate_taps (
    .clk     (clk),
    .en      ((h2_valid & h2_pair_first) | rst),
    .scan_en (scan_en),
    .gclk    (taps_clk)
  );

  // PRODUCTS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 8; t++) begin
        product[l][t] = ACC_W'(signed'({1'b0, win_pixels[l+t]})) * ACC_W'(signed'(win_taps[t]));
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
      half[l][0] = product_q[l][0] + product_q[l][1] + product_q[l][2] + product_q[l][3] + ACC_W'(4);
      half[l][1] = product_q[l][4] + product_q[l][5] + product_q[l][6] + product_q[l][7];
    end
  end

  always_ff @(posedge half_clk) begin
    half_q <= half;
  end

  // ROUND2 BY 3
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      total[l] = half_q[l][0] + half_q[l][1];
    end
  end

  always_ff @(posedge inter_clk) begin
    for (int l = 0; l < LANES; l++) begin
      inter[l] <= total[l][ACC_W-1:3];
    end
  end

  // VERTICAL TAPS
  ifs_coef_rom u_coef_rom (
    .filter (h2_vfilter),
    .phase  (h2_vphase),
    .taps   (rom_taps)
  );

  // Loaded with the first beat of each pair, as the horizontal taps are.
  always_ff @(posedge taps_clk) begin
    inter_taps <= rom_taps;
  end

  // SIDEBAND
  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      inter_valid <= 1'b0;
    end else begin
      h1_valid <= win_valid;
      h2_valid <= h1_valid;
      inter_valid <= h2_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_tag <= win_tag;
    h1_vfilter <= win_vfilter;
    h1_vphase <= win_vphase;
    h1_predict <= win_predict;
    h1_sb_first <= win_sb_first;
    h1_sb_last <= win_sb_last;
    h1_pair_first <= win_pair_first;
    h1_pair_last <= win_pair_last;

    h2_tag <= h1_tag;
    h2_vfilter <= h1_vfilter;
    h2_vphase <= h1_vphase;
    h2_predict <= h1_predict;
    h2_sb_first <= h1_sb_first;
    h2_sb_last <= h1_sb_last;
    h2_pair_first <= h1_pair_first;
    h2_pair_last <= h1_pair_last;

    inter_tag <= h2_tag;
    inter_predict <= h2_predict;
    inter_sb_first <= h2_sb_first;
    inter_sb_last <= h2_sb_last;
    inter_pair_last <= h2_pair_last;
  end

endmodule
