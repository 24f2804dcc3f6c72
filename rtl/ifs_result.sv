// Two-entry result queue with entries reserved at block start.
module ifs_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // RESERVATION
  output logic        res_free,
  input  logic        res_reserve,

  // COST
  input  logic        res_push,
  input  logic [63:0] res_word,

  // PORT
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  // Both entries full leaves no reservation open, so no push can meet the
  // move from the spare entry to the port register.
  logic        spare_valid;                    // second entry behind the port register
  logic [63:0] spare_word;
  logic [1:0]  claimed;                        // entries held or reserved
  logic        pop;
  logic        head_open;
  logic        head_load;
  logic [1:0]  claimed_next;

  assign pop = res_valid & res_ready;
  assign head_open = !res_valid | res_ready;
  assign head_load = head_open & (spare_valid | res_push);
  assign claimed_next = claimed + {1'b0, res_reserve} - {1'b0, pop};

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      res_free <= 1'b0;
    end else begin
      claimed <= claimed_next;
      res_free <= !claimed_next[1];
    end
  end

  // PORT VALID AND SPARE ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_open) begin
      res_valid <= spare_valid | res_push;
      spare_valid <= 1'b0;
    end else if (res_push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (res_push) begin
      spare_word <= res_word;
    end
  end

  // PORT DATA
  // res_ready arrives late in the cycle, so it reaches the 64 data flops
  // through the enable of one clock gate instead of 64 multiplexers.
  logic data_clk;

  ifs_clock_gate u_data_gate (
    .clk     (clk),
    .en      (head_load | rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      res_data <= '0;
    end else begin
      res_data <= spare_valid ? spare_word : res_word;
    end
  end

endmodule
