// Block and pair sequencer that walks strips and rows and reads the buffers.
module ifs_seq
  import ifs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,          // no clock gates here
  /* verilator lint_on UNUSEDSIGNAL */

  // DESCRIPTOR QUEUE
  input  logic               desc_valid,
  input  desc_t              desc,
  output logic               desc_pop,

  // BUFFERS
  input  logic [1:0]         buf_full,
  input  logic [1:0]         buf_err,
  output logic [1:0]         buf_release,

  // RESULT QUEUE
  input  logic               res_free,
  output logic               res_reserve,

  // BLOCK PARAMETERS
  output blk_param_t         blk_param [2],
  output logic               blk_start,
  output logic               blk_start_band,

  // SEARCH FEEDBACK
  input  logic               abort_valid,
  input  tag_t               abort_tag,
  input  logic               hsel_valid,
  input  logic               hsel_blk,
  input  logic [1:0]         hsel_h,

  // MEMORY READS
  output logic               ref_rd,
  output logic               ref_buf,
  output logic [7:0]         ref_addr0,
  output logic [7:0]         ref_addr1,
  output logic               src_rd,
  output logic               src_buf,
  output logic [8:0]         src_addr,

  // BEAT SIDEBAND
  output logic               beat_valid,
  output tag_t               beat_tag,
  output logic [1:0]         beat_hfilter,
  output logic [3:0]         beat_hphase,
  output logic [1:0]         beat_vfilter,
  output logic [3:0]         beat_vphase,
  output logic [GROUP_W-1:0] beat_group,
  output logic [3:0]         beat_offset,      // first pixel of the strip in the lower word
  output logic               beat_swap,        // lower word sits in bank 1
  output logic               beat_predict,     // window row 7 or later
  output logic               beat_sb_first,
  output logic               beat_sb_last,
  output logic               beat_pair_first,
  output logic               beat_pair_last
);

  localparam logic [GROUP_W-1:0] GROUP_LAST = GROUP_W'(GROUPS - 1);

  // BLOCK STATE
  logic       busy;                            // a block holds the issue
  logic       waiting;                         // slot 2 done, h* not yet known
  logic       h_known;
  logic [1:0] h_star;
  logic [2:0] strip_last;
  logic [6:0] row_last;                        // H + 6
  logic [1:0] ref_step;                        // wpr / 2
  logic [3:0] src_step;                        // W / 8

  // WALK COUNTERS
  logic [2:0] strip;
  logic [6:0] row;
  logic [2:0] word_k;
  logic       final_read;                      // last source read of slot 4

  // RELEASE PIPELINE
  logic       release_d1;
  logic       release_buf_d1;

  // NEXT BEAT
  logic               start;
  logic               blk;                     // block bit of the current or last block, also its buffer
  logic               blk_next;
  logic               hit;
  logic               pair_done;
  logic               pair_end;
  logic               hsel_hit;
  logic               h_ready;
  logic [1:0]         h_value;
  logic               new_pair;
  logic               advance;
  logic [2:0]         slot_next;
  logic               valid_next;
  logic [GROUP_W-1:0] group_next;
  logic [2:0]         strip_next;
  logic [6:0]         row_next;
  logic [2:0]         word_next;
  logic [3:0]         offset_next;
  logic [7:0]         addr0_next;
  logic [7:0]         addr1_next;
  logic [8:0]         src_addr_next;
  logic               block_end;
  logic               abort_release;

  // DECISIONS
  assign blk = beat_tag.blk;
  assign hit = abort_valid && beat_valid && (abort_tag == beat_tag);
  assign pair_done = beat_valid && (beat_group == GROUP_LAST) && (row == row_last) && (strip == strip_last);
  assign pair_end = pair_done || hit;
  assign hsel_hit = busy && hsel_valid && (hsel_blk == blk);
  assign h_ready = h_known || hsel_hit;
  assign h_value = h_known ? h_star : hsel_h;
  assign block_end = pair_end && (beat_tag.slot == 3'd4);

  // The next block may start in the cycle that ends this one, so slot 0 follows slot 4 at once.
  assign blk_next = !blk;
  assign start = (!busy || block_end) && desc_valid && buf_full[blk_next] && res_free;

  // A slot 4 abort before the last row releases the buffer itself, because the final read never comes.
  assign abort_release = hit && (beat_tag.slot == 3'd4) && !((strip == strip_last) && (row == row_last));

  always_comb begin
    new_pair = 1'b0;
    advance = 1'b0;
    slot_next = beat_tag.slot;
    if (start) begin
      new_pair = 1'b1;
      slot_next = 3'd0;
    end else if (waiting) begin
      new_pair = h_ready;
      slot_next = 3'd3;
    end else if (pair_end) begin
      new_pair = (beat_tag.slot != 3'd4) && ((beat_tag.slot != 3'd2) || h_ready);
      slot_next = beat_tag.slot + 3'd1;
    end else if (beat_valid) begin
      advance = 1'b1;
    end
  end

  assign valid_next = new_pair || advance;

  // Groups, then rows, then strips
  always_comb begin
    group_next = '0;
    strip_next = '0;
    row_next = '0;
    word_next = '0;
    offset_next = '0;
    addr0_next = '0;
    addr1_next = '0;
    src_addr_next = '0;
    if (!new_pair) begin
      group_next = beat_group;
      strip_next = strip;
      row_next = row;
      word_next = word_k;
      offset_next = beat_offset;
      addr0_next = ref_addr0;
      addr1_next = ref_addr1;
      src_addr_next = src_addr;
      if (beat_group != GROUP_LAST) begin
        group_next = beat_group + GROUP_W'(1);
      end else begin
        group_next = '0;
        if (row != row_last) begin
          row_next = row + 7'd1;
          addr0_next = ref_addr0 + {6'd0, ref_step};
          addr1_next = ref_addr1 + {6'd0, ref_step};
          if (row >= 7'd7) begin
            src_addr_next = src_addr + {5'd0, src_step};
          end
        end else begin
          row_next = '0;
          strip_next = strip + 3'd1;
          src_addr_next = {6'd0, strip + 3'd1};

          // offsets 0, 8, 4 within twelve-pixel words
          case (beat_offset)
            4'd0: begin
              offset_next = 4'd8;
              word_next = word_k;
            end
            4'd8: begin
              offset_next = 4'd4;
              word_next = word_k + 3'd1;
            end
            default: begin
              offset_next = 4'd0;
              word_next = word_k + 3'd1;
            end
          endcase
          addr0_next = {5'd0, (word_next + 3'd1) >> 1};
          addr1_next = {5'd0, word_next >> 1};
        end
      end
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      ref_rd <= 1'b0;
      src_rd <= 1'b0;
      beat_tag.blk <= 1'b1;                    // the first block takes buffer 0
      beat_tag.slot <= '0;
      final_read <= 1'b0;
    end else begin
      beat_valid <= valid_next;
      ref_rd <= valid_next && (group_next == '0);
      src_rd <= valid_next && (group_next == '0) && (row_next >= 7'd7);
      final_read <= (slot_next == 3'd4) && (strip_next == strip_last) && (row_next == row_last);
      if (new_pair) begin
        beat_tag.slot <= slot_next;
      end
      if (start) begin
        beat_tag.blk <= blk_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_next) begin
      beat_group <= group_next;
      strip <= strip_next;
      row <= row_next;
      word_k <= word_next;
      beat_offset <= offset_next;
      beat_swap <= word_next[0];
      ref_addr0 <= addr0_next;
      ref_addr1 <= addr1_next;
      src_addr <= src_addr_next;
      beat_predict <= row_next >= 7'd7;
      beat_sb_first <= (row_next[2:0] == 3'd7) && (group_next == '0);
      beat_sb_last <= (row_next[2:0] == 3'd6) && (row_next[6:3] != 4'd0) && (group_next == GROUP_LAST);
      beat_pair_first <= new_pair;
      beat_pair_last <= (strip_next == strip_last) && (row_next == row_last) && (group_next == GROUP_LAST);
    end
  end

  // PAIR FILTERS
  always_ff @(posedge clk) begin
    if (new_pair) begin
      case (slot_next)
        3'd0: beat_hfilter <= 2'd0;
        3'd1: beat_hfilter <= 2'd1;
        3'd2: beat_hfilter <= 2'd2;
        default: beat_hfilter <= h_value;
      endcase
      case (slot_next)
        3'd3: beat_vfilter <= 2'd1;
        3'd4: beat_vfilter <= 2'd2;
        default: beat_vfilter <= 2'd0;
      endcase
    end
  end

  // BLOCK START
  always_ff @(posedge clk) begin
    if (start) begin
      beat_hphase <= desc.hphase;
      beat_vphase <= desc.vphase;
      strip_last <= 3'((4'd1 << desc.wcode) - 4'd1);
      row_last <= 7'((8'd8 << desc.hcode) + 8'd6);
      src_step <= 4'd1 << desc.wcode;
      ref_step <= (desc.wcode == 2'd0) ? 2'd1 : desc.wcode;
      blk_param[blk_next].id <= desc.id;
      blk_param[blk_next].band <= desc.band;
      blk_param[blk_next].qlog <= desc.qlog;
      blk_param[blk_next].lambda <= desc.lambda;
      blk_param[blk_next].err <= buf_err[blk_next];
      blk_start_band <= desc.band;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_pop <= 1'b0;
      res_reserve <= 1'b0;
      blk_start <= 1'b0;
    end else begin
      desc_pop <= start;
      res_reserve <= start;
      blk_start <= start;
    end
  end

  // BLOCK STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      h_known <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (block_end) begin
        busy <= 1'b0;
      end

      waiting <= busy && !new_pair && (waiting || (pair_end && (beat_tag.slot == 3'd2)));

      if (start) begin
        h_known <= 1'b0;
      end else if (hsel_hit) begin
        h_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hsel_hit) begin
      h_star <= hsel_h;
    end
  end

  // BUFFER RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      release_d1 <= 1'b0;
      buf_release <= '0;
    end else begin
      release_d1 <= (src_rd && final_read) || abort_release;
      buf_release[0] <= release_d1 && !release_buf_d1;
      buf_release[1] <= release_d1 && release_buf_d1;
    end
  end

  always_ff @(posedge clk) begin
    release_buf_d1 <= blk;
  end

  assign ref_buf = blk;
  assign src_buf = blk;

endmodule
