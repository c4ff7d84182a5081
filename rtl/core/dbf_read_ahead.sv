// Read-ahead buffer between a beam FIFO and its interpolator
//
// Every word is taken out of the beam FIFO in the cycle in which it becomes the FIFO head, so the
// buffer runs up to 64 words ahead of the interpolator and its head is the FIFO head that the
// interpolator saw before. Each word is marked when it opens a frame. A skip drops every word
// ahead of the first marked one in one cycle, or, when none is here yet, every word up to the
// next marked one to arrive. A new stream uses it to leave the old stream's unused words behind.
module dbf_read_ahead #(
  parameter int ADDR_BITS = 6
) (
  input  logic        clk,
  input  logic        clear,

  // beam FIFO, next head
  input  logic        fifo_next_valid,
  input  logic [35:0] fifo_next_data,
  output logic        fifo_pop,

  // interpolator, first-word fall-through
  output logic        head_valid,
  output logic [35:0] head_data,
  input  logic        head_pop,
  input  logic        head_skip
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int MARKS = 4;

  // FIFO head. A word is captured as it advances into the FIFO head, so the FIFO head only
  // holds a copy of the newest word here, and we pop it whenever two more words fit.
  logic fifo_head_valid, capture;

  assign capture = fifo_next_valid && (!fifo_head_valid || fifo_pop);

  always_ff @(posedge clk) begin
    if (clear)         fifo_head_valid <= 1'b0;
    else if (capture)  fifo_head_valid <= 1'b1;
    else if (fifo_pop) fifo_head_valid <= 1'b0;
  end

  // Frame marks. The first word of a frame is the one word that opens a block with a lower
  // index than the word before it. After a clear any start word below block 7 counts, which
  // keeps the first word of a restart frame found by the flush and purge.
  logic [2:0] previous_block;
  logic       opens;

  assign opens = fifo_next_data[35] && fifo_next_data[34:32] < previous_block;

  always_ff @(posedge clk) begin
    if (clear)        previous_block <= 3'd7;
    else if (capture) previous_block <= fifo_next_data[34:32];
  end

  // Storage behind the head register, with a mark bit above each word
  logic [36:0]          memory [DEPTH];
  logic [ADDR_BITS:0]   write_pointer, read_pointer, load_pointer;
  logic [36:0]          load_word;
  logic                 head_mark, stored_empty;

  assign stored_empty = write_pointer == read_pointer;

  // Addresses of the marked words in storage, oldest first in entry 0, so that a skip reads no
  // multiplexer. The words in the buffer never open more than three frames, so four entries
  // never run full, and a word that finds them full is only left out of a later skip.
  logic [ADDR_BITS:0] marked [MARKS];
  logic [MARKS-1:0]   marked_valid;
  logic               marked_empty;

  assign marked_empty = !marked_valid[0];

  // Head update
  logic skip, jump, drop_all, skipping, accept, free;
  logic take_stored, take_incoming, store_incoming, taken_mark;

  assign skip     = head_skip && !(head_valid && head_mark);
  assign jump     = skip && !marked_empty;
  assign drop_all = skip && marked_empty;
  assign accept   = opens || !(skipping || drop_all);
  assign free     = !head_valid || head_pop || skip;

  assign take_stored    = free && (jump || (!drop_all && !stored_empty));
  assign take_incoming  = free && !take_stored && capture && accept && (stored_empty || drop_all);
  assign store_incoming = capture && accept && !take_incoming;

  logic [MARKS-1:0] kept_valid, push_at;

  assign kept_valid = taken_mark ? {1'b0, marked_valid[MARKS-1:1]} : marked_valid;
  assign push_at    = (store_incoming && opens) ? ~kept_valid & {kept_valid[MARKS-2:0], 1'b1} : '0;

  assign load_pointer = jump ? marked[0] : read_pointer;
  assign load_word    = memory[load_pointer[ADDR_BITS-1:0]];
  assign taken_mark   = take_stored && !marked_empty && load_pointer == marked[0];

  always_ff @(posedge clk)
    if (store_incoming) memory[write_pointer[ADDR_BITS-1:0]] <= {opens, fifo_next_data};

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid    <= 1'b0;
      head_mark     <= 1'b0;
      skipping      <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      marked_valid  <= '0;
      fifo_pop      <= 1'b0;
    end else begin
      if (take_stored)
        {head_mark, head_data} <= load_word;
      else if (take_incoming)
        {head_mark, head_data} <= {opens, fifo_next_data};
      if (take_stored || take_incoming)
        head_valid <= 1'b1;
      else if (free)
        head_valid <= 1'b0;

      if (drop_all)
        skipping <= !(capture && opens);
      else if (capture && opens)
        skipping <= 1'b0;

      if (store_incoming)
        write_pointer <= write_pointer + 1'b1;
      if (drop_all)
        read_pointer <= write_pointer;
      else if (take_stored)
        read_pointer <= load_pointer + 1'b1;

      for (int k = 0; k < MARKS - 1; k++)
        if (taken_mark) marked[k] <= marked[k + 1];
      for (int k = 0; k < MARKS; k++)
        if (push_at[k]) marked[k] <= write_pointer;
      marked_valid <= kept_valid | push_at;

      fifo_pop <= (write_pointer - read_pointer) < (ADDR_BITS + 1)'(DEPTH - 1);
    end
  end

endmodule
