// Stream loader: frames blocks by tlast and writes them into the free buffer.
module ifs_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // STREAM
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // DESCRIPTOR QUEUE
  input  logic         ld_valid,
  input  logic [1:0]   ld_wcode,
  input  logic [1:0]   ld_hcode,
  output logic         ld_take,

  // BUFFERS
  output logic [1:0]   buf_full,
  output logic [1:0]   buf_err,
  input  logic [1:0]   buf_release,

  // WRITE PORTS
  output logic [3:0]   ref_we,                 // index buf*2 + bank
  output logic [7:0]   ref_waddr,
  output logic [3:0]   src_we,                 // index buf*2 + macro
  output logic [7:0]   src_waddr,
  output logic [127:0] wr_data
);

  // Beats of any block size that are taken before its descriptor has
  // arrived. All of them are reference beats, because the shortest window
  // (8x8) has 30, so the readies can rise right after a reset.
  localparam int EARLY_BEATS = 16;

  typedef enum logic [1:0] {
    LOAD    = 2'd0,
    DISCARD = 2'd1,
    FINISH  = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        write_buf;                      // buffer being filled
  logic [8:0]  ref_count;                      // reference beats written
  logic [8:0]  src_count;                      // source beats written
  logic        ref_done;
  logic        frame_err;

  logic        size_valid;
  logic [8:0]  ref_last;                       // index of the last reference beat
  logic [8:0]  src_last;                       // index of the last source beat

  logic        beat;
  logic        ref_beat;
  logic        src_beat;
  logic        ref_end;
  logic        src_end;
  logic        take;
  logic [1:0]  full_next;

  // BLOCK SIZE
  function automatic logic [8:0] window_last(input logic [1:0] wcode, input logic [1:0] hcode);
    logic [8:0] rows;
    logic [8:0] beats;
    rows = 9'd15 + (9'd8 << hcode) - 9'd8;
    case (wcode)
      2'd2: beats = rows << 2;
      2'd3: beats = (rows << 2) + (rows << 1);
      default: beats = rows << 1;
    endcase
    return beats - 9'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= ld_valid & !take;
    end
    ref_last <= window_last(ld_wcode, ld_hcode);
    src_last <= (9'd8 << ({1'b0, ld_wcode} + {1'b0, ld_hcode})) - 9'd1;
  end

  // BEAT DECODE
  assign beat = s_axis_tvalid & s_axis_tready;
  assign ref_beat = beat & (state == LOAD) & !ref_done;
  assign src_beat = beat & (state == LOAD) & ref_done;
  assign ref_end = size_valid & (ref_count == ref_last);
  assign src_end = src_count == src_last;
  assign take = (state == FINISH) & ld_valid;
  assign ld_take = take;

  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (ref_beat & s_axis_tlast) begin
          state_next = FINISH;
        end else if (src_beat & (s_axis_tlast | src_end)) begin
          state_next = s_axis_tlast ? FINISH : DISCARD;
        end
      end
      DISCARD: begin
        if (beat & s_axis_tlast) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (take) begin
          state_next = LOAD;
        end
      end
    endcase
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD;
      write_buf <= 1'b0;
      ref_count <= '0;
      src_count <= '0;
      ref_done <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      state <= state_next;
      write_buf <= write_buf ^ take;
      if (take) begin
        ref_count <= '0;
        src_count <= '0;
        ref_done <= 1'b0;
        frame_err <= 1'b0;
      end else begin
        if (ref_beat) begin
          ref_count <= ref_count + 9'd1;
        end
        if (src_beat) begin
          src_count <= src_count + 9'd1;
        end
        if (ref_beat & ref_end) begin
          ref_done <= 1'b1;
        end
        if ((ref_beat & s_axis_tlast) | (src_beat & (s_axis_tlast != src_end))) begin
          frame_err <= 1'b1;
        end
      end
    end
  end

  // BUFFER FLAGS
  always_comb begin
    full_next = buf_full & ~buf_release;
    if (take) begin
      full_next[write_buf] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_full <= '0;
      buf_err <= '0;
    end else begin
      buf_full <= full_next;
      if (take) begin
        buf_err[write_buf] <= frame_err;
      end
    end
  end

  // READY
  // tvalid and tlast come late in the cycle. The next ready is worked out
  // from registers for a cycle without a beat and for a beat without tlast,
  // and the beat only selects. A beat with tlast always ends the frame.
  logic [1:0] full_stay;
  logic       room;
  logic       early_step;
  logic       ready_stay;
  logic       ready_step;

  assign full_stay = buf_full & ~buf_release;
  assign room = !full_stay[write_buf];
  assign early_step = ref_done ? (ref_count < 9'(EARLY_BEATS)) : (ref_count < 9'(EARLY_BEATS - 1));

  always_comb begin
    case (state)
      LOAD: begin
        ready_stay = room & (ld_valid | (ref_count < 9'(EARLY_BEATS)));
        ready_step = room & (ld_valid | early_step);
      end
      DISCARD: begin
        ready_stay = 1'b1;
        ready_step = 1'b1;
      end
      default: begin
        ready_stay = take & !full_stay[!write_buf];
        ready_step = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else if (beat) begin
      s_axis_tready <= !s_axis_tlast & ready_step;
    end else begin
      s_axis_tready <= ready_stay;
    end
  end

  // WRITE PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_we <= '0;
      src_we <= '0;
    end else begin
      ref_we <= '0;
      src_we <= '0;
      if (ref_beat) begin
        ref_we[{write_buf, ref_count[0]}] <= 1'b1;
      end
      if (src_beat) begin
        src_we[{write_buf, src_count[8]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ref_waddr <= ref_count[8:1];
    src_waddr <= src_count[7:0];
  end

  // WRITE DATA
  logic data_clk;

  ifs_clock_gate u_data_gate (
    .clk     (clk),
    .en      (beat | rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= s_axis_tdata;
  end

endmodule
