// Four-entry descriptor queue shared by the loader and the sequencer.
module ifs_desc_queue
  import ifs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // PORT
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  // LOADER
  output logic        ld_valid,
  output desc_t       ld_desc,
  input  logic        ld_take,

  // SEQUENCER
  output logic        sq_valid,
  output desc_t       sq_desc,
  input  logic        sq_pop
);

  desc_t      entry [4];
  logic [2:0] write_ptr;                       // one wrap bit above the index
  logic [2:0] load_ptr;
  logic [2:0] seq_ptr;

  logic       push;
  logic [2:0] write_step;
  logic [2:0] load_next;
  logic [2:0] seq_next;
  logic [2:0] used_stay;
  logic [2:0] used_step;

  // POINTERS
  // desc_valid comes late in the cycle, so every next-state value is
  // worked out for both outcomes from registers and the push only selects.
  assign push = desc_valid & desc_ready;
  assign write_step = write_ptr + 3'd1;
  assign load_next = load_ptr + {2'b00, ld_take};
  assign seq_next = seq_ptr + {2'b00, sq_pop};
  assign used_stay = write_ptr - seq_next;
  assign used_step = write_step - seq_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      load_ptr <= '0;
      seq_ptr <= '0;
      desc_ready <= 1'b0;
      ld_valid <= 1'b0;
      sq_valid <= 1'b0;
    end else begin
      write_ptr <= push ? write_step : write_ptr;
      load_ptr <= load_next;
      seq_ptr <= seq_next;
      desc_ready <= push ? (used_step != 3'd4) : (used_stay != 3'd4);
      ld_valid <= push ? (load_next != write_step) : (load_next != write_ptr);
      sq_valid <= seq_next != load_next;
    end
  end

  // ENTRIES
  // The free entry at the write pointer takes the port's data in every
  // cycle with desc_ready high, and the push only moves the pointer past it.
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      entry[write_ptr[1:0]] <= desc_t'(desc_data);
    end
  end

  assign ld_desc = entry[load_ptr[1:0]];
  assign sq_desc = entry[seq_ptr[1:0]];

endmodule
