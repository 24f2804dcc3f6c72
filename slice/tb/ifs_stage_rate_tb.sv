module ifs_stage_rate_tb;

  localparam int STAGES = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   done [STAGES];
  int   errors [STAGES];
  int   error_total;

  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // ONE CHECK FOR EACH STAGE OF THE TOP
  ifs_stage_rate_check #(.WIDTH(64), .NAME("desc"), .SEED(1)) u_desc (
    .clk (clk), .done (done[0]), .errors (errors[0]));
  ifs_stage_rate_check #(.WIDTH(129), .NAME("stream"), .SEED(2)) u_stream (
    .clk (clk), .done (done[1]), .errors (errors[1]));
  ifs_stage_rate_check #(.WIDTH(64), .NAME("res"), .SEED(3)) u_res (
    .clk (clk), .done (done[2]), .errors (errors[2]));
  ifs_stage_rate_check #(.WIDTH(48), .NAME("ring_in"), .SEED(4)) u_ring_in (
    .clk (ring_clk), .done (done[3]), .errors (errors[3]));
  ifs_stage_rate_check #(.WIDTH(48), .NAME("ring_out"), .SEED(5)) u_ring_out (
    .clk (ring_clk), .done (done[4]), .errors (errors[4]));

  initial begin
    fork
      begin
        foreach (done[stage])
          wait (done[stage]);
      end
      begin
        #2ms;
        $display("ERROR: watchdog, a stage check did not finish in 2 ms");
      end
    join_any
    error_total = 0;
    foreach (done[stage])
      error_total += done[stage] ? errors[stage] : 1;
    if (error_total == 0) begin
      $display("STAGE RATE PASS");
      $finish;
    end else begin
      $display("STAGE RATE FAIL (%0d errors)", error_total);
      $fatal(1, "stage rate check failed");
    end
  end

endmodule

