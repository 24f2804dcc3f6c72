// Simulation model of the 128 x 64 curve-table macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];
  logic        control_parity;
  logic        control_unknown;

  // In two-state simulation the parity is always 0 or 1, so the array is
  // never wiped there.
  assign control_parity = ^{we_in, addr_in};
  assign control_unknown = (control_parity !== 1'b0) && (control_parity !== 1'b1);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (control_unknown) begin
        for (int i = 0; i < 128; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
