// Interpolation filter selection unit, top level.
module ifs
  import ifs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // STREAM
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // RESULTS
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         ring_out_ready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,                // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // CORE RESETS
  // Port, two synchronizer stages, one domain register and one register
  // for each unit: the units see the reset after edge 4 and their ready
  // registers follow at edge 5.
  logic core_rst_sync;
  logic core_rst;
  logic rst_desc_queue;
  logic rst_loader;
  logic rst_seq;
  logic rst_ref_align;
  logic rst_hfilt;
  logic rst_vfilt;
  logic rst_resid;
  logic rst_stats;
  logic rst_curve;
  logic rst_cost;
  logic rst_result;
  logic rst_regs;
  logic rst_cdc_core;

  ifs_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst_sync)
  );

  always_ff @(posedge clk) begin
    core_rst <= core_rst_sync;
  end

  always_ff @(posedge clk) begin
    rst_desc_queue <= core_rst;
    rst_loader <= core_rst;
    rst_seq <= core_rst;
    rst_ref_align <= core_rst;
    rst_hfilt <= core_rst;
    rst_vfilt <= core_rst;
    rst_resid <= core_rst;
    rst_stats <= core_rst;
    rst_curve <= core_rst;
    rst_cost <= core_rst;
    rst_result <= core_rst;
    rst_regs <= core_rst;
    rst_cdc_core <= core_rst;
  end

  // RING RESETS
  logic ring_rst_sync;
  logic ring_rst;
  logic rst_ring_node;
  logic rst_cdc_ring;

  ifs_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
  end

  always_ff @(posedge ring_clk) begin
    rst_ring_node <= ring_rst;
    rst_cdc_ring <= ring_rst;
  end

  // DESCRIPTOR QUEUE
  logic  ld_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t ld_desc;                              // the loader needs only the size
  /* verilator lint_on UNUSEDSIGNAL */
  logic  ld_take;
  logic  sq_valid;
  desc_t sq_desc;
  logic  sq_pop;

  ifs_desc_queue u_desc_queue (
    .clk        (clk),
    .rst        (rst_desc_queue),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .ld_valid   (ld_valid),
    .ld_desc    (ld_desc),
    .ld_take    (ld_take),
    .sq_valid   (sq_valid),
    .sq_desc    (sq_desc),
    .sq_pop     (sq_pop)
  );

  // LOADER
  logic [1:0]   buf_full;
  logic [1:0]   buf_err;
  logic [1:0]   buf_release;
  logic [3:0]   ref_we;
  logic [7:0]   ref_waddr;
  logic [3:0]   src_we;
  logic [7:0]   src_waddr;
  logic [127:0] wr_data;

  ifs_loader u_loader (
    .clk           (clk),
    .rst           (rst_loader),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .ld_valid      (ld_valid),
    .ld_wcode      (ld_desc.wcode),
    .ld_hcode      (ld_desc.hcode),
    .ld_take       (ld_take),
    .buf_full      (buf_full),
    .buf_err       (buf_err),
    .buf_release   (buf_release),
    .ref_we        (ref_we),
    .ref_waddr     (ref_waddr),
    .src_we        (src_we),
    .src_waddr     (src_waddr),
    .wr_data       (wr_data)
  );

  // SEQUENCER
  logic               res_free;
  logic               res_reserve;
  blk_param_t         blk_param [2];
  logic               blk_start;
  logic               blk_start_band;
  logic               abort_valid;
  tag_t               abort_tag;
  logic               hsel_valid;
  logic               hsel_blk;
  logic [1:0]         hsel_h;
  logic               ref_rd;
  logic               ref_buf;
  logic [7:0]         ref_addr0;
  logic [7:0]         ref_addr1;
  logic               src_rd;
  logic               src_buf;
  logic [8:0]         src_addr;
  logic               beat_valid;
  tag_t               beat_tag;
  logic [1:0]         beat_hfilter;
  logic [3:0]         beat_hphase;
  logic [1:0]         beat_vfilter;
  logic [3:0]         beat_vphase;
  logic [GROUP_W-1:0] beat_group;
  logic [3:0]         beat_offset;
  logic               beat_swap;
  logic               beat_predict;
  logic               beat_sb_first;
  logic               beat_sb_last;
  logic               beat_pair_first;
  logic               beat_pair_last;

  ifs_seq u_seq (
    .clk             (clk),
    .rst             (rst_seq),
    .scan_en         (scan_en),
    .desc_valid      (sq_valid),
    .desc            (sq_desc),
    .desc_pop        (sq_pop),
    .buf_full        (buf_full),
    .buf_err         (buf_err),
    .buf_release     (buf_release),
    .res_free        (res_free),
    .res_reserve     (res_reserve),
    .blk_param       (blk_param),
    .blk_start       (blk_start),
    .blk_start_band  (blk_start_band),
    .abort_valid     (abort_valid),
    .abort_tag       (abort_tag),
    .hsel_valid      (hsel_valid),
    .hsel_blk        (hsel_blk),
    .hsel_h          (hsel_h),
    .ref_rd          (ref_rd),
    .ref_buf         (ref_buf),
    .ref_addr0       (ref_addr0),
    .ref_addr1       (ref_addr1),
    .src_rd          (src_rd),
    .src_buf         (src_buf),
    .src_addr        (src_addr),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_hfilter    (beat_hfilter),
    .beat_hphase     (beat_hphase),
    .beat_vfilter    (beat_vfilter),
    .beat_vphase     (beat_vphase),
    .beat_group      (beat_group),
    .beat_offset     (beat_offset),
    .beat_swap       (beat_swap),
    .beat_predict    (beat_predict),
    .beat_sb_first   (beat_sb_first),
    .beat_sb_last    (beat_sb_last),
    .beat_pair_first (beat_pair_first),
    .beat_pair_last  (beat_pair_last)
  );

  // BUFFER MACROS
  // The loader and the sequencer never touch one macro in the same cycle,
  // so the write port simply takes the address when it writes.
  logic [127:0] ref_rdata [4];                 // index buf*2 + bank
  logic [127:0] src_rdata [4];                 // index buf*2 + macro
  logic [3:0]   ref_ce;
  logic [7:0]   ref_addr [4];
  logic [3:0]   src_ce;
  logic [7:0]   src_word [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      ref_ce[index] = ref_we[index] | (ref_rd & (ref_buf == index[1]));
      ref_addr[index] = ref_we[index] ? ref_waddr : (index[0] ? ref_addr1 : ref_addr0);
      src_ce[index] = src_we[index] | (src_rd & (src_buf == index[1]) & (src_addr[8] == index[0]));
      src_word[index] = src_we[index] ? src_waddr : src_addr[7:0];
    end
  end

  ifs_sram_256x128 u_ref_w0_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ref_ce[0]),
    .we      (ref_we[0]),
    .addr    (ref_addr[0]),
    .wdata   (wr_data),
    .rdata   (ref_rdata[0])
  );

  ifs_sram_256x128 u_ref_w0_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ref_ce[1]),
    .we      (ref_we[1]),
    .addr    (ref_addr[1]),
    .wdata   (wr_data),
    .rdata   (ref_rdata[1])
  );

  ifs_sram_256x128 u_ref_w1_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ref_ce[2]),
    .we      (ref_we[2]),
    .addr    (ref_addr[2]),
    .wdata   (wr_data),
    .rdata   (ref_rdata[2])
  );

  ifs_sram_256x128 u_ref_w1_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ref_ce[3]),
    .we      (ref_we[3]),
    .addr    (ref_addr[3]),
    .wdata   (wr_data),
    .rdata   (ref_rdata[3])
  );

  ifs_sram_256x128 u_src_w0_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (src_ce[0]),
    .we      (src_we[0]),
    .addr    (src_word[0]),
    .wdata   (wr_data),
    .rdata   (src_rdata[0])
  );

  ifs_sram_256x128 u_src_w0_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (src_ce[1]),
    .we      (src_we[1]),
    .addr    (src_word[1]),
    .wdata   (wr_data),
    .rdata   (src_rdata[1])
  );

  ifs_sram_256x128 u_src_w1_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (src_ce[2]),
    .we      (src_we[2]),
    .addr    (src_word[2]),
    .wdata   (wr_data),
    .rdata   (src_rdata[2])
  );

  ifs_sram_256x128 u_src_w1_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (src_ce[3]),
    .we      (src_we[3]),
    .addr    (src_word[3]),
    .wdata   (wr_data),
    .rdata   (src_rdata[3])
  );

  // REFERENCE ALIGNMENT
  logic                        win_valid;
  tag_t                        win_tag;
  logic [LANES+6:0][PIX_W-1:0] win_pixels;
  logic [7:0][8:0]             win_taps;
  logic [1:0]                  win_vfilter;
  logic [3:0]                  win_vphase;
  logic                        win_predict;
  logic                        win_sb_first;
  logic                        win_sb_last;
  logic                        win_pair_first;
  logic                        win_pair_last;

  ifs_ref_align u_ref_align (
    .clk             (clk),
    .rst             (rst_ref_align),
    .scan_en         (scan_en),
    .ref_rd          (ref_rd),
    .ref_buf         (ref_buf),
    .ref_rdata       (ref_rdata),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_hfilter    (beat_hfilter),
    .beat_hphase     (beat_hphase),
    .beat_vfilter    (beat_vfilter),
    .beat_vphase     (beat_vphase),
    .beat_group      (beat_group),
    .beat_offset     (beat_offset),
    .beat_swap       (beat_swap),
    .beat_predict    (beat_predict),
    .beat_sb_first   (beat_sb_first),
    .beat_sb_last    (beat_sb_last),
    .beat_pair_first (beat_pair_first),
    .beat_pair_last  (beat_pair_last),
    .win_valid       (win_valid),
    .win_tag         (win_tag),
    .win_pixels      (win_pixels),
    .win_taps        (win_taps),
    .win_vfilter     (win_vfilter),
    .win_vphase      (win_vphase),
    .win_predict     (win_predict),
    .win_sb_first    (win_sb_first),
    .win_sb_last     (win_sb_last),
    .win_pair_first  (win_pair_first),
    .win_pair_last   (win_pair_last)
  );

  // HORIZONTAL FILTER
  logic                          inter_valid;
  tag_t                          inter_tag;
  logic [LANES-1:0][INTER_W-1:0] inter;
  logic [7:0][8:0]               inter_taps;
  logic                          inter_predict;
  logic                          inter_sb_first;
  logic                          inter_sb_last;
  logic                          inter_pair_last;

  ifs_hfilt u_hfilt (
    .clk             (clk),
    .rst             (rst_hfilt),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_tag         (win_tag),
    .win_pixels      (win_pixels),
    .win_taps        (win_taps),
    .win_vfilter     (win_vfilter),
    .win_vphase      (win_vphase),
    .win_predict     (win_predict),
    .win_sb_first    (win_sb_first),
    .win_sb_last     (win_sb_last),
    .win_pair_first  (win_pair_first),
    .win_pair_last   (win_pair_last),
    .inter_valid     (inter_valid),
    .inter_tag       (inter_tag),
    .inter           (inter),
    .inter_taps      (inter_taps),
    .inter_predict   (inter_predict),
    .inter_sb_first  (inter_sb_first),
    .inter_sb_last   (inter_sb_last),
    .inter_pair_last (inter_pair_last)
  );

  // VERTICAL FILTER
  logic                        pred_valid;
  tag_t                        pred_tag;
  logic [LANES-1:0][PIX_W-1:0] pred;
  logic                        pred_sb_first;
  logic                        pred_sb_last;
  logic                        pred_pair_last;

  ifs_vfilt u_vfilt (
    .clk             (clk),
    .rst             (rst_vfilt),
    .scan_en         (scan_en),
    .inter_valid     (inter_valid),
    .inter_tag       (inter_tag),
    .inter           (inter),
    .inter_taps      (inter_taps),
    .inter_predict   (inter_predict),
    .inter_sb_first  (inter_sb_first),
    .inter_sb_last   (inter_sb_last),
    .inter_pair_last (inter_pair_last),
    .pred_valid      (pred_valid),
    .pred_tag        (pred_tag),
    .pred            (pred),
    .pred_sb_first   (pred_sb_first),
    .pred_sb_last    (pred_sb_last),
    .pred_pair_last  (pred_pair_last)
  );

  // RESIDUALS
  logic               part_valid;
  tag_t               part_tag;
  logic               part_sb_first;
  logic               part_sb_last;
  logic               part_pair_last;
  logic signed [13:0] part_sum;
  logic [22:0]        part_energy;

  ifs_resid u_resid (
    .clk            (clk),
    .rst            (rst_resid),
    .scan_en        (scan_en),
    .src_rd         (src_rd),
    .src_buf        (src_buf),
    .src_addr       (src_addr),
    .src_rdata      (src_rdata),
    .beat_valid     (beat_valid),
    .beat_group     (beat_group),
    .beat_predict   (beat_predict),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred           (pred),
    .pred_sb_first  (pred_sb_first),
    .pred_sb_last   (pred_sb_last),
    .pred_pair_last (pred_pair_last),
    .part_valid     (part_valid),
    .part_tag       (part_tag),
    .part_sb_first  (part_sb_first),
    .part_sb_last   (part_sb_last),
    .part_pair_last (part_pair_last),
    .part_sum       (part_sum),
    .part_energy    (part_energy)
  );

  // SUBBLOCK STATISTICS
  logic                       sb_valid;
  tag_t                       sb_tag;
  logic                       sb_last;
  logic signed [SUM_W-1:0]    sb_sum;
  logic [ENERGY_W-1:0]        sb_energy;

  ifs_stats u_stats (
    .clk            (clk),
    .rst            (rst_stats),
    .scan_en        (scan_en),
    .part_valid     (part_valid),
    .part_tag       (part_tag),
    .part_sb_first  (part_sb_first),
    .part_sb_last   (part_sb_last),
    .part_pair_last (part_pair_last),
    .part_sum       (part_sum),
    .part_energy    (part_energy),
    .sb_valid       (sb_valid),
    .sb_tag         (sb_tag),
    .sb_last        (sb_last),
    .sb_sum         (sb_sum),
    .sb_energy      (sb_energy)
  );

  // CURVE
  logic        tbl_wr_req;
  logic [6:0]  tbl_wr_addr;
  logic [63:0] tbl_wr_data;
  logic        tbl_wr_ack;
  logic        tbl_ce;
  logic        tbl_we;
  logic [6:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic [63:0] tbl_rdata;
  logic        cv_valid;
  tag_t        cv_tag;
  logic        cv_last;
  logic [15:0] cv_rate;
  logic [15:0] cv_dfac;
  logic [26:0] cv_energy;

  ifs_curve u_curve (
    .clk         (clk),
    .rst         (rst_curve),
    .scan_en     (scan_en),
    .sb_valid    (sb_valid),
    .sb_tag      (sb_tag),
    .sb_last     (sb_last),
    .sb_sum      (sb_sum),
    .sb_energy   (sb_energy),
    .blk_param   (blk_param),
    .tbl_wr_req  (tbl_wr_req),
    .tbl_wr_addr (tbl_wr_addr),
    .tbl_wr_data (tbl_wr_data),
    .tbl_wr_ack  (tbl_wr_ack),
    .tbl_ce      (tbl_ce),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata),
    .cv_valid    (cv_valid),
    .cv_tag      (cv_tag),
    .cv_last     (cv_last),
    .cv_rate     (cv_rate),
    .cv_dfac     (cv_dfac),
    .cv_energy   (cv_energy)
  );

  ifs_sram_128x64 u_curve_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tbl_ce),
    .we      (tbl_we),
    .addr    (tbl_addr),
    .wdata   (tbl_wdata),
    .rdata   (tbl_rdata)
  );

  // COST AND SELECTION
  logic        abandon_en;
  logic        res_push;
  logic [63:0] res_word;
  logic        res_push_band;

  ifs_cost u_cost (
    .clk           (clk),
    .rst           (rst_cost),
    .scan_en       (scan_en),
    .abandon_en    (abandon_en),
    .blk_param     (blk_param),
    .cv_valid      (cv_valid),
    .cv_tag        (cv_tag),
    .cv_last       (cv_last),
    .cv_rate       (cv_rate),
    .cv_dfac       (cv_dfac),
    .cv_energy     (cv_energy),
    .abort_valid   (abort_valid),
    .abort_tag     (abort_tag),
    .hsel_valid    (hsel_valid),
    .hsel_blk      (hsel_blk),
    .hsel_h        (hsel_h),
    .res_push      (res_push),
    .res_word      (res_word),
    .res_push_band (res_push_band)
  );

  // RESULT QUEUE
  ifs_result u_result (
    .clk         (clk),
    .rst         (rst_result),
    .scan_en     (scan_en),
    .res_free    (res_free),
    .res_reserve (res_reserve),
    .res_push    (res_push),
    .res_word    (res_word),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  // REGISTERS
  logic        core_req_valid;
  logic        core_req_ready;
  logic [1:0]  core_req_op;
  logic [7:0]  core_req_addr;
  logic [31:0] core_req_data;
  logic        core_rsp_valid;
  logic        core_rsp_ready;
  logic [1:0]  core_rsp_status;
  logic [31:0] core_rsp_data;

  ifs_regs u_regs (
    .clk            (clk),
    .rst            (rst_regs),
    .req_valid      (core_req_valid),
    .req_ready      (core_req_ready),
    .req_op         (core_req_op),
    .req_addr       (core_req_addr),
    .req_data       (core_req_data),
    .rsp_valid      (core_rsp_valid),
    .rsp_ready      (core_rsp_ready),
    .rsp_status     (core_rsp_status),
    .rsp_data       (core_rsp_data),
    .abandon_en     (abandon_en),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_err        (res_data[20]),
    .blk_start      (blk_start),
    .blk_start_band (blk_start_band),
    .res_push       (res_push),
    .res_push_band  (res_push_band),
    .tbl_wr_req     (tbl_wr_req),
    .tbl_wr_addr    (tbl_wr_addr),
    .tbl_wr_data    (tbl_wr_data),
    .tbl_wr_ack     (tbl_wr_ack)
  );

  // CLOCK CROSSING
  logic        ring_req_valid;
  logic        ring_req_ready;
  logic [1:0]  ring_req_op;
  logic [7:0]  ring_req_addr;
  logic [31:0] ring_req_data;
  logic        ring_rsp_valid;
  logic        ring_rsp_ready;
  logic [1:0]  ring_rsp_status;
  logic [31:0] ring_rsp_data;
  logic        core_down;

  ifs_cdc_handshake u_cdc (
    .ring_clk        (ring_clk),
    .ring_rst        (rst_cdc_ring),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_op     (ring_req_op),
    .ring_req_addr   (ring_req_addr),
    .ring_req_data   (ring_req_data),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_ready  (ring_rsp_ready),
    .ring_rsp_status (ring_rsp_status),
    .ring_rsp_data   (ring_rsp_data),
    .core_down       (core_down),
    .clk             (clk),
    .rst             (rst_cdc_core),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_op     (core_req_op),
    .core_req_addr   (core_req_addr),
    .core_req_data   (core_req_data),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_rsp_status (core_rsp_status),
    .core_rsp_data   (core_rsp_data)
  );

  // RING NODE
  ifs_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst             (rst_ring_node),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .core_req_valid  (ring_req_valid),
    .core_req_ready  (ring_req_ready),
    .core_req_op     (ring_req_op),
    .core_req_addr   (ring_req_addr),
    .core_req_data   (ring_req_data),
    .core_rsp_valid  (ring_rsp_valid),
    .core_rsp_ready  (ring_rsp_ready),
    .core_rsp_status (ring_rsp_status),
    .core_rsp_data   (ring_rsp_data),
    .core_down       (core_down)
  );

endmodule