module ifs_stage_rate_check #(
  parameter int    WIDTH = 64,
  parameter string NAME = "desc",
  parameter int    SEED = 1
) (
  input  logic clk,
  output bit   done,
  output int   errors
);

  // SETTINGS
  localparam int LATENCY = 1;                     // in_valid taken at edge t leaves at edge t + 1
  localparam int FULL_BEATS = 256;
  localparam int STALL_BEATS = 2000;
  localparam int MAX_REPORTS = 10;

  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_ready = 1'b0;

  ifs_slice_stage #(
    .WIDTH (WIDTH)
  ) u_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // BOOKKEEPING
  longint edge_count = 0;
  int     sent = 0;                               // beats taken at the input in this phase
  int     received = 0;                           // beats taken at the output in this phase
  int     phase = 0;                              // 0 idle, 1 full rate, 2 random stalls
  longint first_in = -1;
  longint last_out = -1;
  bit     in_taken = 1'b0;                        // at the last edge
  int     held_back = 0;                          // edges with in_valid high and in_ready low
  logic             held_valid = 1'b0;
  logic [WIDTH-1:0] held_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s: %s", NAME, message);
  endtask

  // Each beat carries its index in the low bits and a hash of it above, so that a lost, repeated or
  // swapped beat changes the data.
  function automatic logic [WIDTH-1:0] beat_word(input int beat, input int salt);
    logic [WIDTH-1:0] word;
    int unsigned value;
    value = 32'h9e3779b9 * (beat + 1) ^ (salt << 24);
    for (int position = 0; position < WIDTH; position += 32) begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      for (int bit_index = 0; bit_index < 32 && position + bit_index < WIDTH; bit_index++)
        word[position + bit_index] = value[bit_index];
    end
    word[15:0] = 16'(beat);
    return word;
  endfunction

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // MONITOR
  // Handshakes are counted from the values before each edge.
  always @(posedge clk) begin
    edge_count++;
    if (!rst && held_valid && (out_valid !== 1'b1 || out_data !== held_data))
      fail($sformatf("output changed while stalled at edge %0d: valid %b data %h, held %h",
                     edge_count, out_valid, out_data, held_data));
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
    held_data = out_data;

    if (phase != 0 && out_valid === 1'b1 && out_ready) begin
      if (received >= sent)
        fail($sformatf("beat %0d left at edge %0d before it was sent", received, edge_count));
      else if (out_data !== beat_word(received, phase))
        fail($sformatf("%s: beat %0d left as %h, expected %h", phase == 1 ? "full rate" : "random stalls", received,
                       out_data, beat_word(received, phase)));
      if (phase == 1 && edge_count != first_in + longint'(LATENCY + received))
        fail($sformatf("full rate: beat %0d left at edge %0d, expected %0d", received, edge_count,
                       first_in + longint'(LATENCY + received)));
      received++;
      last_out = edge_count;
    end else if (phase == 0 && out_valid === 1'b1) begin
      fail($sformatf("out_valid high at edge %0d with no beat sent", edge_count));
    end
    in_taken = in_valid && in_ready === 1'b1;
    if (phase != 0 && in_valid && !in_taken)
      held_back++;
    if (phase != 0 && in_taken) begin
      if (sent == 0)
        first_in = edge_count;
      if (phase == 1 && edge_count != first_in + longint'(sent))
        fail($sformatf("full rate: beat %0d taken at the input at edge %0d, expected %0d (the source never stalls)",
                       sent, edge_count, first_in + longint'(sent)));
      sent++;
    end
  end

  // SOURCE AND SINK
  // Driven just after each edge, so that the monitor and the stage sample them before the next.
  task automatic step();
    @(posedge clk);
    #1ps;
  endtask

  task automatic run_phase(input int number, input int beats, input bit stalls);
    int unsigned source_rng;
    int unsigned sink_rng;
    int next_beat;
    int idle;

    source_rng = 32'h1234567 ^ (SEED << 8) ^ number;
    sink_rng = 32'h89abcde ^ (SEED << 8) ^ number;
    phase = number;
    held_back = 0;
    sent = 0;
    received = 0;
    first_in = -1;
    last_out = -1;
    next_beat = 0;
    out_ready = !stalls;
    idle = 0;
    while (received < beats && idle < 1000) begin
      if (in_taken)
        next_beat++;
      if (next_beat < beats && (!stalls || in_valid && !in_taken || source_rng[2:0] > 3'd2)) begin
        in_valid = 1'b1;
        in_data = beat_word(next_beat, number);
      end else begin
        in_valid = 1'b0;
        in_data = 'x;
      end
      if (stalls) begin
        sink_rng = next_random(sink_rng);
        out_ready = sink_rng[5:4] != 2'd0 && sink_rng[15:9] > 7'd3;
        source_rng = next_random(source_rng);
      end
      idle = out_valid === 1'b1 && out_ready ? 0 : idle + 1;
      step();
    end
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (4)
      step();
    if (received != beats || sent != beats)
      fail($sformatf("%s: %0d beats sent and %0d received of %0d", stalls ? "random stalls" : "full rate", sent,
                     received, beats));
    phase = 0;
  endtask

  initial begin
    errors = 0;
    done = 1'b0;
    repeat (4)
      step();
    rst = 1'b0;
    step();

    run_phase(1, FULL_BEATS, 1'b0);
    if (received == FULL_BEATS)
      $display("%s: %0d beats at full rate in %0d cycles from the first beat in, %0d expected", NAME, received,
               last_out - first_in + 1, FULL_BEATS + LATENCY);
    if (last_out - first_in + 1 != longint'(FULL_BEATS + LATENCY))
      fail($sformatf("full rate: %0d beats took %0d cycles from the first beat in, expected %0d", FULL_BEATS,
                     last_out - first_in + 1, FULL_BEATS + LATENCY));

    run_phase(2, STALL_BEATS, 1'b1);
    $display("%s: %0d beats in order through random stalls, the input held back at %0d edges", NAME, received,
             held_back);
    done = 1'b1;
  end

endmodule
