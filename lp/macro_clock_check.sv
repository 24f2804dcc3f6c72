// Clock edges of the nine SRAM macros against their chip enables, and the cases they met, in the main testbench.
module ifs_macro_clock_check (
  input logic clk,
  input logic rst_n
);

  localparam int MACROS = 9;
  localparam int TABLE = 8;                       // index of the curve table
  localparam int SHOWN_ERRORS = 10;               // printed for each macro, the rest only counted

  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  string             macro_name [MACROS];

`define IFS_MACRO_PINS(INDEX, PATH) \
  assign macro_clock[INDEX] = ifs_tb.dut.PATH.u_macro.clk; \
  assign macro_enable[INDEX] = ifs_tb.dut.PATH.u_macro.ce_in; \
  assign macro_write[INDEX] = ifs_tb.dut.PATH.u_macro.we_in; \
  initial macro_name[INDEX] = `"PATH`";

  // reference banks, source halves, curve table
  `IFS_MACRO_PINS(0, u_ref_w0_b0)
  `IFS_MACRO_PINS(1, u_ref_w0_b1)
  `IFS_MACRO_PINS(2, u_ref_w1_b0)
  `IFS_MACRO_PINS(3, u_ref_w1_b1)
  `IFS_MACRO_PINS(4, u_src_w0_m0)
  `IFS_MACRO_PINS(5, u_src_w0_m1)
  `IFS_MACRO_PINS(6, u_src_w1_m0)
  `IFS_MACRO_PINS(7, u_src_w1_m1)
  `IFS_MACRO_PINS(TABLE, u_curve_table)

`undef IFS_MACRO_PINS

  // COUNTS
  longint core_edges = 0;                         // out of reset, the same for every macro
  longint enabled_edges [MACROS] = '{default: 0};
  longint clocked_edges [MACROS] = '{default: 0};
  int     error_count [MACROS] = '{default: 0};
  int     scan_errors = 0;

  // one core clock cycle, from falling edge to falling edge
  logic   cycle_enable [MACROS];
  logic   cycle_write [MACROS];
  int     cycle_edges [MACROS] = '{default: 0};
  int     cycle_unknown [MACROS] = '{default: 0};
  int     cycle_scan_edges [MACROS] = '{default: 0};
  bit     cycle_clean [MACROS];
  bit     cycle_sampled = 1'b0;
  bit     cycle_released = 1'b0;
  bit     cycle_ring_released = 1'b0;
  real    cycle_time = 0.0;

  // blocks in flight and table band, as the registers see them
  logic   cycle_band;
  logic   cycle_start;
  logic   cycle_start_band;
  logic   cycle_push;
  logic   cycle_push_band;
  logic   cycle_regs_reset;

  // RESET
  // The enables are defined from edge 5 of the first reset on, as the bench's outputs are, so nothing is
  // sampled before edge 6. The duty counts only the edges that sample rst_n high after that.
  int reset_age = 0;                              // edges since the first one that sampled rst_n low
  int low_edges = 0;                              // edges sampling rst_n low, in a row
  bit powered = 1'b0;

  function automatic int total_errors();
    int errors;
    errors = scan_errors;
    foreach (error_count[macro])
      errors += error_count[macro];
    return errors;
  endfunction

  task automatic report(input int macro, input string message);
    error_count[macro]++;
    if (error_count[macro] <= SHOWN_ERRORS)
      $error("macro clock %s at t=%0.1f ns: %s", macro_name[macro], cycle_time, message);
  endtask

  // SCAN HOLD
  // With +macro_scan, scan_en is forced high from edge 6 of every core reset of at least that length
  // until the first edge that samples rst_n high. The units are then in reset over the whole window, so
  // the gates opened by scan_en change no state and the bench's checks still hold.
  localparam int SCAN_DELAY = 6;

  bit scan_run = 1'b0;
  bit scan_forced = 1'b0;
  int scan_windows = 0;
  bit scan_power_on = 1'b0;                       // a window in the power-on reset

  initial scan_run = $test$plusargs("macro_scan");

  task automatic scan_error(input string message);
    scan_errors++;
    if (scan_errors <= SHOWN_ERRORS)
      $error("macro scan hold at t=%0.1f ns: %s", cycle_time, message);
  endtask

  // ENABLE AT THE CORE EDGE
  // Taken as the edge's processes start, before any register has changed, so it is the value that the
  // gate's latch holds.
  always @(posedge clk) begin
    if (powered) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        cycle_enable[macro] = macro_enable[macro];
        cycle_write[macro] = macro_write[macro];
      end
      cycle_band = ifs_tb.dut.u_curve_table.u_macro.addr_in[6];
      cycle_start = ifs_tb.dut.blk_start;
      cycle_start_band = ifs_tb.dut.blk_start_band;
      cycle_push = ifs_tb.dut.res_push;
      cycle_push_band = ifs_tb.dut.res_push_band;
      cycle_regs_reset = ifs_tb.dut.rst_regs;
      cycle_sampled = 1'b1;
      cycle_released = (rst_n === 1'b1);
      cycle_ring_released = (ifs_tb.ring_rst_n === 1'b1);
      cycle_time = $realtime;
      if (scan_forced && {ifs_tb.dut.rst_loader, ifs_tb.dut.rst_seq, ifs_tb.dut.rst_curve} !== 3'b111)
        scan_error("scan_en is forced while a unit that drives the macros is out of reset");
      if (scan_forced && {ifs_tb.dut.u_curve_table.scan_en, ifs_tb.dut.u_src_w1_m1.scan_en} !== 2'b11)
        scan_error("the forced scan_en has not reached the macro wrappers");
    end
    if (reset_age > 0 || rst_n === 1'b0)
      reset_age++;
    if (reset_age >= 5)
      powered = 1'b1;
    low_edges = (rst_n === 1'b0) ? low_edges + 1 : 0;
  end

  // MACRO CLOCK EDGES
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge macro_clock[macro]) begin
      if (ifs_tb.dut.scan_en === 1'b1)
        cycle_scan_edges[macro]++;
      if (powered) begin
        if (macro_clock[macro] === 1'b1)
          cycle_edges[macro]++;
        else
          cycle_unknown[macro]++;
      end
    end
  end

  // CHECK OF ONE CYCLE
  always @(negedge clk) begin
    int errors_before;
    if (cycle_sampled) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        errors_before = error_count[macro];
        if (cycle_enable[macro] !== 1'b0 && cycle_enable[macro] !== 1'b1)
          report(macro, $sformatf("enable ce_in is %b at the core edge", cycle_enable[macro]));
        else if (cycle_unknown[macro] > 0)
          report(macro, "clock pin went unknown");
        else if (cycle_enable[macro] && cycle_edges[macro] == 0)
          report(macro, "enabled at the core edge but not clocked");
        else if (!cycle_enable[macro] && cycle_edges[macro] > 0)
          report(macro, "clocked without its enable");
        else if (cycle_edges[macro] > 1)
          report(macro, $sformatf("%0d clock edges in one core cycle", cycle_edges[macro]));
        if (cycle_enable[macro] === 1'b1 && cycle_write[macro] !== 1'b0 && cycle_write[macro] !== 1'b1)
          report(macro, $sformatf("write enable we_in is %b at an enabled edge", cycle_write[macro]));
        cycle_clean[macro] = error_count[macro] == errors_before;
        if (cycle_released) begin
          enabled_edges[macro] += (cycle_enable[macro] === 1'b1);
          clocked_edges[macro] += cycle_edges[macro];
        end
      end
      if (cycle_released)
        core_edges++;
      count_cases();
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (cycle_scan_edges[macro] > 0)
        scan_error($sformatf("%s clocked while scan_en is high", macro_name[macro]));
    end
    if (scan_run)
      hold_scan();
    cycle_sampled = 1'b0;
    cycle_edges = '{default: 0};
    cycle_unknown = '{default: 0};
    cycle_scan_edges = '{default: 0};
  end

  task automatic hold_scan();
    if (!scan_forced && rst_n === 1'b0 && low_edges >= SCAN_DELAY) begin
      force ifs_tb.dut.scan_en = 1'b1;
      scan_forced = 1'b1;
      scan_windows++;
      scan_power_on |= core_power_on;
      $display("macro scan hold: scan_en forced high at t=%0.1f ns, %0d edges into the %s reset", $realtime,
               low_edges, core_power_on ? "power-on" : "core");
    end else if (scan_forced && cycle_released) begin
      release ifs_tb.dut.scan_en;
      scan_forced = 1'b0;
      $display("macro scan hold: scan_en released at t=%0.1f ns", $realtime);
    end
  endtask

  // CASES
  // Each is counted at a cycle whose check passed for the macros involved.
  localparam int TRAFFIC_EDGES = 8;               // an access this close before a reset puts it in traffic
  localparam int SIDE_NONE = 0;
  localparam int SIDE_LOADER = 1;
  localparam int SIDE_SEQUENCER = 2;

  string case_names [] = '{"first_after_idle", "write_read_adjacent", "ping_pong_swap", "buffer_handover",
                           "table_write_band_idle", "reset_in_traffic", "ring_reset_in_traffic",
                           "first_after_reset", "scan_hold"};
  string detail_names [] = '{"idle_gap_1", "idle_gap_2_to_7", "idle_gap_8_or_more", "buffer_return",
                             "buffer_read_and_written", "table_writes", "table_write_all_idle",
                             "table_write_band_busy", "reset_idle", "ring_reset_idle", "first_after_power_on",
                             "scan_windows"};
  string kind_names [3] = '{"reference", "source", "table"};
  longint case_count [string];
  longint detail_count [string];

  initial begin
    foreach (case_names[index])
      case_count[case_names[index]] = 0;
    foreach (detail_names[index])
      detail_count[detail_names[index]] = 0;
  end

  longint edge_index = 0;
  longint last_access [MACROS] = '{default: -1};
  longint last_write [MACROS] = '{default: -1};
  longint last_read [MACROS] = '{default: -1};
  longint last_any_access = -1;
  longint closest_write_read [3] = '{default: -1};  // a read after a write, in edges
  longint closest_read_write [3] = '{default: -1};
  int     buffer_side [2] = '{default: SIDE_NONE};
  int     inflight [2] = '{default: 0};
  bit     first_pending [MACROS] = '{default: 1'b1};

  bit     core_in_reset = 1'b1;
  bit     core_power_on = 1'b1;
  longint core_reset_start = 0;
  int     core_reset_errors = 0;
  bit     ring_in_reset = 1'b1;
  bit     ring_power_on = 1'b1;
  bit     ring_traffic = 1'b0;
  int     ring_reset_errors = 0;

  function automatic int kind_of(input int macro);
    return macro < 4 ? 0 : (macro < TABLE ? 1 : 2);
  endfunction

  function automatic int buffer_of(input int macro);
    return macro < 4 ? macro / 2 : (macro - 4) / 2;
  endfunction

  function automatic void keep_closest(inout longint closest, input longint distance);
    if (closest < 0 || distance < closest)
      closest = distance;
  endfunction

  function automatic string edges_text(input longint edges);
    return edges < 0 ? "none" : $sformatf("%0d", edges);
  endfunction

  function automatic bit band_busy(input logic band);
    return inflight[band] != 0 || (cycle_start && cycle_start_band == band);
  endfunction

  task automatic count_cases();
    bit     any_access;
    bit     all_clean;
    bit     written [2];
    bit     read [2];
    longint gap;

    any_access = 1'b0;
    all_clean = 1'b1;
    written = '{default: 1'b0};
    read = '{default: 1'b0};
    for (int macro = 0; macro < MACROS; macro++) begin
      all_clean &= cycle_clean[macro];
      if (cycle_enable[macro] !== 1'b1)
        continue;
      any_access = 1'b1;
      if (macro != TABLE) begin
        written[buffer_of(macro)] |= cycle_write[macro];
        read[buffer_of(macro)] |= !cycle_write[macro];
      end
      if (!cycle_clean[macro])
        continue;

      // first access after idle edges, or after a reset
      if (last_access[macro] >= 0) begin
        gap = edge_index - last_access[macro] - 1;
        if (gap >= 1)
          case_count["first_after_idle"]++;
        if (gap == 1)
          detail_count["idle_gap_1"]++;
        else if (gap >= 2 && gap < 8)
          detail_count["idle_gap_2_to_7"]++;
        else if (gap >= 8)
          detail_count["idle_gap_8_or_more"]++;
      end
      if (first_pending[macro] && !core_in_reset) begin
        if (core_power_on)
          detail_count["first_after_power_on"]++;
        else
          case_count["first_after_reset"]++;
        first_pending[macro] = 1'b0;
      end

      // write and read of one macro
      if (cycle_write[macro]) begin
        if (last_read[macro] >= 0) begin
          keep_closest(closest_read_write[kind_of(macro)], edge_index - last_read[macro]);
          if (edge_index - last_read[macro] == 1)
            case_count["write_read_adjacent"]++;
        end
        last_write[macro] = edge_index;
      end else begin
        if (last_write[macro] >= 0) begin
          keep_closest(closest_write_read[kind_of(macro)], edge_index - last_write[macro]);
          if (edge_index - last_write[macro] == 1)
            case_count["write_read_adjacent"]++;
        end
        last_read[macro] = edge_index;
      end

      // table write against the bands in flight
      if (macro == TABLE && cycle_write[macro]) begin
        detail_count["table_writes"]++;
        if (band_busy(cycle_band))
          detail_count["table_write_band_busy"]++;
        else if (band_busy(!cycle_band))
          case_count["table_write_band_idle"]++;
        else
          detail_count["table_write_all_idle"]++;
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (cycle_enable[macro] === 1'b1)
        last_access[macro] = edge_index;
    end
    if (any_access)
      last_any_access = edge_index;

    // ping-pong of the two buffers
    if (all_clean) begin
      if ((written[0] && read[1]) || (written[1] && read[0]))
        case_count["ping_pong_swap"]++;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (written[buffer] && read[buffer])
          detail_count["buffer_read_and_written"]++;
        else if (read[buffer] && buffer_side[buffer] == SIDE_LOADER)
          case_count["buffer_handover"]++;
        else if (written[buffer] && buffer_side[buffer] == SIDE_SEQUENCER)
          detail_count["buffer_return"]++;
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (written[buffer])
        buffer_side[buffer] = SIDE_LOADER;
      else if (read[buffer])
        buffer_side[buffer] = SIDE_SEQUENCER;
    end

    // blocks in flight for each band, cleared by the registers' reset
    for (int band = 0; band < 2; band++) begin
      if (cycle_regs_reset === 1'b1)
        inflight[band] = 0;
      else
        inflight[band] += int'(cycle_start && cycle_start_band == band)
                          - int'(cycle_push && cycle_push_band == band);
    end

    // core reset, in traffic when an access came close before it or during it
    if (!cycle_released && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_power_on = 1'b0;
      core_reset_start = edge_index;
      core_reset_errors = total_errors();
    end else if (cycle_released && core_in_reset) begin
      core_in_reset = 1'b0;
      if (!core_power_on && last_any_access < core_reset_start - TRAFFIC_EDGES)
        detail_count["reset_idle"]++;
      else if (!core_power_on && total_errors() == core_reset_errors)
        case_count["reset_in_traffic"]++;
      first_pending = '{default: 1'b1};
      buffer_side = '{default: SIDE_NONE};
    end

    // ring reset, in traffic when a macro was accessed during it
    if (!cycle_ring_released && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_power_on = 1'b0;
      ring_traffic = 1'b0;
      ring_reset_errors = total_errors();
    end else if (cycle_ring_released && ring_in_reset) begin
      ring_in_reset = 1'b0;
      if (!ring_power_on && !ring_traffic)
        detail_count["ring_reset_idle"]++;
      else if (!ring_power_on && total_errors() == ring_reset_errors)
        case_count["ring_reset_in_traffic"]++;
    end
    if (ring_in_reset && any_access)
      ring_traffic = 1'b1;

    if (scan_forced && all_clean)
      case_count["scan_hold"]++;
    edge_index++;
  endtask

  // SUMMARY
  final begin
    int errors;
    errors = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro clock %s: core edges %0d, enabled %0d, clocked %0d, duty %0.2f%%", macro_name[macro],
               core_edges, enabled_edges[macro], clocked_edges[macro],
               core_edges > 0 ? 100.0 * real'(clocked_edges[macro]) / real'(core_edges) : 0.0);
      if (error_count[macro] > SHOWN_ERRORS)
        $display("macro clock %s: %0d errors, the first %0d shown", macro_name[macro], error_count[macro],
                 SHOWN_ERRORS);
    end
    detail_count["scan_windows"] = scan_windows;
    foreach (case_names[index])
      $display("macro case %s %0d", case_names[index], case_count[case_names[index]]);
    foreach (detail_names[index])
      $display("macro detail %s %0d", detail_names[index], detail_count[detail_names[index]]);
    foreach (kind_names[kind]) begin
      $display("macro closest %s write_read %s", kind_names[kind], edges_text(closest_write_read[kind]));
      $display("macro closest %s read_write %s", kind_names[kind], edges_text(closest_read_write[kind]));
    end
    if (scan_run && !scan_power_on)
      scan_error("scan_en was never forced in the power-on reset");
    if (scan_forced)
      scan_error("the run ended with scan_en still forced");
    errors = total_errors();
    if (core_edges == 0) begin
      $error("macro clock check: no core clock edge was counted out of reset");
      errors++;
    end
    if (errors == 0)
      $display("MACRO CLOCKS PASS");
    else
      $display("MACRO CLOCKS FAIL (%0d errors)", errors);
  end

endmodule

bind ifs_tb ifs_macro_clock_check u_macro_clock_check (
  .clk   (clk),
  .rst_n (rst_n)
);
