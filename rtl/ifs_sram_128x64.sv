// Curve-table macro wrapper with the enables held off during scan shift.
module ifs_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift toggles every flop, including those that drive the address.
  // Keeping the enables low then leaves the table intact.
  logic ce_macro;
  logic we_macro;

  assign ce_macro = ce & ~scan_en;
  assign we_macro = we & ~scan_en;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we_macro),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_macro)
  );

endmodule
