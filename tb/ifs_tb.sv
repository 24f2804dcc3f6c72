module ifs_tb;

  // LIMITS
  localparam int MAX_DESC = 4096;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 40000;     // clk cycles without any handshake
  localparam longint RUN_LIMIT_CYCLES = 3000000;
  localparam int RING_TIMEOUT = 2000;             // ring_clk cycles for one response
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_DRIVE_NS = 2.0;
  localparam real RING_OFFSET_NS = 0.37;          // keeps the two clocks' edges apart
  localparam int LH_CYCLES = 28;                  // idle cycles before slot 3
  localparam int RESULT_LAG = 2;                  // res_push to the result handshake
  localparam int FRAME_MARGIN = 10;               // cycles a frame must be complete before its block is due

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COUNT = 8'h02;
  localparam logic [7:0] REG_TABLE_INDEX = 8'h03;
  localparam logic [7:0] REG_TABLE_LOW = 8'h04;
  localparam logic [7:0] REG_TABLE_HIGH = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h49465331;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_NO_REG = 2'd1;
  localparam logic [1:0] ST_IN_RESET = 2'd2;
  localparam logic [1:0] ST_NO_LOW = 2'd3;

  // RUN SETTINGS
  string test_name = "sizes";
  string case_dir = "";
  string setup_error = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real drive_ns = 0.2;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         desc_ready;
  logic         s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ifs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // VECTORS
  logic [31:0]  meta_mem [0:3];
  logic [63:0]  desc_mem [0:MAX_DESC-1];
  logic [128:0] beat_mem [0:MAX_BEATS-1];         // {tlast, tdata}
  logic [127:0] expect_mem [0:MAX_DESC-1];        // {mask, result}
  logic [63:0]  table0_mem [0:127];
  logic [63:0]  table1_mem [0:127];
  int desc_total = 0;
  int beat_total = 0;
  int desc_barrier = -1;
  int beat_barrier = -1;

  // BOOKKEEPING
  int error_count = 0;
  longint clk_edges = 0;
  longint ring_edges = 0;
  longint last_activity = 0;
  int core_low_edges = 0;                          // edges sampling rst_n low, in a row
  int core_high_edges = 0;
  int core_reset_age = 0;                          // edges since the first one that sampled rst_n low
  int ring_low_edges = 0;
  // Outputs are defined from edge 5 of the first reset on (specification, section Resets): the state
  // before it is the power-on state, whose transfers are not checked.
  bit core_powered = 1'b0;
  bit ring_powered = 1'b0;
  int ring_high_edges = 0;
  int ring_reset_age = 0;
  bit core_x_check = 1'b0;
  bit ring_x_check = 1'b0;

  int result_index = 0;                            // next expected entry of expect_mem
  int result_limit = 0;
  int results_seen = 0;
  int count_results = 0;                           // since the last core reset, for COUNT
  int count_errors = 0;
  longint first_result_edge = -1;
  longint last_result_edge = -1;
  longint result_edge [0:MAX_DESC-1] = '{default: 0};
  int frames_taken = 0;
  longint frame_last_edge [0:MAX_DESC-1] = '{default: 0};
  int descs_taken = 0;
  int beats_taken = 0;
  int frames_since_reset = 0;
  int descs_since_reset = 0;
  int early_beats = 0;

  bit sources_stop = 1'b0;
  int beat_next = 0;
  bit stream_running = 1'b0;

  // result sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  int sink_mode = SINK_READY;

  int unsigned desc_rng = 1;
  int unsigned beat_rng = 2;
  int unsigned sink_rng = 3;

  // ring bookkeeping
  logic [47:0] ring_rx [$];
  int ring_outstanding = 0;
  logic [47:0] ring_last_request = '0;
  int ring_epoch = 0;
  int ring_outputs = 0;
  real ring_aligned_at = -1.0;
  real clk_aligned_at = -1.0;

  // REPORTING
  task automatic fail(input string message);
    error_count++;
    $display("ERROR t=%0.1f ns clk=%0d: %s", $realtime, clk_edges, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endtask

  function automatic string result_text(input logic [63:0] word);
    return $sformatf("%h (id %0d pair %0d err %0d cost %0d)", word, word[15:0], word[19:16], word[20], word[63:21]);
  endfunction

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // SAMPLES AT THE FALLING EDGE
  // Every decision about an edge is taken from these values, which settle half a cycle before it.
  logic         desc_valid_seen = 1'b0;
  logic         desc_ready_seen = 1'b0;
  logic         tvalid_seen = 1'b0;
  logic         tready_seen = 1'b0;
  logic         tlast_seen = 1'b0;
  logic         res_valid_seen = 1'b0;
  logic         res_ready_seen = 1'b0;
  logic [63:0]  res_data_seen = '0;
  logic         ring_in_valid_seen = 1'b0;
  logic         ring_in_ready_seen = 1'b0;
  logic [47:0]  ring_in_data_seen = '0;
  logic         ring_out_valid_seen = 1'b0;
  logic         ring_out_ready_seen = 1'b0;
  logic [47:0]  ring_out_data_seen = '0;

  // CORE DOMAIN MONITOR
  always @(negedge clk) begin
    logic held_valid;
    logic held_ready;
    logic [63:0] held_data;

    held_valid = res_valid_seen;
    held_ready = res_ready_seen;
    held_data = res_data_seen;
    desc_valid_seen = desc_valid;
    desc_ready_seen = desc_ready;
    tvalid_seen = s_axis_tvalid;
    tready_seen = s_axis_tready;
    tlast_seen = s_axis_tlast;
    res_valid_seen = res_valid;
    res_ready_seen = res_ready;
    res_data_seen = res_data;

    // A pulse shorter than five edges still holds the outputs low from edge 5 of the assertion to
    // edge 4 of the release.
    if (core_reset_age >= 5 && core_high_edges <= 4 && (desc_ready !== 1'b0 || s_axis_tready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("core reset, assertion edge %0d, release edge %0d: desc_ready %b s_axis_tready %b res_valid %b, expected all low",
                     core_reset_age, core_high_edges, desc_ready, s_axis_tready, res_valid));
    if (core_high_edges == 4 && (desc_ready !== 1'b0 || s_axis_tready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("core release edge 4: desc_ready %b s_axis_tready %b res_valid %b, expected all low",
                     desc_ready, s_axis_tready, res_valid));
    if (core_high_edges == 5 && (desc_ready !== 1'b1 || s_axis_tready !== 1'b1))
      fail($sformatf("core release edge 5: desc_ready %b s_axis_tready %b, expected both high", desc_ready, s_axis_tready));

    // unknown outputs
    if (core_high_edges == 10)
      core_x_check = 1'b1;
    if (core_x_check && $isunknown({desc_ready, s_axis_tready, res_valid, res_data, scan_out}))
      fail($sformatf("unknown core output: desc_ready %b s_axis_tready %b res_valid %b res_data %h scan_out %h",
                     desc_ready, s_axis_tready, res_valid, res_data, scan_out));

    // result held while stalled
    if (held_valid && !held_ready && core_high_edges > 5) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before the result was taken");
      else if (res_data !== held_data)
        fail($sformatf("res_data changed while stalled: %h then %h", held_data, res_data));
    end

    // watchdog
    if (clk_edges - last_activity > WATCHDOG_CYCLES) begin
      $display("ERROR t=%0.1f ns: watchdog, no handshake for %0d clk cycles (results %0d of %0d)",
               $realtime, WATCHDOG_CYCLES, result_index, result_limit);
      $display("BENCH FAIL");
      $finish;
    end
    if (clk_edges > RUN_LIMIT_CYCLES) begin
      $display("ERROR t=%0.1f ns: run limit of %0d clk cycles reached", $realtime, RUN_LIMIT_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    if (core_low_edges == 1)
      core_reset_age = 1;
    else if (core_reset_age != 0 && core_reset_age < 1000000)
      core_reset_age++;

    // The loader may take 16 beats of a frame before its descriptor is queued, and no more.
    if (core_reset_age == 1) begin
      frames_since_reset = 0;
      descs_since_reset = 0;
      early_beats = 0;
    end
    if (core_powered && tvalid_seen && tready_seen) begin
      beats_taken++;
      last_activity = clk_edges;
      if (descs_since_reset <= frames_since_reset) begin
        early_beats++;
        if (early_beats == 17)
          fail($sformatf("17 beats of frame %0d taken before its descriptor", frames_since_reset));
      end
      if (tlast_seen) begin
        if (frames_taken < MAX_DESC)
          frame_last_edge[frames_taken] = clk_edges;
        frames_taken++;
        frames_since_reset++;
        early_beats = 0;
      end
    end
    if (core_powered && desc_valid_seen && desc_ready_seen) begin
      descs_taken++;
      descs_since_reset++;
      last_activity = clk_edges;
    end
    if (core_powered && res_valid_seen && res_ready_seen) begin
      last_activity = clk_edges;
      check_result(res_data_seen);
    end
    if (core_reset_age >= 5)
      core_powered = 1'b1;
  end

  task automatic check_result(input logic [63:0] word);
    logic [63:0] mask;
    logic [63:0] expected;

    results_seen++;
    count_results++;
    if (word[20])
      count_errors++;
    if (first_result_edge < 0)
      first_result_edge = clk_edges;
    last_result_edge = clk_edges;
    if (result_index < MAX_DESC)
      result_edge[result_index] = clk_edges;

    if (result_index >= result_limit) begin
      fail($sformatf("unexpected result %s, %0d of %0d already taken", result_text(word), result_index, result_limit));
      return;
    end
    mask = expect_mem[result_index][127:64];
    expected = expect_mem[result_index][63:0];
    if ((word & mask) !== (expected & mask))
      fail($sformatf("result %0d: got %s, expected %s under mask %h", result_index, result_text(word), result_text(expected), mask));
    result_index++;
  endtask

`ifdef IFS_ACTIVITY_CHECKS
  // GATE AND MACRO ACTIVITY
  // The probes name gate and macro pins inside dut, which the netlists do not keep, so they are
  // built only when IFS_ACTIVITY_CHECKS is defined.
  localparam int GATES = 40;
  localparam int MACROS = 9;
  localparam int TABLE_WORDS = 128;                // written once before the blocks

  typedef enum int {
    PER_STREAM_BEAT, PER_ROW_READ, PER_SOURCE_READ, PER_BEAT, PER_PREDICTED_BEAT, PER_PAIR, PER_SUBBLOCK,
    PER_TABLE_ACCESS, PER_RESULT
  } gate_rule_t;

  logic [GATES-1:0]  gate_enable;
  logic [GATES-1:0]  gate_reset;
  string             gate_name [GATES];
  gate_rule_t        gate_rule [GATES];
  longint            gate_open [GATES] = '{default: 0};     // enable high, unit out of reset
  bit                gate_reported [GATES] = '{default: 0};
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  string             macro_name [MACROS];
  longint            macro_reads [MACROS] = '{default: 0};

`define IFS_GATE(INDEX, PATH, UNIT, RULE) \
  assign gate_enable[INDEX] = dut.PATH.en; \
  assign gate_reset[INDEX] = dut.UNIT.rst; \
  initial begin gate_name[INDEX] = `"PATH`"; gate_rule[INDEX] = RULE; end

`define IFS_MACRO(INDEX, PATH) \
  assign macro_enable[INDEX] = dut.PATH.u_macro.ce_in; \
  assign macro_write[INDEX] = dut.PATH.u_macro.we_in; \
  initial macro_name[INDEX] = `"PATH`";

  // gates in the order of the data
  `IFS_GATE(0, u_loader.u_data_gate, u_loader, PER_STREAM_BEAT)
  `IFS_GATE(1, u_ref_align.u_gate_word, u_ref_align, PER_ROW_READ)
  `IFS_GATE(2, u_ref_align.u_gate_window, u_ref_align, PER_BEAT)
  `IFS_GATE(3, u_ref_align.u_gate_taps, u_ref_align, PER_PAIR)
  `IFS_GATE(4, u_hfilt.u_gate_product, u_hfilt, PER_BEAT)
  `IFS_GATE(5, u_hfilt.u_gate_half, u_hfilt, PER_BEAT)
  `IFS_GATE(6, u_hfilt.u_gate_inter, u_hfilt, PER_BEAT)
  `IFS_GATE(7, u_hfilt.u_gate_taps, u_hfilt, PER_PAIR)
  `IFS_GATE(8, u_vfilt.u_gate_column, u_vfilt, PER_BEAT)
  `IFS_GATE(9, u_vfilt.u_gate_product, u_vfilt, PER_PREDICTED_BEAT)
  `IFS_GATE(10, u_vfilt.u_gate_half, u_vfilt, PER_PREDICTED_BEAT)
  `IFS_GATE(11, u_vfilt.u_gate_pred, u_vfilt, PER_PREDICTED_BEAT)
  `IFS_GATE(12, u_resid.u_gate_word, u_resid, PER_SOURCE_READ)
  `IFS_GATE(13, u_resid.g_delay[0].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(14, u_resid.g_delay[1].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(15, u_resid.g_delay[2].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(16, u_resid.g_delay[3].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(17, u_resid.g_delay[4].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(18, u_resid.g_delay[5].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(19, u_resid.g_delay[6].u_gate_delay, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(20, u_resid.u_gate_diff, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(21, u_resid.u_gate_square, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(22, u_resid.u_gate_part, u_resid, PER_PREDICTED_BEAT)
  `IFS_GATE(23, u_stats.u_gate_acc, u_stats, PER_PREDICTED_BEAT)
  `IFS_GATE(24, u_curve.g_gate[1].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(25, u_curve.g_gate[2].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(26, u_curve.g_gate[3].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(27, u_curve.g_gate[4].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(28, u_curve.g_gate[5].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(29, u_curve.g_gate[6].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(30, u_curve.g_gate[7].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(31, u_curve.g_gate[8].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(32, u_curve.g_gate[9].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(33, u_curve.g_gate[10].u_gate, u_curve, PER_SUBBLOCK)
  `IFS_GATE(34, u_curve.u_port_gate, u_curve, PER_TABLE_ACCESS)
  `IFS_GATE(35, u_cost.u_product_gate, u_cost, PER_SUBBLOCK)
  `IFS_GATE(36, u_cost.u_split_gate, u_cost, PER_SUBBLOCK)
  `IFS_GATE(37, u_cost.u_cost_gate, u_cost, PER_SUBBLOCK)
  `IFS_GATE(38, u_cost.u_run_gate, u_cost, PER_SUBBLOCK)
  `IFS_GATE(39, u_result.u_data_gate, u_result, PER_RESULT)

  // macros: reference banks, source halves, curve table
  `IFS_MACRO(0, u_ref_w0_b0)
  `IFS_MACRO(1, u_ref_w0_b1)
  `IFS_MACRO(2, u_ref_w1_b0)
  `IFS_MACRO(3, u_ref_w1_b1)
  `IFS_MACRO(4, u_src_w0_m0)
  `IFS_MACRO(5, u_src_w0_m1)
  `IFS_MACRO(6, u_src_w1_m0)
  `IFS_MACRO(7, u_src_w1_m1)
  `IFS_MACRO(8, u_curve_table)

`undef IFS_GATE
`undef IFS_MACRO

  // Sampled with the other signals at the falling edge, where each gate's latch takes its enable for
  // the next rising edge.
  always @(negedge clk) begin
    if (core_powered) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_reset[gate] === 1'b1 && gate_enable[gate] !== 1'b1 && !gate_reported[gate]) begin
          gate_reported[gate] = 1'b1;
          fail($sformatf("clock gate %s closed while its unit is in reset", gate_name[gate]));
        end
        if (gate_reset[gate] === 1'b0 && gate_enable[gate] === 1'b1)
          gate_open[gate]++;
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_enable[macro] === 1'b1 && macro_write[macro] === 1'b0)
          macro_reads[macro]++;
      end
    end
  end

  // Every block of the run is searched in full, five pairs, in buffers 0, 1, 0 and so on from the reset.
  task automatic check_activity(input int lane_count);
    longint per_rule [PER_RESULT + 1] = '{default: 0};
    longint reads [MACROS] = '{default: 0};
    int width;
    int height;
    int buffer;
    int source_words;

    for (int index = 0; index < desc_total; index++) begin
      width = 8 << desc_mem[index][17:16];
      height = 8 << desc_mem[index][19:18];
      buffer = index % 2;
      source_words = height * width / 8;
      per_rule[PER_ROW_READ] += 5 * (height + 7) * width / 8;
      per_rule[PER_SOURCE_READ] += 5 * source_words;
      per_rule[PER_BEAT] += 5 * (height + 7) * width / lane_count;
      per_rule[PER_PREDICTED_BEAT] += 5 * height * width / lane_count;
      per_rule[PER_PAIR] += 5;
      per_rule[PER_SUBBLOCK] += 5 * (width / 8) * (height / 8);
      reads[2 * buffer] += 5 * (height + 7) * width / 8;
      reads[2 * buffer + 1] += 5 * (height + 7) * width / 8;
      reads[4 + 2 * buffer] += 5 * (source_words < 256 ? source_words : 256);
      reads[4 + 2 * buffer + 1] += 5 * (source_words < 256 ? 0 : source_words - 256);
      reads[8] += 5 * (width / 8) * (height / 8);
    end
    per_rule[PER_STREAM_BEAT] = beats_taken;
    per_rule[PER_TABLE_ACCESS] = per_rule[PER_SUBBLOCK] + TABLE_WORDS;
    per_rule[PER_RESULT] = results_seen;

    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_open[gate] != per_rule[gate_rule[gate]])
        fail($sformatf("clock gate %s opened %0d times, expected %0d (%s)", gate_name[gate], gate_open[gate],
                       per_rule[gate_rule[gate]], gate_rule[gate].name()));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_reads[macro] != reads[macro])
        fail($sformatf("macro %s read %0d times, expected %0d", macro_name[macro], macro_reads[macro], reads[macro]));
    end
    $display("workload: %0d clock gates and %0d macros checked, %0d predicted beats, %0d table reads",
             GATES, MACROS, per_rule[PER_PREDICTED_BEAT], reads[8]);
  endtask
`endif

  // RING DOMAIN MONITOR
  always @(negedge ring_clk) begin
    logic held_valid;
    logic held_ready;
    logic [47:0] held_data;

    held_valid = ring_out_valid_seen;
    held_ready = ring_out_ready_seen;
    held_data = ring_out_data_seen;
    ring_in_valid_seen = ring_in_valid;
    ring_in_ready_seen = ring_in_ready;
    ring_in_data_seen = ring_in_data;
    ring_out_valid_seen = ring_out_valid;
    ring_out_ready_seen = ring_out_ready;
    ring_out_data_seen = ring_out_data;

    // reset windows
    if (ring_reset_age >= 5 && ring_high_edges <= 4 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
      fail($sformatf("ring reset, assertion edge %0d, release edge %0d: ring_in_ready %b ring_out_valid %b, expected both low",
                     ring_reset_age, ring_high_edges, ring_in_ready, ring_out_valid));
    if (ring_high_edges == 4 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
      fail($sformatf("ring release edge 4: ring_in_ready %b ring_out_valid %b, expected both low", ring_in_ready, ring_out_valid));
    if (ring_high_edges == 5 && ring_in_ready !== 1'b1)
      fail($sformatf("ring release edge 5: ring_in_ready %b, expected high", ring_in_ready));

    // The node is cleared after edge 5, and a message it held then is never answered.
    if (ring_reset_age == 5)
      ring_outstanding = 0;

    // unknown outputs
    if (ring_high_edges == 10)
      ring_x_check = 1'b1;
    if (ring_x_check && $isunknown({ring_in_ready, ring_out_valid, ring_out_data}))
      fail($sformatf("unknown ring output: ring_in_ready %b ring_out_valid %b ring_out_data %h",
                     ring_in_ready, ring_out_valid, ring_out_data));

    // message held while stalled
    if (held_valid && !held_ready && ring_high_edges > 5) begin
      if (ring_out_valid !== 1'b1)
        fail("ring_out_valid fell before the message was taken");
      else if (ring_out_data !== held_data)
        fail($sformatf("ring_out_data changed while stalled: %h then %h", held_data, ring_out_data));
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n) begin
      ring_high_edges++;
      ring_low_edges = 0;
    end else begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
    if (ring_low_edges == 1)
      ring_reset_age = 1;
    else if (ring_reset_age != 0 && ring_reset_age < 1000000)
      ring_reset_age++;

    // The node holds one message, so a message taken while another waits is an error.
    if (ring_powered && ring_in_valid_seen && ring_in_ready_seen) begin
      last_activity = clk_edges;
      if (ring_outstanding != 0)
        fail($sformatf("ring node took %h while still holding %h", ring_in_data_seen, ring_last_request));
      ring_outstanding = 1;
      ring_last_request = ring_in_data_seen;
    end
    if (ring_powered && ring_out_valid_seen && ring_out_ready_seen) begin
      last_activity = clk_edges;
      ring_outputs++;
      if (ring_outstanding != 0) begin
        ring_outstanding = 0;
        ring_rx.push_back(ring_out_data_seen);
      end else begin
        fail($sformatf("ring message %h left with no message to answer", ring_out_data_seen));
      end
    end
    if (ring_reset_age >= 5)
      ring_powered = 1'b1;
  end

  // RESULT SINK
  task automatic sink_driver();
    int run_length;
    run_length = 0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      case (sink_mode)
        SINK_READY: res_ready = 1'b1;
        SINK_HOLD: res_ready = 1'b0;
        default: begin
          if (run_length <= 0) begin
            sink_rng = next_random(sink_rng);
            if (res_ready) begin
              res_ready = 1'b0;
              if (sink_rng[7:4] == 4'd0)
                run_length = 50 + int'(sink_rng[15:8]) % 200;
              else
                run_length = 1 + int'(sink_rng[15:8]) % 16;
            end else begin
              res_ready = 1'b1;
              run_length = 1 + int'(sink_rng[15:8]) % 64;
            end
          end
          run_length--;
        end
      endcase
    end
  endtask

  // SOURCES
  // Both sources leave at once when sources_stop is set, because they are reset with rst_n.
  task automatic clk_step();
    @(posedge clk);
    #(drive_ns);
    clk_aligned_at = $realtime;
  endtask

  // A source must start at the drive point, so that its first valid is sampled before the edge.
  task automatic clk_align();
    if ($realtime != clk_aligned_at)
      clk_step();
  endtask

  function automatic int desc_gap();
    desc_rng = next_random(desc_rng);
    if (desc_rng[1:0] != 2'd0)
      return 0;
    if (desc_rng[7:4] == 4'd0)
      return 20 + int'(desc_rng[15:8]) % 80;
    return 1 + int'(desc_rng[15:8]) % 8;
  endfunction

  function automatic int beat_gap();
    beat_rng = next_random(beat_rng);
    if (beat_rng[2:0] < 3'd5)
      return 0;
    if (beat_rng[8:4] == 5'd0)
      return 10 + int'(beat_rng[15:9]) % 50;
    return 1 + int'(beat_rng[15:9]) % 3;
  endfunction

  task automatic desc_source(input int first, input int last, input bit throttle, input int lag);
    int index;
    int gap;
    logic taken;

    clk_align();
    repeat (lag)
      clk_step();
    index = first;
    while (index < last) begin
      gap = (throttle && index != first) ? desc_gap() : 0;
      repeat (gap) begin
        clk_step();
        if (sources_stop)
          return;
      end
      desc_valid = 1'b1;
      desc_data = desc_mem[index];
      taken = 1'b0;
      while (!taken) begin
        @(posedge clk);
        taken = desc_ready_seen;
        #(drive_ns);
        clk_aligned_at = $realtime;
        if (sources_stop)
          return;
      end
      desc_valid = 1'b0;
      index++;
    end
  endtask

  task automatic stream_source(input int first, input int last, input bit throttle);
    int index;
    int gap;
    logic taken;

    clk_align();
    index = first;
    beat_next = first;
    stream_running = 1'b1;
    while (index < last) begin
      gap = (throttle && index != first) ? beat_gap() : 0;
      repeat (gap) begin
        clk_step();
        if (sources_stop) begin
          stream_running = 1'b0;
          return;
        end
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_mem[index][127:0];
      s_axis_tlast = beat_mem[index][128];
      taken = 1'b0;
      while (!taken) begin
        @(posedge clk);
        taken = tready_seen;
        #(drive_ns);
        clk_aligned_at = $realtime;
        if (sources_stop) begin
          stream_running = 1'b0;
          return;
        end
      end
      s_axis_tvalid = 1'b0;
      index++;
      beat_next = index;
    end
    stream_running = 1'b0;
  endtask

  // first beat after the frame that holds beat index
  function automatic int frame_end(input int index);
    int beat;
    beat = index;
    while (beat < beat_total && !beat_mem[beat][128])
      beat++;
    return beat + 1;
  endfunction

  function automatic bit frame_start(input int index);
    return index == 0 || beat_mem[index-1][128];
  endfunction

  task automatic send_blocks(input int desc_first, input int desc_last, input int beat_first, input int beat_last,
                             input bit desc_throttle, input bit beat_throttle, input int desc_lag = 0);
    fork
      desc_source(desc_first, desc_last, desc_throttle, desc_lag);
      stream_source(beat_first, beat_last, beat_throttle);
    join
  endtask

  task automatic wait_results(input int target);
    while (result_index < target)
      clk_step();
  endtask

  // CORE RESET
  // The pulse starts after the next clk edge and returns just after edge 5 of the release, so a
  // transfer presented at once is taken at edge 6.
  task automatic core_reset_pulse(input int edges);
    @(posedge clk);
    sources_stop = 1'b1;
    #(drive_ns);
    rst_n = 1'b0;
    desc_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (edges)
      @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    count_results = 0;
    count_errors = 0;
    repeat (5)
      @(posedge clk);
    #(drive_ns);
    clk_aligned_at = $realtime;
    sources_stop = 1'b0;
  endtask

  // RING DRIVER
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_aligned_at = $realtime;
  endtask

  function automatic logic [47:0] ring_message(input logic [3:0] hop, input logic [1:0] op, input logic [1:0] status,
                                               input logic [7:0] addr, input logic [31:0] data);
    return {hop, op, status, addr, data};
  endfunction

  task automatic ring_send(input logic [47:0] message);
    logic taken;
    int epoch;

    epoch = ring_epoch;
    if ($realtime != ring_aligned_at)
      ring_step();
    ring_in_valid = 1'b1;
    ring_in_data = message;
    taken = 1'b0;
    while (!taken && ring_epoch == epoch) begin
      @(posedge ring_clk);
      taken = ring_in_ready_seen;
      #(RING_DRIVE_NS);
      ring_aligned_at = $realtime;
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_receive(input int limit, output logic [47:0] message, output bit received);
    int waited;
    int epoch;

    epoch = ring_epoch;
    waited = 0;
    if ($realtime != ring_aligned_at)
      ring_step();
    while (ring_rx.size() == 0 && ring_epoch == epoch && waited < limit) begin
      ring_step();
      waited++;
    end
    received = ring_rx.size() != 0;
    message = received ? ring_rx.pop_front() : '0;
  endtask

  task automatic ring_transact(input logic [47:0] message, output logic [47:0] response, output bit received);
    ring_send(message);
    ring_receive(RING_TIMEOUT, response, received);
  endtask

  task automatic reg_access(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] read_data, output bit received);
    logic [47:0] response;

    ring_transact(ring_message(4'd0, op, 2'd0, addr, data), response, received);
    status = 2'd0;
    read_data = '0;
    if (!received) begin
      fail($sformatf("no ring response to %s of register %h", op == OP_WRITE ? "write" : "read", addr));
      return;
    end
    if (response[47:44] != 4'd0 || response[43:42] != OP_RESPONSE || response[39:32] != addr)
      fail($sformatf("malformed response %h to %s of register %h", response, op == OP_WRITE ? "write" : "read", addr));
    status = response[41:40];
    read_data = response[31:0];
    if (op == OP_WRITE && status == ST_OK && read_data != data)
      fail($sformatf("write response to register %h carries %h, written %h", addr, read_data, data));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected_status);
    logic [1:0] status;
    logic [31:0] read_data;
    bit received;

    reg_access(OP_WRITE, addr, data, status, read_data, received);
    if (!received)
      return;
    if (status !== expected_status)
      fail($sformatf("write %h to register %h: status %0d, expected %0d", data, addr, status, expected_status));
  endtask

  task automatic reg_read(input logic [7:0] addr, input logic [31:0] expected, input logic [1:0] expected_status);
    logic [1:0] status;
    logic [31:0] read_data;
    bit received;

    reg_access(OP_READ, addr, 32'd0, status, read_data, received);
    if (!received)
      return;
    if (status !== expected_status)
      fail($sformatf("read of register %h: status %0d, expected %0d", addr, status, expected_status));
    else if (status == ST_OK && read_data !== expected)
      fail($sformatf("read of register %h: %h, expected %h", addr, read_data, expected));
  endtask

  // A read just after a core reset may still find the core in reset as the ring sees it.
  task automatic reg_read_after_reset(input logic [7:0] addr, input logic [31:0] expected);
    logic [1:0] status;
    logic [31:0] read_data;
    bit received;
    int tries;

    tries = 0;
    reg_access(OP_READ, addr, 32'd0, status, read_data, received);
    while (received && status === ST_IN_RESET && tries < 20) begin
      tries++;
      repeat (4)
        ring_step();
      reg_access(OP_READ, addr, 32'd0, status, read_data, received);
    end
    if (!received)
      return;
    if (status !== ST_OK)
      fail($sformatf("read of register %h after a core reset: status %0d after %0d retries", addr, status, tries));
    else if (read_data !== expected)
      fail($sformatf("read of register %h after a core reset: %h, expected %h", addr, read_data, expected));
    else if (tries != 0)
      $display("NOTE t=%0.1f ns: register %h read status 2 %0d times after the core reset", $realtime, addr, tries);
  endtask

  task automatic table_load(input int first, input int count, input bit reload);
    logic [63:0] word;

    reg_write(REG_TABLE_INDEX, 32'(first), ST_OK);
    for (int index = first; index < first + count; index++) begin
      word = reload ? table1_mem[index] : table0_mem[index];
      reg_write(REG_TABLE_LOW, word[31:0], ST_OK);
      reg_write(REG_TABLE_HIGH, word[63:32], ST_OK);
    end
  endtask

  task automatic check_count();
    logic [31:0] expected;
    expected = {16'(count_errors), 16'(count_results)};
    reg_read(REG_COUNT, expected, ST_OK);
  endtask

  // RING RESET
  task automatic ring_reset_pulse(input int edges);
    ring_step();
    ring_epoch++;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (edges)
      ring_step();
    ring_rst_n = 1'b1;
    repeat (5)
      ring_step();

    // an answer taken up to edge 5 of the assertion belongs to the aborted request
    ring_rx.delete();
  endtask

  // Two pulses with a short release between them, so that the second meets the crossing still
  // acknowledging the first.
  task automatic ring_reset_glitch(input int edges, input int gap);
    ring_step();
    ring_epoch++;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (edges)
      ring_step();
    ring_rst_n = 1'b1;
    repeat (gap)
      ring_step();
    ring_rst_n = 1'b0;
    repeat (edges)
      ring_step();
    ring_rst_n = 1'b1;
    repeat (5)
      ring_step();
    ring_rx.delete();
  endtask

  // VECTOR LOADING
  // lines holding a value, or -1 for a missing file
  function automatic int value_lines(input string path);
    int handle;
    int count;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line[0] != "/" && line[0] != "@")
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic expect_lines(input string file, input int expected);
    int count;
    count = value_lines({case_dir, "/", file});
    if (count < 0)
      setup_error = $sformatf("missing vector file %s/%s", case_dir, file);
    else if (count != expected)
      setup_error = $sformatf("%s/%s has %0d values, expected %0d", case_dir, file, count, expected);
  endtask

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    expect_lines("meta.hex", 4);
    if (setup_error != "")
      return;
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    desc_total = int'(meta_mem[0]);
    beat_total = int'(meta_mem[1]);
    desc_barrier = meta_mem[2] == 32'hffffffff ? -1 : int'(meta_mem[2]);
    beat_barrier = meta_mem[3] == 32'hffffffff ? -1 : int'(meta_mem[3]);
    if (desc_total < 1 || desc_total > MAX_DESC || beat_total < 1 || beat_total > MAX_BEATS) begin
      setup_error = $sformatf("case %s has %0d descriptors and %0d beats, outside the bench's limits", name, desc_total, beat_total);
      return;
    end
    expect_lines("desc.hex", desc_total);
    expect_lines("stream.hex", beat_total);
    expect_lines("expect.hex", desc_total);
    expect_lines("table0.hex", 128);
    if (name == "reload")
      expect_lines("table1.hex", 128);
    if (setup_error != "")
      return;
    $readmemh({case_dir, "/desc.hex"}, desc_mem, 0, desc_total - 1);
    $readmemh({case_dir, "/stream.hex"}, beat_mem, 0, beat_total - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_mem, 0, desc_total - 1);
    $readmemh({case_dir, "/table0.hex"}, table0_mem);
    if (name == "reload")
      $readmemh({case_dir, "/table1.hex"}, table1_mem);
    $display("case %s: %0d descriptors, %0d beats, barriers %0d and %0d", name, desc_total, beat_total, desc_barrier, beat_barrier);
  endtask

  // RUNS
  task automatic run_blocks(input bit desc_throttle, input bit beat_throttle, input int mode, input int desc_lag = 0);
    result_index = 0;
    result_limit = desc_total;
    sink_mode = mode;
    send_blocks(0, desc_total, 0, beat_total, desc_throttle, beat_throttle, desc_lag);
    wait_results(desc_total);
  endtask

  // LANES follows from the block period 5 * P + Lh of back-to-back blocks, with P = (H + 7) * W / LANES.
  function automatic int issue_cycles(input logic [63:0] descriptor, input int lane_count);
    int width;
    int height;
    width = 8 << descriptor[17:16];
    height = 8 << descriptor[19:18];
    return (height + 7) * width / lane_count;
  endfunction

  function automatic string size_text(input logic [63:0] descriptor);
    return $sformatf("%0dx%0d", 8 << descriptor[17:16], 8 << descriptor[19:18]);
  endfunction

  task automatic run_workload();
    real cycles;
    real per_block;
    real per_pair;
    int measured_lanes;
    int given_lanes;
    int period;
    int expected;

    run_blocks(1'b0, 1'b0, SINK_READY);
    if (results_seen < 2) begin
      fail("workload needs at least two results to measure");
      return;
    end
    cycles = real'(last_result_edge - first_result_edge);
    per_block = cycles / real'(results_seen - 1);
    per_pair = per_block / 5.0;
    measured_lanes = (per_block > real'(LH_CYCLES)) ? int'(5.0 * 71.0 * 64.0 / (per_block - real'(LH_CYCLES))) : 0;
    $display("workload: %0d results, %0d clk cycles from the first to the last, %0.1f cycles a block",
             results_seen, last_result_edge - first_result_edge, per_block);
    if ($value$plusargs("lanes=%d", given_lanes) && given_lanes != measured_lanes)
      fail($sformatf("block period %0.1f cycles gives %0d lanes, +lanes says %0d", per_block, measured_lanes, given_lanes));

    // blocks back to back with no abandonment, so every period is exact
    if (measured_lanes != 2 && measured_lanes != 4 && measured_lanes != 8) begin
      fail($sformatf("block period %0.1f cycles fits no LANES setting", per_block));
    end else begin
      for (int index = 1; index < desc_total; index++) begin
        period = int'(result_edge[index] - result_edge[index-1]);
        expected = 5 * issue_cycles(desc_mem[index], measured_lanes) + LH_CYCLES;
        if (period != expected)
          fail($sformatf("result %0d came %0d cycles after the one before, expected 5 * P + Lh = %0d", index, period, expected));
      end
    end
`ifdef IFS_ACTIVITY_CHECKS
    if (measured_lanes == 2 || measured_lanes == 4 || measured_lanes == 8)
      check_activity(measured_lanes);
`endif
    $display("FIGURE cycles_per_pair %0.2f", per_pair);
    $display("FIGURE lanes %0d", measured_lanes);
  endtask

  // With the abandon enable cleared, a block whose frame is complete before the block ahead of it
  // ends follows it by exactly 5 * P + Lh cycles. The block ahead stops issuing Lh cycles before
  // its res_push, which reaches the port handshake RESULT_LAG cycles later.
  task automatic run_sizes();
    bit timed [0:MAX_DESC-1];
    logic [15:0] sizes_checked;
    int checked;
    int period;
    int fits;
    int best_fits;
    int best_lanes;
    int lanes;
    int start_latency;
    int lane_count;
    int lane_choices [3] = '{4, 2, 8};
    longint lead [0:MAX_DESC-1];

    reg_write(REG_CTRL, 32'd0, ST_OK);
    reg_read(REG_CTRL, 32'd0, ST_OK);
    clk_step();
    run_blocks(1'b0, 1'b0, SINK_READY);
    if (frames_taken != desc_total) begin
      fail($sformatf("%0d frames ended for %0d blocks", frames_taken, desc_total));
      return;
    end

    // intervals with the frame complete in time
    checked = 0;
    sizes_checked = '0;
    for (int index = 1; index < desc_total; index++) begin
      lead[index] = result_edge[index-1] - longint'(LH_CYCLES) - longint'(RESULT_LAG) - frame_last_edge[index];
      timed[index] = lead[index] >= longint'(FRAME_MARGIN);
      if (timed[index]) begin
        checked++;
        sizes_checked[desc_mem[index][19:16]] = 1'b1;
      end
    end

    // LANES is the one setting that fits every interval, and 4 is reported against when none does
    best_fits = -1;
    best_lanes = 4;
    foreach (lane_choices[choice]) begin
      lane_count = lane_choices[choice];
      fits = 0;
      for (int index = 1; index < desc_total; index++) begin
        period = int'(result_edge[index] - result_edge[index-1]);
        if (timed[index] && period == 5 * issue_cycles(desc_mem[index], lane_count) + LH_CYCLES)
          fits++;
      end
      if (fits > best_fits) begin
        best_fits = fits;
        best_lanes = lane_count;
      end
    end
    lanes = (checked > 0 && best_fits == checked) ? best_lanes : 0;

    for (int index = 1; index < desc_total; index++) begin
      period = int'(result_edge[index] - result_edge[index-1]);
      if (!timed[index])
        $display("sizes: block %0d (%s) not checked, frame complete only %0d cycles ahead",
                 index, size_text(desc_mem[index]), lead[index]);
      else if (period != 5 * issue_cycles(desc_mem[index], best_lanes) + LH_CYCLES)
        fail($sformatf("block %0d (%s) came %0d cycles after the one before, expected 5 * P + Lh = %0d at LANES = %0d",
                       index, size_text(desc_mem[index]), period, 5 * issue_cycles(desc_mem[index], best_lanes) + LH_CYCLES,
                       best_lanes));
      else
        $display("sizes: block %0d (%s) %0d cycles after the one before, frame complete %0d cycles ahead",
                 index, size_text(desc_mem[index]), period, lead[index]);
    end
    if (lanes == 0)
      fail($sformatf("no LANES setting fits all %0d intervals, LANES = %0d fits %0d", checked, best_lanes, best_fits));
    else
      $display("lanes %0d", lanes);
    if (checked < 8 || $countones(sizes_checked) < 6)
      fail($sformatf("%0d intervals of %0d sizes checked, at least 8 intervals of 6 sizes are needed", checked, $countones(sizes_checked)));
    else
      $display("sizes: %0d intervals of %0d sizes checked", checked, $countones(sizes_checked));

    // Block 0 waits for its frame, so the first issue cycle inferred from its result must follow
    // the last beat within the margin.
    if (lanes != 0) begin
      start_latency = int'(result_edge[0] - frame_last_edge[0]) - (LH_CYCLES + RESULT_LAG)
                      - (5 * issue_cycles(desc_mem[0], lanes) + LH_CYCLES - 1);
      $display("sizes: block 0 first issue %0d cycles after its last beat", start_latency);
      if (start_latency < 1 || start_latency > FRAME_MARGIN)
        fail($sformatf("block 0 first issue inferred %0d cycles after its last beat, expected 1 to %0d",
                       start_latency, FRAME_MARGIN));
    end
  endtask

  task automatic run_backpressure();
    result_index = 0;
    result_limit = desc_total;
    sink_mode = SINK_HOLD;
    fork
      send_blocks(0, desc_total, 0, beat_total, 1'b1, 1'b1);
      begin
        while (res_valid_seen !== 1'b1)
          clk_step();
        // ten 8x8 blocks take well under 3,000 cycles, even with slot 3 waiting
        repeat (3000)
          clk_step();
        sink_mode = SINK_RANDOM;
      end
    join
    wait_results(desc_total);
  endtask

  task automatic run_reload();
    if (desc_barrier < 1 || beat_barrier < 1) begin
      fail("the reload case needs both barriers");
      return;
    end
    result_index = 0;
    result_limit = desc_total;
    sink_mode = SINK_RANDOM;
    fork
      send_blocks(0, desc_barrier, 0, beat_barrier, 1'b1, 1'b1);
      begin
        // The first block is on band 1 and must have started, so that the reload waits for it and
        // the block is priced with the old band 1.
        while (beats_taken < frame_end(0))
          clk_step();
        repeat (20)
          clk_step();
        table_load(64, 64, 1'b1);
        $display("band 1 reloaded at t=%0.1f ns with %0d of %0d results taken", $realtime, result_index, desc_barrier);

        // a word of band 0 rewritten with its own value waits for the band-0 blocks
        table_load(5, 1, 1'b0);
        $display("band 0 word 5 rewritten at t=%0.1f ns with %0d of %0d results taken", $realtime, result_index, desc_barrier);
      end
    join
    clk_step();
    fork
      send_blocks(desc_barrier, desc_total, beat_barrier, beat_total, 1'b1, 1'b1);
      begin
        // The last block is on band 0 and must have started, so that the band-0 reload waits for
        // it and the block is priced with the old band 0.
        while (result_index < desc_total - 1 || beats_taken < beat_total)
          clk_step();
        repeat (20)
          clk_step();
        table_load(0, 64, 1'b1);
        $display("band 0 reloaded at t=%0.1f ns with %0d of %0d results taken", $realtime, result_index, desc_total);
      end
    join
    wait_results(desc_total);
  endtask

  task automatic run_ring();
    logic [47:0] message;
    logic [47:0] queued [3];
    bit received;
    int block_end;

    // register map
    reg_read(REG_ID, ID_VALUE, ST_OK);
    reg_read(REG_CTRL, 32'd1, ST_OK);
    reg_read(REG_COUNT, 32'd0, ST_OK);
    reg_read(REG_TABLE_INDEX, 32'd0, ST_OK);
    reg_read(REG_STATUS, 32'd0, ST_OK);
    reg_write(REG_CTRL, 32'd0, ST_OK);
    reg_read(REG_CTRL, 32'd0, ST_OK);
    reg_write(REG_CTRL, 32'hffffffff, ST_OK);
    reg_read(REG_CTRL, 32'd1, ST_OK);
    reg_write(REG_CTRL, 32'hfffffffe, ST_OK);
    reg_read(REG_CTRL, 32'd0, ST_OK);
    reg_write(REG_CTRL, 32'd1, ST_OK);
    reg_write(REG_TABLE_INDEX, 32'h55, ST_OK);
    reg_read(REG_TABLE_INDEX, 32'h55, ST_OK);
    reg_write(REG_TABLE_INDEX, 32'hffffff80, ST_OK);
    reg_read(REG_TABLE_INDEX, 32'd0, ST_OK);

    // write-only registers read zero and a read of TABLE_HIGH writes nothing
    reg_read(REG_TABLE_LOW, 32'd0, ST_OK);
    reg_read(REG_TABLE_HIGH, 32'd0, ST_OK);
    reg_read(REG_STATUS, 32'd0, ST_OK);
    reg_read(REG_TABLE_INDEX, 32'd0, ST_OK);

    // unknown addresses and read-only registers
    reg_read(8'h07, 32'd0, ST_NO_REG);
    reg_write(8'h07, 32'h1, ST_NO_REG);
    reg_read(8'h80, 32'd0, ST_NO_REG);
    reg_write(8'hff, 32'h0, ST_NO_REG);
    reg_write(REG_ID, 32'h0, ST_NO_REG);
    reg_read(REG_ID, ID_VALUE, ST_OK);
    reg_write(REG_COUNT, 32'h00010001, ST_NO_REG);
    reg_read(REG_COUNT, 32'd0, ST_OK);
    reg_write(REG_STATUS, 32'h1, ST_NO_REG);
    reg_read(REG_STATUS, 32'd0, ST_OK);
    reg_read(REG_CTRL, 32'd1, ST_OK);

    // requests for later nodes and other traffic pass through
    check_pass(ring_message(4'd1, OP_WRITE, ST_OK, REG_CTRL, 32'h0));
    check_pass(ring_message(4'd15, OP_READ, ST_NO_LOW, REG_ID, 32'h5a5aa5a5));
    check_pass(ring_message(4'd3, OP_WRITE, ST_IN_RESET, REG_TABLE_HIGH, 32'h01234567));
    check_pass(ring_message(4'd0, OP_RESPONSE, ST_OK, REG_CTRL, 32'h0));
    check_pass(ring_message(4'd6, OP_RESPONSE, ST_NO_REG, 8'h3c, 32'hcafef00d));
    check_pass(ring_message(4'd0, OP_RESERVED, ST_OK, REG_CTRL, 32'h0));
    check_pass(ring_message(4'd9, OP_RESERVED, ST_NO_LOW, REG_TABLE_LOW, 32'h89abcdef));
    reg_read(REG_CTRL, 32'd1, ST_OK);
    reg_read(REG_TABLE_INDEX, 32'd0, ST_OK);
    reg_read(REG_STATUS, 32'd0, ST_OK);

    // back to back with ring_out_ready low
    queued[0] = ring_message(4'd2, OP_READ, ST_OK, REG_ID, 32'h11111111);
    queued[1] = ring_message(4'd0, OP_RESERVED, ST_OK, REG_COUNT, 32'h22222222);
    queued[2] = ring_message(4'd0, OP_READ, ST_OK, REG_ID, 32'h0);
    ring_step();
    ring_out_ready = 1'b0;
    fork
      for (int index = 0; index < 3; index++)
        ring_send(queued[index]);
      begin
        repeat (30)
          ring_step();
        if (ring_outstanding != 1 || ring_out_valid_seen !== 1'b1)
          fail("the first queued message is not waiting on ring_out");
        if (ring_in_valid !== 1'b1 || ring_in_data !== queued[1])
          fail("the second queued message is not waiting on ring_in");
        ring_out_ready = 1'b1;
      end
    join
    ring_receive(RING_TIMEOUT, message, received);
    if (!received || message !== ring_message(4'd1, OP_READ, ST_OK, REG_ID, 32'h11111111))
      fail($sformatf("first queued message left as %h", message));
    ring_receive(RING_TIMEOUT, message, received);
    if (!received || message !== queued[1])
      fail($sformatf("second queued message left as %h", message));
    ring_receive(RING_TIMEOUT, message, received);
    if (!received || message !== ring_message(4'd0, OP_RESPONSE, ST_OK, REG_ID, ID_VALUE))
      fail($sformatf("third queued message answered with %h", message));

    // a response waits on ring_out
    ring_step();
    ring_out_ready = 1'b0;
    ring_send(ring_message(4'd0, OP_READ, ST_OK, REG_CTRL, 32'h0));
    repeat (40)
      ring_step();
    if (ring_out_valid_seen !== 1'b1)
      fail("no response waiting on ring_out after 40 ring cycles");
    ring_out_ready = 1'b1;
    ring_receive(RING_TIMEOUT, message, received);
    if (!received || message !== ring_message(4'd0, OP_RESPONSE, ST_OK, REG_CTRL, 32'h1))
      fail($sformatf("stalled read of CTRL answered with %h", message));

    // one block, then a read while the core is held in reset
    block_end = frame_end(0);
    result_index = 0;
    result_limit = 1;
    sink_mode = SINK_RANDOM;
    send_blocks(0, 1, 0, block_end, 1'b1, 1'b1);
    wait_results(1);
    check_count();
    fork
      core_reset_pulse(400);
      begin
        repeat (6)
          ring_step();
        reg_read(REG_CTRL, 32'd0, ST_IN_RESET);
      end
    join
    reg_read_after_reset(REG_COUNT, 32'd0);

    // half-staged table word across a core reset
    reg_write(REG_TABLE_LOW, 32'hdeadbeef, ST_OK);
    reg_read(REG_STATUS, 32'd1, ST_OK);
    reg_write(REG_CTRL, 32'd0, ST_OK);
    core_reset_pulse(2);
    reg_read_after_reset(REG_STATUS, 32'd0);
    reg_read(REG_CTRL, 32'd1, ST_OK);
    reg_write(REG_TABLE_HIGH, 32'h0badf00d, ST_NO_LOW);
    reg_read(REG_STATUS, 32'd0, ST_OK);
    reg_read(REG_TABLE_INDEX, 32'd0, ST_OK);
    reg_read(REG_COUNT, 32'd0, ST_OK);

    // the other blocks, priced with the table as loaded
    result_index = 1;
    result_limit = desc_total;
    send_blocks(1, desc_total, block_end, beat_total, 1'b1, 1'b1);
    wait_results(desc_total);
  endtask

  // A request for a later node loses one hop, and every other message passes unchanged.
  task automatic check_pass(input logic [47:0] message);
    logic [47:0] response;
    logic [47:0] expected;
    bit received;

    expected = message;
    if (!message[43])
      expected[47:44] = message[47:44] - 4'd1;
    ring_transact(message, response, received);
    if (!received)
      fail($sformatf("message %h did not come back", message));
    else if (response !== expected)
      fail($sformatf("message %h left as %h, expected %h", message, response, expected));
  endtask

  task automatic run_core_reset();
    int beat_end;
    bit triggered;
    logic [47:0] message;
    bit received;

    if (desc_barrier < 1 || beat_barrier < 1) begin
      fail("the core_reset case needs both barriers");
      return;
    end
    sink_mode = SINK_RANDOM;

    // two-cycle pulse on a write in flight, which must not be executed after the reset
    reg_write(REG_CTRL, 32'd0, ST_OK);
    reg_read(REG_CTRL, 32'd0, ST_OK);
    ring_send(ring_message(4'd0, OP_WRITE, ST_OK, REG_CTRL, 32'd0));
    fork
      begin
        core_reset_pulse(2);
        check_restart();
        result_index = 0;
        result_limit = desc_barrier;
        send_blocks(0, desc_barrier, 0, beat_barrier, 1'b1, 1'b1);
      end
      begin
        ring_receive(RING_TIMEOUT, message, received);
        if (!received)
          fail("no response to the write in flight at the core reset");
        else if (message[47:32] != {4'd0, OP_RESPONSE, ST_IN_RESET, REG_CTRL}
                 && message != ring_message(4'd0, OP_RESPONSE, ST_OK, REG_CTRL, 32'd0))
          fail($sformatf("write in flight at the core reset answered with %h", message));
        else
          $display("write in flight at the core reset answered with status %0d", message[41:40]);
        reg_read_after_reset(REG_CTRL, 32'd1);
        reg_write(REG_CTRL, 32'd0, ST_OK);
        reg_read(REG_CTRL, 32'd0, ST_OK);

        // mid-frame, once a result has left, or else in the last frame of phase A
        triggered = 1'b0;
        while (!triggered && (stream_running || beat_next < beat_barrier)) begin
          @(negedge clk);
          if (stream_running && beat_next < beat_barrier && !frame_start(beat_next) && !beat_mem[beat_next][128]
              && (result_index >= 1 || frame_end(beat_next) >= beat_barrier))
            triggered = 1'b1;
        end
        if (!triggered) begin
          fail("phase A ended before a mid-frame point was found for the reset");
        end else begin
          $display("core reset in mid-frame at t=%0.1f ns: beat %0d, %0d descriptors and %0d results taken",
                   $realtime, beat_next, descs_taken, result_index);
          fork
            core_reset_pulse(400);
            begin
              repeat (6)
                ring_step();
              reg_read(REG_COUNT, 32'd0, ST_IN_RESET);
              reg_write(REG_CTRL, 32'd0, ST_IN_RESET);
            end
          join
        end
      end
    join

    // phase B from the barriers, first descriptor at edge 6
    check_restart();
    result_index = desc_barrier;
    result_limit = desc_total;
    fork
      send_blocks(desc_barrier, desc_total, beat_barrier, beat_total, 1'b1, 1'b1);
      reg_read_after_reset(REG_CTRL, 32'd1);
    join
    wait_results(desc_total);
    check_count();

    // idle reset, then the first phase B block again
    reg_write(REG_CTRL, 32'd0, ST_OK);
    reg_read(REG_CTRL, 32'd0, ST_OK);
    repeat (20)
      clk_step();
    core_reset_pulse(20);

    // a second reset at once, while the crossing still acknowledges the first
    core_reset_pulse(2);
    check_restart();
    result_index = desc_barrier;
    result_limit = desc_barrier + 1;
    beat_end = frame_end(beat_barrier);
    fork
      send_blocks(desc_barrier, desc_barrier + 1, beat_barrier, beat_end, 1'b0, 1'b0);
      reg_read_after_reset(REG_CTRL, 32'd1);
    join
    wait_results(desc_barrier + 1);
  endtask

  // The sources must start just after edge 5 of a release for the first transfer to land on edge 6.
  task automatic check_restart();
    if (rst_n !== 1'b1 || core_high_edges != 5)
      fail($sformatf("sources restart %0d edges after the reset release, expected 5", core_high_edges));
  endtask

  task automatic run_ring_reset();
    logic [47:0] message;
    bit received;
    bit traffic_done;

    result_index = 0;
    result_limit = desc_total;
    sink_mode = SINK_RANDOM;
    traffic_done = 1'b0;
    fork
      begin
        send_blocks(0, desc_total, 0, beat_total, 1'b1, 1'b1);
        wait_results(desc_total);
        traffic_done = 1'b1;
      end
      begin
        // table write waiting for band 0 across a long ring reset: the core completes it and the
        // answer is discarded
        while (beats_taken < frame_end(0))
          clk_step();
        repeat (20)
          clk_step();
        reg_write(REG_TABLE_INDEX, 32'd7, ST_OK);
        reg_write(REG_TABLE_LOW, table0_mem[7][31:0], ST_OK);
        ring_send(ring_message(4'd0, OP_WRITE, ST_OK, REG_TABLE_HIGH, table0_mem[7][63:32]));
        ring_reset_pulse(300);
        reg_read(REG_TABLE_INDEX, 32'd8, ST_OK);
        reg_read(REG_STATUS, 32'd0, ST_OK);
        $display("table write completed across the ring reset with %0d results taken", result_index);

        // idle node, then twice in a row
        ring_reset_pulse(8);
        reg_read(REG_ID, ID_VALUE, ST_OK);
        ring_reset_pulse(2);
        ring_reset_pulse(1);
        reg_read(REG_ID, ID_VALUE, ST_OK);
        for (int gap = 1; gap <= 4; gap++) begin
          ring_reset_glitch(2, gap);
          reg_read(REG_ID, ID_VALUE, ST_OK);
        end

        // request taken, answer not yet back
        ring_send(ring_message(4'd0, OP_READ, ST_OK, REG_COUNT, 32'h0));
        ring_reset_pulse(3);
        reg_read(REG_ID, ID_VALUE, ST_OK);
        repeat (20)
          ring_step();

        // write taken, reset a cycle later
        ring_send(ring_message(4'd0, OP_WRITE, ST_OK, REG_CTRL, 32'h1));
        ring_step();
        ring_reset_pulse(1);
        reg_read(REG_CTRL, 32'd1, ST_OK);
        repeat (20)
          ring_step();

        // answer waiting on ring_out
        ring_out_ready = 1'b0;
        ring_send(ring_message(4'd0, OP_READ, ST_OK, REG_TABLE_INDEX, 32'h0));
        repeat (30)
          ring_step();
        if (ring_out_valid_seen !== 1'b1)
          fail("no response waiting on ring_out before the ring reset");
        ring_reset_pulse(6);
        ring_out_ready = 1'b1;
        reg_read(REG_ID, ID_VALUE, ST_OK);

        // pass-through message held in the node
        ring_out_ready = 1'b0;
        ring_send(ring_message(4'd4, OP_RESERVED, ST_OK, 8'h12, 32'h0));
        ring_step();
        ring_reset_pulse(2);
        ring_out_ready = 1'b1;
        ring_receive(100, message, received);
        if (received)
          fail($sformatf("message %h came out after the ring reset that should have cleared it", message));

        // background reads while the blocks finish
        while (!traffic_done) begin
          reg_read(REG_ID, ID_VALUE, ST_OK);
          repeat (50)
            ring_step();
        end
      end
    join
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 5.0;
    desc_rng = 32'h9e3779b9 ^ (seed * 32'd2654435761);
    beat_rng = 32'h7f4a7c15 ^ (seed * 32'd40503);
    sink_rng = 32'h2545f491 ^ (seed * 32'd1103515245);
    if (desc_rng == 0)
      desc_rng = 1;
    if (beat_rng == 0)
      beat_rng = 1;
    if (sink_rng == 0)
      sink_rng = 1;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "sizes", "workload", "abandon", "random", "extremes", "stream", "reload", "ring", "core_reset",
      "ring_reset", "backpressure", "tlast": load_case(test_name);
      default: setup_error = $sformatf("unknown test %s", test_name);
    endcase
    if (setup_error != "") begin
      $display("ERROR: %s", setup_error);
      $display("BENCH FAIL");
      $finish;
    end else begin
      run_test();
    end
  end

  task automatic run_test();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_OFFSET_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      sink_driver();
    join_none

    // power-on reset of both domains
    repeat (8)
      ring_step();
    @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    ring_step();
    ring_rst_n = 1'b1;
    repeat (6)
      ring_step();
    clk_step();

    table_load(0, 128, 1'b0);
    reg_read(REG_TABLE_INDEX, 32'd0, ST_OK);
    reg_read(REG_STATUS, 32'd0, ST_OK);
    $display("curve table loaded at t=%0.1f ns", $realtime);
    clk_step();

    case (test_name)
      "sizes": run_sizes();
      "workload": run_workload();
      "stream": run_blocks(1'b1, 1'b0, SINK_RANDOM);
      "random": run_blocks(1'b1, 1'b1, SINK_RANDOM, 40);
      "backpressure": run_backpressure();
      "reload": run_reload();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      default: run_blocks(1'b1, 1'b1, SINK_RANDOM);
    endcase
    check_count();

    // closing checks
    repeat (20)
      clk_step();
    if (result_index != result_limit)
      fail($sformatf("%0d results of %0d expected", result_index, result_limit));
    if (ring_outstanding != 0)
      fail("a ring message was never answered");
    if (ring_rx.size() != 0)
      fail($sformatf("%0d ring messages were never collected", ring_rx.size()));
    $display("%s: %0d results checked, %0d descriptors, %0d beats, %0d ring messages, %0d clk cycles, t=%0.1f ns",
             test_name, results_seen, descs_taken, beats_taken, ring_outputs, clk_edges, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

endmodule
