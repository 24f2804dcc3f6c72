// Subblock and pair costs, abandonment, best pair and the result word.
module ifs_cost (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                abandon_en,

  input  ifs_pkg::blk_param_t blk_param [2],

  // FROM CURVE
  input  logic                cv_valid,
  input  ifs_pkg::tag_t       cv_tag,
  input  logic                cv_last,
  input  logic [15:0]         cv_rate,
  input  logic [15:0]         cv_dfac,
  input  logic [26:0]         cv_energy,

  // TO SEQUENCER
  output logic                abort_valid,
  output ifs_pkg::tag_t       abort_tag,
  output logic                hsel_valid,
  output logic                hsel_blk,
  output logic [1:0]          hsel_h,

  // TO RESULT FIFO
  output logic                res_push,
  output logic [63:0]         res_word,
  output logic                res_push_band
);

  localparam int COST_W = ifs_pkg::PAIR_COST_W;
  localparam int RESULT_W = ifs_pkg::RES_COST_W;

  // CONTROL PIPELINE
  logic          valid_product;
  logic          valid_split;
  logic          valid_cost;
  logic          valid_run;
  ifs_pkg::tag_t tag_product;
  ifs_pkg::tag_t tag_split;
  ifs_pkg::tag_t tag_cost;
  ifs_pkg::tag_t tag_run;                    // previous subblock's tag, also the first-subblock test
  logic          last_product;
  logic          last_split;
  logic          last_cost;
  logic          last_run;
  logic          drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_product <= 1'b0;
      valid_split <= 1'b0;
      valid_cost <= 1'b0;
      valid_run <= 1'b0;
    end else begin
      valid_product <= cv_valid;
      valid_split <= valid_product;
      valid_cost <= valid_split;
      valid_run <= valid_cost & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    tag_product <= cv_tag;
    tag_split <= tag_product;
    tag_cost <= tag_split;
    last_product <= cv_last;
    last_split <= last_product;
    last_cost <= last_split;
  end

  // A reset slot of 7 matches no tag, so the first subblock after reset
  // starts a new running cost.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_run <= '{blk: 1'b0, slot: 3'd7};
      last_run <= 1'b0;
    end else if (valid_cost) begin
      tag_run <= tag_cost;
      last_run <= last_cost;
    end
  end

  // CLOCK GATES
  logic product_clk;
  logic split_clk;
  logic cost_clk;
  logic run_clk;

  ifs_clock_gate u_product_gate (
    .clk     (clk),
    .en      (cv_valid | rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  ifs_clock_gate u_split_gate (
    .clk     (clk),
    .en      (valid_product | rst),
    .scan_en (scan_en),
    .gclk    (split_clk)
  );

  ifs_clock_gate u_cost_gate (
    .clk     (clk),
    .en      (valid_split | rst),
    .scan_en (scan_en),
    .gclk    (cost_clk)
  );

  ifs_clock_gate u_run_gate (
    .clk     (clk),
    .en      (valid_cost | rst),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // PARTIAL PRODUCTS
  // Both multiplies are split on 4-bit digits of the 16-bit factor, and the
  // shifted digit products are summed in the next stage.
  logic [23:0] lambda;
  logic [30:0] dist_part [4];
  logic [27:0] rate_part [4];

  assign lambda = blk_param[cv_tag.blk].lambda;

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 4; i++) begin
      dist_part[i] <= cv_energy * cv_dfac[4*i +: 4];
      rate_part[i] <= lambda * cv_rate[4*i +: 4];
    end
  end

  // FINAL PRODUCT ADD
  logic [42:0] dist_full;                    // E * dp
  logic [39:0] rate_full;                    // lambda * rp
  logic [27:0] dist_cost;                    // D
  logic [37:0] rate_cost;                    // LR

  assign dist_full = 43'(dist_part[0]) + (43'(dist_part[1]) << 4) + (43'(dist_part[2]) << 8) + (43'(dist_part[3]) << 12);
  assign rate_full = 40'(rate_part[0]) + (40'(rate_part[1]) << 4) + (40'(rate_part[2]) << 8) + (40'(rate_part[3]) << 12);

  always_ff @(posedge split_clk) begin
    dist_cost <= 28'(dist_full >> 15);
    rate_cost <= 38'(rate_full >> 2);
  end

  // SUBBLOCK COST
  logic [38:0] subblock_cost;                // C

  always_ff @(posedge cost_clk) begin
    subblock_cost <= 39'(dist_cost) + 39'(rate_cost);
  end

  // RUNNING COST
  logic             pair_first;
  logic [COST_W-1:0] run_cost;

  assign pair_first = (tag_cost != tag_run);

  always_ff @(posedge run_clk) begin
    if (pair_first) begin
      run_cost <= COST_W'(subblock_cost);
    end else begin
      run_cost <= run_cost + COST_W'(subblock_cost);
    end
  end

  // COMPARE WITH THE BEST
  logic [COST_W-1:0] best_cost;
  logic [3:0]        best_pair;
  logic [1:0]        best_h;               // h* of the block
  logic [2:0]        slot;
  logic              run_over;
  logic              run_under;
  logic              abort_now;
  logic              resolved;
  logic              complete;
  logic              better;
  logic [3:0]        pair_index;
  logic [3:0]        chosen_pair;
  logic [COST_W-1:0] chosen_cost;

  assign slot = tag_run.slot;
  assign run_over = run_cost > best_cost;
  assign run_under = run_cost < best_cost;
  assign abort_now = valid_run & (slot != 3'd0) & abandon_en & run_over;
  assign resolved = valid_run & (last_run | abort_now);
  assign complete = valid_run & last_run & ~abort_now;
  assign better = complete & ((slot == 3'd0) | run_under);

  always_comb begin
    case (slot)
      3'd0: pair_index = 4'd0;
      3'd1: pair_index = 4'd1;
      3'd2: pair_index = 4'd2;
      3'd3: pair_index = 4'd3 + 4'(best_h);
      default: pair_index = 4'd6 + 4'(best_h);
    endcase
  end

  assign chosen_pair = better ? pair_index : best_pair;
  assign chosen_cost = better ? run_cost : best_cost;

  // Later subblocks of an abandoned pair are still in flight. The one in the
  // cost stage is dropped by the abort being decided, and the rest by the
  // held tag, which is cleared when the next pair arrives.
  logic          dead_valid;
  ifs_pkg::tag_t dead_tag;

  assign drop = (dead_valid & (tag_cost == dead_tag)) | (abort_now & (tag_cost == tag_run));

  always_ff @(posedge clk) begin
    if (rst) begin
      dead_valid <= 1'b0;
      dead_tag <= '0;
    end else if (abort_now) begin
      dead_valid <= 1'b1;
      dead_tag <= tag_run;
    end else if (valid_cost & (tag_cost != dead_tag)) begin
      dead_valid <= 1'b0;
    end
  end

  // BLOCK STATE
  // The slot-0 pair always completes and loads the best cost, so the state
  // needs no clear between blocks.
  always_ff @(posedge clk) begin
    if (rst) begin
      best_cost <= '0;
      best_pair <= '0;
      best_h <= '0;
    end else begin
      if (better) begin
        best_cost <= run_cost;
        best_pair <= pair_index;
      end
      if (resolved & (slot == 3'd2)) begin
        best_h <= chosen_pair[1:0];
      end
    end
  end

  // OUTPUTS
  logic [15:0]         result_id;
  logic                result_err;
  logic                result_band;
  logic [RESULT_W-1:0] result_cost;

  assign result_id = blk_param[tag_run.blk].id;
  assign result_err = blk_param[tag_run.blk].err;
  assign result_band = blk_param[tag_run.blk].band;
  assign result_cost = (chosen_cost[COST_W-1:RESULT_W] != '0) ? '1 : chosen_cost[RESULT_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid <= 1'b0;
      hsel_valid <= 1'b0;
      res_push <= 1'b0;
    end else begin
      abort_valid <= abort_now;
      hsel_valid <= resolved & (slot == 3'd2);
      res_push <= resolved & (slot == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_tag <= '0;
    end else if (abort_now) begin
      abort_tag <= tag_run;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hsel_blk <= 1'b0;
      hsel_h <= '0;
    end else if (resolved & (slot == 3'd2)) begin
      hsel_blk <= tag_run.blk;
      hsel_h <= chosen_pair[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_word <= '0;
      res_push_band <= 1'b0;
    end else if (resolved & (slot == 3'd4)) begin
      res_word <= {result_cost, result_err, chosen_pair, result_id};
      res_push_band <= result_band;
    end
  end

endmodule
