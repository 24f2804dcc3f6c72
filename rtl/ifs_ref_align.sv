// Reference word capture and pixel window selection for the horizontal filter.
module ifs_ref_align
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // REFERENCE MACROS
  input  logic                       ref_rd,
  input  logic                       ref_buf,
  input  logic [127:0]               ref_rdata [4],   // index buf*2 + bank

  // BEAT FROM THE SEQUENCER
  input  logic                       beat_valid,
  input  tag_t                       beat_tag,
  input  logic [1:0]                 beat_hfilter,
  input  logic [3:0]                 beat_hphase,
  input  logic [1:0]                 beat_vfilter,
  input  logic [3:0]                 beat_vphase,
  input  logic [GROUP_W-1:0]         beat_group,
  input  logic [3:0]                 beat_offset,
  input  logic                       beat_swap,
  input  logic                       beat_predict,
  input  logic                       beat_sb_first,
  input  logic                       beat_sb_last,
  input  logic                       beat_pair_first,
  input  logic                       beat_pair_last,

  // WINDOW TO THE HORIZONTAL FILTER
  output logic                       win_valid,
  output tag_t                       win_tag,
  output logic [LANES+6:0][PIX_W-1:0] win_pixels,
  output logic [7:0][8:0]            win_taps,
  output logic [1:0]                 win_vfilter,
  output logic [3:0]                 win_vphase,
  output logic                       win_predict,
  output logic                       win_sb_first,
  output logic                       win_sb_last,
  output logic                       win_pair_first,
  output logic                       win_pair_last
);

  localparam int START_W = 5;                  // up to 16
  localparam int WIN_W = (LANES + 7) * PIX_W;

  // STAGE 1 SIDEBAND
  logic               capture;
  logic               capture_buf;
  logic               s1_valid;
  tag_t               s1_tag;
  logic [1:0]         s1_hfilter;
  logic [3:0]         s1_hphase;
  logic [1:0]         s1_vfilter;
  logic [3:0]         s1_vphase;
  logic [START_W-1:0] s1_start;
  logic               s1_swap;
  logic               s1_predict;
  logic               s1_sb_first;
  logic               s1_sb_last;
  logic               s1_pair_first;
  logic               s1_pair_last;

  // STAGE 2 SIDEBAND
  logic               s2_valid;
  tag_t               s2_tag;
  logic [1:0]         s2_hfilter;
  logic [3:0]         s2_hphase;
  logic [1:0]         s2_vfilter;
  logic [3:0]         s2_vphase;
  logic [START_W-1:0] s2_start;
  logic               s2_swap;
  logic               s2_predict;
  logic               s2_sb_first;
  logic               s2_sb_last;
  logic               s2_pair_first;
  logic               s2_pair_last;

  // CAPTURED WORDS
  logic [119:0]       bank_word [2];
  logic [239:0]       row_pixels;
  logic [WIN_W-1:0]   window;
  logic [7:0][8:0]    rom_taps;

  // CLOCK GATES
  logic               word_clk;
  logic               window_clk;
  logic               taps_clk;

  ifs_clock_gate u_gate_word (
    .clk     (clk),
    .en      (capture | rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  ifs_clock_gate u_gate_window (
    .clk     (clk),
    .en      (s2_valid | rst),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  ifs_clock_gate u_gate_taps (
    .clk     (clk),
    .en      ((s2_valid & s2_pair_first) | rst),
    .scan_en (scan_en),
    .gclk    (taps_clk)
  );

  // STAGE 1
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      capture <= ref_rd;
      s1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_buf <= ref_buf;
    s1_tag <= beat_tag;
    s1_hfilter <= beat_hfilter;
    s1_hphase <= beat_hphase;
    s1_vfilter <= beat_vfilter;
    s1_vphase <= beat_vphase;
    s1_start <= START_W'(beat_offset) + START_W'(beat_group) * START_W'(LANES);
    s1_swap <= beat_swap;
    s1_predict <= beat_predict;
    s1_sb_first <= beat_sb_first;
    s1_sb_last <= beat_sb_last;
    s1_pair_first <= beat_pair_first;
    s1_pair_last <= beat_pair_last;
  end

  // Read data is on rd_out only in the cycle after the read.
  always_ff @(posedge word_clk) begin
    bank_word[0] <= ref_rdata[{capture_buf, 1'b0}][119:0];
    bank_word[1] <= ref_rdata[{capture_buf, 1'b1}][119:0];
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_hfilter <= s1_hfilter;
    s2_hphase <= s1_hphase;
    s2_vfilter <= s1_vfilter;
    s2_vphase <= s1_vphase;
    s2_start <= s1_start;
    s2_swap <= s1_swap;
    s2_predict <= s1_predict;
    s2_sb_first <= s1_sb_first;
    s2_sb_last <= s1_sb_last;
    s2_pair_first <= s1_pair_first;
    s2_pair_last <= s1_pair_last;
  end

  // WINDOW SELECT
  assign row_pixels = s2_swap ? {bank_word[0], bank_word[1]} : {bank_word[1], bank_word[0]};
  assign window = WIN_W'(row_pixels >> (s2_start * 8'd10));

  always_ff @(posedge window_clk) begin
    win_pixels <= window;
  end

  // HORIZONTAL TAPS
  ifs_coef_rom u_coef_rom (
    .filter (s2_hfilter),
    .phase  (s2_hphase),
    .taps   (rom_taps)
  );

  // Taps change only between pairs, so they load with the first beat of each pair.
  always_ff @(posedge taps_clk) begin
    win_taps <= rom_taps;
  end

  // OUTPUT SIDEBAND
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_tag <= s2_tag;
    win_vfilter <= s2_vfilter;
    win_vphase <= s2_vphase;
    win_predict <= s2_predict;
    win_sb_first <= s2_sb_first;
    win_sb_last <= s2_sb_last;
    win_pair_first <= s2_pair_first;
    win_pair_last <= s2_pair_last;
  end

endmodule
