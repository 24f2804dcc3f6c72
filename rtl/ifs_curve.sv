// Curve model pipeline from subblock sums to the interpolated rate and distortion factor.
module ifs_curve (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // SUBBLOCK STATISTICS
  input  logic                sb_valid,
  input  ifs_pkg::tag_t       sb_tag,
  input  logic                sb_last,
  input  logic signed [17:0]  sb_sum,
  input  logic [26:0]         sb_energy,

  input  ifs_pkg::blk_param_t blk_param [2],

  // TABLE WRITES
  input  logic                tbl_wr_req,
  input  logic [6:0]          tbl_wr_addr,
  input  logic [63:0]         tbl_wr_data,
  output logic                tbl_wr_ack,

  // CURVE TABLE MACRO
  output logic                tbl_ce,
  output logic                tbl_we,
  output logic [6:0]          tbl_addr,
  output logic [63:0]         tbl_wdata,
  input  logic [63:0]         tbl_rdata,

  // TO COST
  output logic                cv_valid,
  output ifs_pkg::tag_t       cv_tag,
  output logic                cv_last,
  output logic [15:0]         cv_rate,       // Q8 bits per pixel
  output logic [15:0]         cv_dfac,       // Q15
  output logic [26:0]         cv_energy
);

  localparam int STAGES = 10;

  // CONTROL PIPELINE
  logic [STAGES:1] valid;
  ifs_pkg::tag_t   tag [1:STAGES];
  logic [STAGES:1] last;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], sb_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= sb_tag;
    last[1] <= sb_last;
    for (int i = 2; i <= STAGES; i++) begin
      tag[i] <= tag[i-1];
      last[i] <= last[i-1];
    end
  end

  // CLOCK GATES
  logic [STAGES:1] stage_en;
  logic [STAGES:1] stage_clk;

  assign stage_en = {valid[STAGES-1:1], sb_valid} | {STAGES{rst}};

  for (genvar i = 1; i <= STAGES; i++) begin : g_gate
    ifs_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_en[i]),
      .scan_en (scan_en),
      .gclk    (stage_clk[i])
    );
  end

  // ENERGY DELAY LINE
  for (genvar i = 1; i <= STAGES; i++) begin : g_energy
    logic [26:0] value;
    if (i == 1) begin : g_first
      always_ff @(posedge stage_clk[i]) begin
        value <= sb_energy;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[i]) begin
        value <= g_energy[i-1].value;
      end
    end
  end

  assign cv_energy = g_energy[STAGES].value;

  // SQUARE OF THE SUM, PARTIAL PRODUCTS
  // The sum is split into three 6-bit digits, the top one signed, and the
  // square is formed modulo 2^32, which holds every sum of 64 residuals.
  logic signed [6:0]  digit_low;
  logic signed [6:0]  digit_mid;
  logic signed [5:0]  digit_high;
  logic signed [24:0] square_low;
  logic signed [24:0] square_mid;
  logic signed [23:0] square_high;

  assign digit_low = {1'b0, sb_sum[5:0]};
  assign digit_mid = {1'b0, sb_sum[11:6]};
  assign digit_high = sb_sum[17:12];

  always_ff @(posedge stage_clk[1]) begin
    square_low <= sb_sum * digit_low;
    square_mid <= sb_sum * digit_mid;
    square_high <= sb_sum * digit_high;
  end

  // SQUARE OF THE SUM, FINAL ADD
  logic [31:0] square_full;
  logic [25:0] square_scaled;                // (S*S) >> 6

  assign square_full = 32'(square_low) + (32'(square_mid) << 6) + (32'(square_high) << 12);

  always_ff @(posedge stage_clk[2]) begin
    square_scaled <= 26'(square_full >> 6);
  end

  // VARIANCE
  logic [26:0] variance;

  always_ff @(posedge stage_clk[3]) begin
    variance <= g_energy[2].value - {1'b0, square_scaled};
  end

  // LEADING ONE
  logic [4:0]  lead_zeros_next;
  logic [5:0]  exponent_next;
  logic [4:0]  lead_zeros;
  logic [5:0]  exponent;                     // leading one position plus 10
  logic [26:0] variance_held;
  logic        variance_zero;

  always_comb begin
    lead_zeros_next = 5'd26;
    exponent_next = 6'd10;
    for (int i = 0; i < 27; i++) begin
      if (variance[i]) begin
        lead_zeros_next = 5'(26 - i);
        exponent_next = 6'(i + 10);
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    lead_zeros <= lead_zeros_next;
    exponent <= exponent_next;
    variance_held <= variance;
    variance_zero <= (variance == '0);
  end

  // NORMALIZE
  logic [26:0] variance_normal;
  logic [5:0]  mantissa;
  logic [5:0]  exponent_out;
  logic        zero_out;

  assign variance_normal = variance_held << lead_zeros;

  always_ff @(posedge stage_clk[5]) begin
    mantissa <= 6'(variance_normal >> 20);
    exponent_out <= exponent;
    zero_out <= variance_zero;
  end

  // QUANTIZER SUBTRACTION AND TABLE ADDRESS
  // The log is kept with 640 already added (64 * 10 in the exponent), so
  // u = L - 384 - qlog + 1024 takes a single subtraction here.
  logic [10:0]         qlog;
  logic                band;
  logic signed [12:0]  knot_position;        // u
  logic [5:0]          knot_next;
  logic [4:0]          fraction_next;
  logic [4:0]          fraction_read;

  assign qlog = blk_param[tag[5].blk].qlog;
  assign band = blk_param[tag[5].blk].band;
  assign knot_position = 13'({exponent_out, mantissa}) - 13'(qlog);

  always_comb begin
    if (zero_out || knot_position < 0) begin
      knot_next = 6'd0;
      fraction_next = 5'd0;
    end else if (knot_position > 13'sd2047) begin
      knot_next = 6'd63;
      fraction_next = 5'd0;
    end else begin
      knot_next = knot_position[10:5];
      fraction_next = knot_position[4:0];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    fraction_read <= fraction_next;
  end

  // TABLE PORT
  // A write is taken only in a cycle that loads no read, and never in the
  // cycle that shows the previous acknowledge, because the request is still
  // held there.
  logic table_read;
  logic table_write;
  logic port_en;
  logic port_clk;

  assign table_read = valid[5];
  assign table_write = tbl_wr_req & ~tbl_wr_ack & ~table_read;
  assign port_en = table_read | table_write | rst;

  ifs_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_en),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ce <= 1'b0;
      tbl_we <= 1'b0;
    end else begin
      tbl_ce <= table_read | table_write;
      tbl_we <= table_write;
    end
  end

  assign tbl_wr_ack = tbl_we;

  always_ff @(posedge port_clk) begin
    tbl_addr <= table_read ? {band, knot_next} : tbl_wr_addr;
    tbl_wdata <= tbl_wr_data;
  end

  // TABLE READ
  logic [4:0] fraction_wait;

  always_ff @(posedge stage_clk[7]) begin
    fraction_wait <= fraction_read;
  end

  // TABLE CAPTURE
  logic [63:0] table_word;
  logic [4:0]  fraction;

  always_ff @(posedge stage_clk[8]) begin
    table_word <= tbl_rdata;
    fraction <= fraction_wait;
  end

  // SLOPE TIMES FRACTION
  logic signed [15:0] rate_slope;
  logic signed [15:0] dist_slope;
  logic signed [5:0]  fraction_signed;
  logic signed [20:0] rate_product;
  logic signed [20:0] dist_product;
  logic [15:0]        rate_knot;
  logic [15:0]        dist_knot;
  logic signed [15:0] rate_step;
  logic signed [15:0] dist_step;

  assign rate_slope = table_word[31:16];
  assign dist_slope = table_word[63:48];
  assign fraction_signed = {1'b0, fraction};
  assign rate_product = rate_slope * fraction_signed;
  assign dist_product = dist_slope * fraction_signed;

  always_ff @(posedge stage_clk[9]) begin
    rate_knot <= table_word[15:0];
    dist_knot <= table_word[47:32];
    rate_step <= 16'(rate_product >>> 5);
    dist_step <= 16'(dist_product >>> 5);
  end

  // KNOT ADD AND CLAMP
  logic signed [17:0] rate_base;
  logic signed [17:0] dist_base;
  logic signed [17:0] rate_sum;
  logic signed [17:0] dist_sum;
  logic [15:0]        rate_clamped;
  logic [15:0]        dist_clamped;

  assign rate_base = {2'b00, rate_knot};
  assign dist_base = {2'b00, dist_knot};
  assign rate_sum = rate_base + 18'(rate_step);
  assign dist_sum = dist_base + 18'(dist_step);

  always_comb begin
    if (rate_sum[17]) begin
      rate_clamped = 16'd0;
    end else if (rate_sum[16]) begin
      rate_clamped = 16'hffff;
    end else begin
      rate_clamped = rate_sum[15:0];
    end
    if (dist_sum[17]) begin
      dist_clamped = 16'd0;
    end else if (dist_sum[16]) begin
      dist_clamped = 16'hffff;
    end else begin
      dist_clamped = dist_sum[15:0];
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    cv_rate <= rate_clamped;
    cv_dfac <= dist_clamped;
  end

  assign cv_valid = valid[STAGES];
  assign cv_tag = tag[STAGES];
  assign cv_last = last[STAGES];

endmodule
