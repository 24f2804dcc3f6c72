// Shift of all 18 scan chains at the top's ports, with the block's memories watched for writes.
module ifs_scan_tb;                           // the block bench's name, which the scan shift macro runs

  timeunit 1ns;
  timeprecision 1ps;

  import ifs_scan_chains_pkg::*;

  // SETTINGS
  localparam realtime HALF_PERIOD = 5.0;
  localparam int SHIFT = 2 * LONGEST + 16;     // shift cycles on each chain
  // The ring clock runs a quarter period behind the core clock and stops for a while once every chain
  // is full, so a chain on the other clock falls out of step and fails its compare.
  localparam int RING_PAUSE = 37;              // core cycles
  localparam int MACROS = 9;                   // eight 256 x 128 macros, then the curve table
  localparam int TABLE = MACROS - 1;
  localparam int MACRO_WORDS = 256;
  localparam int TABLE_WORDS = 128;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD / 2);
    for (int cycle = 0; ; cycle++) begin
      if (cycle == LONGEST + 16) begin
        #(RING_PAUSE * 2 * HALF_PERIOD);
      end
      #(HALF_PERIOD) ring_clk = 1'b1;
      #(HALF_PERIOD) ring_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic          rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          desc_valid = 1'b0;
  logic [63:0]   desc_data = '0;
  logic          desc_ready;
  logic          s_axis_tvalid = 1'b0;
  logic [127:0]  s_axis_tdata = '0;
  logic          s_axis_tlast = 1'b0;
  logic          s_axis_tready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          res_ready = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [47:0]   ring_in_data = '0;
  logic          ring_in_ready;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic          ring_out_ready = 1'b0;
  logic          scan_en = 1'b1;
  logic [17:0]   scan_in = '0;
  logic [17:0]   scan_out;

  ifs_slice dut (.*);

  // MEMORY ENABLES
  // The wrappers must hold every macro's enables at 0 in shift. An unknown enable counts as a fault
  // too, because the macro models ignore an unknown chip enable instead of wiping the array.
  string macro_names [MACROS] = '{"u_ref_w0_b0  ", "u_ref_w0_b1  ", "u_ref_w1_b0  ", "u_ref_w1_b1  ",
                                  "u_src_w0_m0  ", "u_src_w0_m1  ", "u_src_w1_m0  ", "u_src_w1_m1  ",
                                  "u_curve_table"};
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  int enable_faults [MACROS];

  assign macro_ce[0] = dut.u_ifs.\u_ref_w0_b0.u_macro .ce_in;
  assign macro_ce[1] = dut.u_ifs.\u_ref_w0_b1.u_macro .ce_in;
  assign macro_ce[2] = dut.u_ifs.\u_ref_w1_b0.u_macro .ce_in;
  assign macro_ce[3] = dut.u_ifs.\u_ref_w1_b1.u_macro .ce_in;
  assign macro_ce[4] = dut.u_ifs.\u_src_w0_m0.u_macro .ce_in;
  assign macro_ce[5] = dut.u_ifs.\u_src_w0_m1.u_macro .ce_in;
  assign macro_ce[6] = dut.u_ifs.\u_src_w1_m0.u_macro .ce_in;
  assign macro_ce[7] = dut.u_ifs.\u_src_w1_m1.u_macro .ce_in;
  assign macro_ce[8] = dut.u_ifs.\u_curve_table.u_macro .ce_in;
  assign macro_we[0] = dut.u_ifs.\u_ref_w0_b0.u_macro .we_in;
  assign macro_we[1] = dut.u_ifs.\u_ref_w0_b1.u_macro .we_in;
  assign macro_we[2] = dut.u_ifs.\u_ref_w1_b0.u_macro .we_in;
  assign macro_we[3] = dut.u_ifs.\u_ref_w1_b1.u_macro .we_in;
  assign macro_we[4] = dut.u_ifs.\u_src_w0_m0.u_macro .we_in;
  assign macro_we[5] = dut.u_ifs.\u_src_w0_m1.u_macro .we_in;
  assign macro_we[6] = dut.u_ifs.\u_src_w1_m0.u_macro .we_in;
  assign macro_we[7] = dut.u_ifs.\u_src_w1_m1.u_macro .we_in;
  assign macro_we[8] = dut.u_ifs.\u_curve_table.u_macro .we_in;

  always @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_ce[macro] !== 1'b0 || macro_we[macro] !== 1'b0) begin
        enable_faults[macro]++;
      end
    end
  end

  // MEMORY CONTENTS
  logic [127:0] macro_words [TABLE][MACRO_WORDS];
  logic [63:0]  table_words [TABLE_WORDS];
  int changed_words [MACROS];

  task automatic load_memories();
    for (int macro = 0; macro < TABLE; macro++) begin
      for (int word = 0; word < MACRO_WORDS; word++) begin
        macro_words[macro][word] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_words[word] = {$urandom(), $urandom()};
    end

    for (int word = 0; word < MACRO_WORDS; word++) begin
      dut.u_ifs.\u_ref_w0_b0.u_macro .mem[word] = macro_words[0][word];
      dut.u_ifs.\u_ref_w0_b1.u_macro .mem[word] = macro_words[1][word];
      dut.u_ifs.\u_ref_w1_b0.u_macro .mem[word] = macro_words[2][word];
      dut.u_ifs.\u_ref_w1_b1.u_macro .mem[word] = macro_words[3][word];
      dut.u_ifs.\u_src_w0_m0.u_macro .mem[word] = macro_words[4][word];
      dut.u_ifs.\u_src_w0_m1.u_macro .mem[word] = macro_words[5][word];
      dut.u_ifs.\u_src_w1_m0.u_macro .mem[word] = macro_words[6][word];
      dut.u_ifs.\u_src_w1_m1.u_macro .mem[word] = macro_words[7][word];
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      dut.u_ifs.\u_curve_table.u_macro .mem[word] = table_words[word];
    end
  endtask

  task automatic compare_memories();
    for (int word = 0; word < MACRO_WORDS; word++) begin
      changed_words[0] += int'(dut.u_ifs.\u_ref_w0_b0.u_macro .mem[word] !== macro_words[0][word]);
      changed_words[1] += int'(dut.u_ifs.\u_ref_w0_b1.u_macro .mem[word] !== macro_words[1][word]);
      changed_words[2] += int'(dut.u_ifs.\u_ref_w1_b0.u_macro .mem[word] !== macro_words[2][word]);
      changed_words[3] += int'(dut.u_ifs.\u_ref_w1_b1.u_macro .mem[word] !== macro_words[3][word]);
      changed_words[4] += int'(dut.u_ifs.\u_src_w0_m0.u_macro .mem[word] !== macro_words[4][word]);
      changed_words[5] += int'(dut.u_ifs.\u_src_w0_m1.u_macro .mem[word] !== macro_words[5][word]);
      changed_words[6] += int'(dut.u_ifs.\u_src_w1_m0.u_macro .mem[word] !== macro_words[6][word]);
      changed_words[7] += int'(dut.u_ifs.\u_src_w1_m1.u_macro .mem[word] !== macro_words[7][word]);
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      changed_words[TABLE] += int'(dut.u_ifs.\u_curve_table.u_macro .mem[word] !== table_words[word]);
    end
  endtask

  // CHAINS
  logic pattern [CHAINS][SHIFT];
  int checked [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  task automatic next_edge(int chain);
    if (RING[chain]) begin
      @(negedge ring_clk);
    end else begin
      @(negedge clk);
    end
  endtask

  // Bit k enters at rising edge k + 1 and reaches scan_out after rising edge k + LENGTH. Inputs change
  // and outputs are sampled at falling edges.
  task automatic shift_chain(int chain);
    logic expected;
    first_bad[chain] = -1;
    scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= SHIFT; edges++) begin
      next_edge(chain);
      if (edges >= LENGTH[chain]) begin
        expected = pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatched[chain]++;
          unknown[chain] += int'($isunknown(scan_out[chain]));
          if (first_bad[chain] < 0) begin
            first_bad[chain] = edges;
          end
        end
      end
      if (edges < SHIFT) begin
        scan_in[chain] = pattern[chain][edges];
      end
    end
  endtask

  // RUN
  int unsigned seed = 1;
  int failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("scan shift: %0d chains, %0d cycles each at %0.1f ns, seed %0d", CHAINS, SHIFT,
             2 * HALF_PERIOD, seed);

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < SHIFT; index++) begin
        pattern[chain][index] = 1'($urandom());
      end
    end

    // Let the macro models' own start-up code run before the arrays are filled.
    #(HALF_PERIOD / 5);
    load_memories();

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;
    compare_memories();

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && checked[chain] > 0) begin
        $display("chain %2d  %s  %4d flops  %s  %4d bits checked  PASS", chain,
                 RING[chain] ? "ring_clk" : "clk     ", LENGTH[chain],
                 INVERTED[chain] ? "inverting    " : "non-inverting", checked[chain]);
      end else begin
        failures++;
        $display("chain %2d  %s  %4d flops  %s  %4d bits checked  FAIL (%0d wrong, %0d unknown, first after edge %0d)",
                 chain, RING[chain] ? "ring_clk" : "clk     ", LENGTH[chain],
                 INVERTED[chain] ? "inverting    " : "non-inverting", checked[chain], mismatched[chain],
                 unknown[chain], first_bad[chain]);
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (changed_words[macro] == 0 && enable_faults[macro] == 0) begin
        $display("memory %s  %3d words unchanged, enables low  PASS", macro_names[macro],
                 macro == TABLE ? TABLE_WORDS : MACRO_WORDS);
      end else begin
        failures++;
        $display("memory %s  %3d words changed, %0d cycles with an enable not low  FAIL",
                 macro_names[macro], changed_words[macro], enable_faults[macro]);
      end
    end

    if (failures > 0) begin
      $error("%0d of %0d chains and memories failed", failures, CHAINS + MACROS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
