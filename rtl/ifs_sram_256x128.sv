// Wrapper of one 256 x 128 SRAM macro.
module ifs_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Scan shift must neither write the macro nor, in a four-state
  // simulation, wipe it through an unknown write enable.
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & !scan_en;
  assign macro_we = we & !scan_en;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (macro_we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
