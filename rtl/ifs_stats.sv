// Subblock sum and energy accumulators.
module ifs_stats
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // LANE SUMS
  input  logic                       part_valid,
  input  tag_t                       part_tag,
  input  logic                       part_sb_first,
  input  logic                       part_sb_last,
  input  logic                       part_pair_last,
  input  logic signed [13:0]         part_sum,
  input  logic [22:0]                part_energy,

  // SUBBLOCKS TO THE CURVE
  output logic                       sb_valid,
  output tag_t                       sb_tag,
  output logic                       sb_last,
  output logic signed [SUM_W-1:0]    sb_sum,
  output logic [ENERGY_W-1:0]        sb_energy
);

  logic acc_clk;

  ifs_clock_gate u_gate_acc (
    .clk     (clk),
    .en      (part_valid | rst),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  // ACCUMULATORS
  // A new subblock loads its first beat directly, so an unfinished one is simply overwritten.
  always_ff @(posedge acc_clk) begin
    if (part_sb_first) begin
      sb_sum <= SUM_W'(part_sum);
      sb_energy <= ENERGY_W'(part_energy);
    end else begin
      sb_sum <= sb_sum + SUM_W'(part_sum);
      sb_energy <= sb_energy + ENERGY_W'(part_energy);
    end
  end

  // SUBBLOCK PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= part_valid & part_sb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid & part_sb_last) begin
      sb_tag <= part_tag;
      sb_last <= part_pair_last;
    end
  end

endmodule
