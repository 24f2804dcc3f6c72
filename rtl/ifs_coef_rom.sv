// Subpel filter taps of the regular, smooth and sharp 8-tap kernels.
module ifs_coef_rom (
  input  logic [1:0]      filter,   // 0 regular, 1 smooth, 2 sharp
  input  logic [3:0]      phase,    // 1/16 pel
  output logic [7:0][8:0] taps      // tap t multiplies pixel c+t, signed
);

  // Taps are nine bits wide because the centre tap of phase 0 is 128.
  function automatic logic [7:0][8:0] row(input logic signed [8:0] t0, input logic signed [8:0] t1,
                                          input logic signed [8:0] t2, input logic signed [8:0] t3,
                                          input logic signed [8:0] t4, input logic signed [8:0] t5,
                                          input logic signed [8:0] t6, input logic signed [8:0] t7);
    row = {t7, t6, t5, t4, t3, t2, t1, t0};
  endfunction

  always_comb begin
    case ({filter, phase})
      // REGULAR
      {2'd0, 4'd0}: taps = row(0, 0, 0, 128, 0, 0, 0, 0);
      {2'd0, 4'd1}: taps = row(0, 2, -6, 126, 8, -2, 0, 0);
      {2'd0, 4'd2}: taps = row(0, 2, -10, 122, 18, -4, 0, 0);
      {2'd0, 4'd3}: taps = row(0, 2, -12, 116, 28, -8, 2, 0);
      {2'd0, 4'd4}: taps = row(0, 2, -14, 110, 38, -10, 2, 0);
      {2'd0, 4'd5}: taps = row(0, 2, -14, 102, 48, -12, 2, 0);
      {2'd0, 4'd6}: taps = row(0, 2, -16, 94, 58, -12, 2, 0);
      {2'd0, 4'd7}: taps = row(0, 2, -14, 84, 66, -12, 2, 0);
      {2'd0, 4'd8}: taps = row(0, 2, -14, 76, 76, -14, 2, 0);
      {2'd0, 4'd9}: taps = row(0, 2, -12, 66, 84, -14, 2, 0);
      {2'd0, 4'd10}: taps = row(0, 2, -12, 58, 94, -16, 2, 0);
      {2'd0, 4'd11}: taps = row(0, 2, -12, 48, 102, -14, 2, 0);
      {2'd0, 4'd12}: taps = row(0, 2, -10, 38, 110, -14, 2, 0);
      {2'd0, 4'd13}: taps = row(0, 2, -8, 28, 116, -12, 2, 0);
      {2'd0, 4'd14}: taps = row(0, 0, -4, 18, 122, -10, 2, 0);
      {2'd0, 4'd15}: taps = row(0, 0, -2, 8, 126, -6, 2, 0);

      // SMOOTH
      {2'd1, 4'd0}: taps = row(0, 0, 0, 128, 0, 0, 0, 0);
      {2'd1, 4'd1}: taps = row(0, 2, 28, 62, 34, 2, 0, 0);
      {2'd1, 4'd2}: taps = row(0, 0, 26, 62, 36, 4, 0, 0);
      {2'd1, 4'd3}: taps = row(0, 0, 22, 62, 40, 4, 0, 0);
      {2'd1, 4'd4}: taps = row(0, 0, 20, 60, 42, 6, 0, 0);
      {2'd1, 4'd5}: taps = row(0, 0, 18, 58, 44, 8, 0, 0);
      {2'd1, 4'd6}: taps = row(0, 0, 16, 56, 46, 10, 0, 0);
      {2'd1, 4'd7}: taps = row(0, -2, 16, 54, 48, 12, 0, 0);
      {2'd1, 4'd8}: taps = row(0, -2, 14, 52, 52, 14, -2, 0);
      {2'd1, 4'd9}: taps = row(0, 0, 12, 48, 54, 16, -2, 0);
      {2'd1, 4'd10}: taps = row(0, 0, 10, 46, 56, 16, 0, 0);
      {2'd1, 4'd11}: taps = row(0, 0, 8, 44, 58, 18, 0, 0);
      {2'd1, 4'd12}: taps = row(0, 0, 6, 42, 60, 20, 0, 0);
      {2'd1, 4'd13}: taps = row(0, 0, 4, 40, 62, 22, 0, 0);
      {2'd1, 4'd14}: taps = row(0, 0, 4, 36, 62, 26, 0, 0);
      {2'd1, 4'd15}: taps = row(0, 0, 2, 34, 62, 28, 2, 0);

      // SHARP
      {2'd2, 4'd0}: taps = row(0, 0, 0, 128, 0, 0, 0, 0);
      {2'd2, 4'd1}: taps = row(-2, 2, -6, 126, 8, -2, 2, 0);
      {2'd2, 4'd2}: taps = row(-2, 6, -12, 124, 16, -6, 4, -2);
      {2'd2, 4'd3}: taps = row(-2, 8, -18, 120, 26, -10, 6, -2);
      {2'd2, 4'd4}: taps = row(-4, 10, -22, 116, 38, -14, 6, -2);
      {2'd2, 4'd5}: taps = row(-4, 10, -22, 108, 48, -18, 8, -2);
      {2'd2, 4'd6}: taps = row(-4, 10, -24, 100, 60, -20, 8, -2);
      {2'd2, 4'd7}: taps = row(-4, 10, -24, 90, 70, -22, 10, -2);
      {2'd2, 4'd8}: taps = row(-4, 12, -24, 80, 80, -24, 12, -4);
      {2'd2, 4'd9}: taps = row(-2, 10, -22, 70, 90, -24, 10, -4);
      {2'd2, 4'd10}: taps = row(-2, 8, -20, 60, 100, -24, 10, -4);
      {2'd2, 4'd11}: taps = row(-2, 8, -18, 48, 108, -22, 10, -4);
      {2'd2, 4'd12}: taps = row(-2, 6, -14, 38, 116, -22, 10, -4);
      {2'd2, 4'd13}: taps = row(-2, 6, -10, 26, 120, -18, 8, -2);
      {2'd2, 4'd14}: taps = row(-2, 4, -6, 16, 124, -12, 6, -2);
      {2'd2, 4'd15}: taps = row(0, 2, -2, 8, 126, -6, 2, -2);
      default: taps = row(0, 0, 0, 128, 0, 0, 0, 0);
    endcase
  end

endmodule
