// Core frame timer: output sample slot within the link frame and frame number.
// Slot 0 of frame F is the sample period in which the boundary of F is
// registered. The timer aligns on the first block marker after lock, using the
// block index and frame LSBs, then runs freely and checks every marker against
// its own count, also while the link relocks. A marker that is off by more than
// one sample is counted and marks the timer stale, and the timer realigns on the
// next marker seen while the link is locked. realign is held from the stale
// marker, or from the aligning one, until a later block-0 marker, so no stream
// runs on a grid that the link does not confirm and the beam FIFOs are emptied
// of older frames before any stream restarts.
module dbf_frame_timer #(
  parameter int COPIES       = 1,
  parameter int AHEAD_COPIES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  sample_phase,

  input  logic        blk_mark,
  input  logic [2:0]  blk_index,
  input  logic [4:0]  blk_frame_lsb,
  input  logic        link_locked,

  input  logic        frame_message,
  input  logic [15:0] frame_message_number,

  output logic [6:0]  slot,
  output logic [15:0] frame,
  // Copies of slot and frame, one per beam controller, each its own register
  output logic [COPIES-1:0][6:0]  slot_copy,
  output logic [COPIES-1:0][15:0] frame_copy,
  // Slot and frame one sample on, one register per switch compare
  output logic [AHEAD_COPIES-1:0][6:0]  slot_ahead,
  output logic [AHEAD_COPIES-1:0][15:0] frame_ahead,
  output logic        aligned,
  output logic        numbered,
  output logic        realign,
  output logic        mismatch
);

  localparam int FRAME_SLOTS = 80;
  localparam int WINDOW      = 32 * FRAME_SLOTS;

  // Constant products as shifts and adds, to keep them out of the multipliers
  function automatic logic [11:0] times80(input logic [4:0] value);
    return (12'(value) << 6) + (12'(value) << 4);
  endfunction

  function automatic logic [6:0] times10(input logic [2:0] value);
    return (7'(value) << 3) + (7'(value) << 1);
  endfunction

  // Marker registered with its sample phase. A marker seen at phase 0 lands
  // in the current period when it is applied, one at phase 1 or 2 in the next.
  logic        mark, mark_late;
  logic [2:0]  mark_index;
  logic [4:0]  mark_lsb;
  logic [11:0] mark_base, mark_position, mark_expected;

  assign mark_base = times80(blk_frame_lsb) + 12'(times10(blk_index));

  always_ff @(posedge clk) begin
    if (rst) mark <= 1'b0;
    else     mark <= blk_mark;
    mark_index    <= blk_index;
    mark_lsb      <= blk_frame_lsb;
    mark_late     <= (sample_phase != 2'd0);
    mark_position <= mark_base + ((sample_phase != 2'd0) ? 12'd1 : 12'd0);
    mark_expected <= mark_base + ((sample_phase == 2'd2) ? 12'd1 : 12'd0);
  end

  // Position within a 32-frame window, kept next to slot and frame
  logic [11:0] position, difference;
  logic        agrees;

  // One sample either way, across the window wrap as well
  assign difference = position - mark_expected;
  assign agrees     = difference == 12'd0 || difference == 12'd1 || difference == 12'hfff
                      || difference == 12'(WINDOW - 1) || difference == 12'(1 - WINDOW);

  // Lock edge and stale flag
  logic locked_before, first_mark, stale, locked_on;

  assign aligned = locked_on && !stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_before <= 1'b0;
      first_mark    <= 1'b0;
    end else begin
      locked_before <= link_locked;
      if (link_locked && !locked_before) first_mark <= 1'b1;
      else if (mark && link_locked)      first_mark <= 1'b0;
      else if (!link_locked)             first_mark <= 1'b0;
    end
  end

  // Markers come only after a good block, so they are compared while the link relocks as well,
  // before its payload can leave on a stale grid
  logic take_mark, off_grid;
  assign off_grid  = mark && locked_on && !stale && !agrees;
  assign take_mark = mark && link_locked && (!locked_on || stale || (first_mark && !agrees));

  // Frame number correction from frame messages, applied in a sample phase
  // that does not advance the counter
  logic        fix_pending;
  logic [15:0] fix_number, fix_plus_one, fix_plus_two;
  logic [4:0]  lsb_gap;
  logic [15:0] frame_fixed, frame_fixed_ahead;

  // A fix applies only with a gap of 0 or 1, so its sums are registered with the number
  assign lsb_gap           = frame[4:0] - fix_number[4:0];
  assign frame_fixed       = lsb_gap[0] ? fix_plus_one : fix_number;
  assign frame_fixed_ahead = lsb_gap[0] ? fix_plus_two : fix_plus_one;

  // Counter. Slot and frame take their next value from one expression, which also loads their
  // copies, so every copy equals slot and frame in every cycle.
  logic [6:0]  slot_next;
  logic [15:0] frame_next;

  always_comb begin
    slot_next  = slot;
    frame_next = frame;
    if (take_mark) begin
      slot_next  = times10(mark_index) + (mark_late ? 7'd1 : 7'd0);
      frame_next = {frame[15:5], mark_lsb};
    end else if (sample_phase == 2'd2) begin
      if (slot == 7'(FRAME_SLOTS - 1)) begin
        slot_next  = '0;
        frame_next = frame + 16'd1;
      end else begin
        slot_next = slot + 7'd1;
      end
    end else if (fix_pending && !frame_message) begin
      if (locked_on && lsb_gap <= 5'd1) frame_next = frame_fixed;
    end
  end

  // The timer's own registers and the copies have the same input, so all of them carry keep
  // to stop synthesis from merging them. Merged, one copy became the timer's register, and the
  // frame compare of its beam shared the timer's adder across the die.
  (* keep *) always_ff @(posedge clk)
    if (rst) begin
      slot  <= '0;
      frame <= '0;
    end else begin
      slot  <= slot_next;
      frame <= frame_next;
    end

  (* keep *) always_ff @(posedge clk)
    for (int c = 0; c < COPIES; c++)
      if (rst) begin
        slot_copy[c]  <= '0;
        frame_copy[c] <= '0;
      end else begin
        slot_copy[c]  <= slot_next;
        frame_copy[c] <= frame_next;
      end

  // Look-ahead of the next value, formed in every branch of the choice above from registers
  // alone. Taken from slot_next and frame_next instead, the adder and the wrap compare would
  // sit behind the marker decision.
  logic [6:0]  slot_ahead_next;
  logic [15:0] frame_ahead_next;

  always_comb begin
    slot_ahead_next  = (slot == 7'(FRAME_SLOTS - 1)) ? 7'd0 : slot + 7'd1;
    frame_ahead_next = (slot == 7'(FRAME_SLOTS - 1)) ? frame + 16'd1 : frame;
    if (take_mark) begin
      // A marker never lands on the last slot, so there is no wrap here
      slot_ahead_next  = times10(mark_index) + (mark_late ? 7'd2 : 7'd1);
      frame_ahead_next = {frame[15:5], mark_lsb};
    end else if (sample_phase == 2'd2) begin
      if (slot == 7'(FRAME_SLOTS - 2))      slot_ahead_next = 7'd0;
      else if (slot == 7'(FRAME_SLOTS - 1)) slot_ahead_next = 7'd1;
      else                                  slot_ahead_next = slot + 7'd2;
      frame_ahead_next = (slot >= 7'(FRAME_SLOTS - 2)) ? frame + 16'd1 : frame;
    end else if (fix_pending && !frame_message) begin
      if (locked_on && lsb_gap <= 5'd1)
        frame_ahead_next = (slot == 7'(FRAME_SLOTS - 1)) ? frame_fixed_ahead : frame_fixed;
    end
  end

  (* keep *) always_ff @(posedge clk)
    for (int c = 0; c < AHEAD_COPIES; c++)
      if (rst) begin
        slot_ahead[c]  <= 7'd1;
        frame_ahead[c] <= '0;
      end else begin
        slot_ahead[c]  <= slot_ahead_next;
        frame_ahead[c] <= frame_ahead_next;
      end

  always_ff @(posedge clk) begin
    if (rst) begin
      position    <= '0;
      locked_on   <= 1'b0;
      numbered    <= 1'b0;
      stale       <= 1'b0;
      realign     <= 1'b0;
      mismatch    <= 1'b0;
      fix_pending  <= 1'b0;
      fix_number   <= '0;
      fix_plus_one <= 16'd1;
      fix_plus_two <= 16'd2;
    end else begin
      if (take_mark || off_grid)
        realign <= 1'b1;
      else if (mark && link_locked && !stale && mark_index == 3'd0)
        realign <= 1'b0;
      mismatch <= off_grid;

      if (frame_message) begin
        fix_pending  <= 1'b1;
        fix_number   <= frame_message_number;
        fix_plus_one <= frame_message_number + 16'd1;
        fix_plus_two <= frame_message_number + 16'd2;
      end

      if (take_mark) begin
        position    <= mark_position;
        locked_on   <= 1'b1;
        numbered    <= 1'b0;
        stale       <= 1'b0;
        fix_pending <= 1'b0;
      end else if (sample_phase == 2'd2) begin
        position <= (position == 12'(WINDOW - 1)) ? 12'd0 : position + 12'd1;
      end else if (fix_pending && !frame_message) begin
        fix_pending <= 1'b0;
        if (locked_on && lsb_gap <= 5'd1) numbered <= 1'b1;
      end

      if (off_grid && !take_mark) stale <= 1'b1;
    end
  end

endmodule
