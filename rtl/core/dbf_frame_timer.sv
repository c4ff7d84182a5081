// Core frame timer: output sample slot within the link frame and frame number.
// Slot 0 of frame F is the sample period in which the boundary of F is
// registered. The timer aligns on the first block marker after lock, using the
// block index and frame LSBs, then runs freely and checks every marker against
// its own count. A marker that is off by more than one sample while locked is
// counted, and the timer realigns on the first marker after the next lock.
module dbf_frame_timer (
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

  // Position of the marker and of the timer within a 32-frame window
  logic [11:0] mark_position, timer_position, difference;
  logic        agrees;

  assign mark_position  = times80(blk_frame_lsb) + 12'(times10(blk_index));
  assign timer_position = times80(frame[4:0]) + 12'(slot);
  assign difference     = (timer_position >= mark_position)
                          ? timer_position - mark_position
                          : timer_position + 12'(WINDOW) - mark_position;
  assign agrees         = (difference <= 12'd1) || (difference == 12'(WINDOW - 1));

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
      else if (blk_mark && link_locked)  first_mark <= 1'b0;
      else if (!link_locked)             first_mark <= 1'b0;
    end
  end

  logic take_mark;
  assign take_mark = blk_mark && link_locked && (first_mark || !locked_on)
                     && (!locked_on || stale || !agrees);

  // Counter and frame number
  logic [6:0]  slot_next;
  logic [15:0] frame_next;
  logic [4:0]  lsb_gap;

  always_comb begin
    slot_next  = slot;
    frame_next = frame;
    if (take_mark) begin
      slot_next  = times10(blk_index) + ((sample_phase == 2'd2) ? 7'd1 : 7'd0);
      frame_next = {frame[15:5], blk_frame_lsb};
    end else if (sample_phase == 2'd2) begin
      if (slot == 7'(FRAME_SLOTS - 1)) begin
        slot_next  = '0;
        frame_next = frame + 16'd1;
      end else begin
        slot_next = slot + 7'd1;
      end
    end
    lsb_gap = frame_next[4:0] - frame_message_number[4:0];
    if (frame_message && locked_on && lsb_gap <= 5'd1)
      frame_next = frame_message_number + 16'(lsb_gap);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot     <= '0;
      frame    <= '0;
      locked_on <= 1'b0;
      numbered  <= 1'b0;
      stale     <= 1'b0;
      realign  <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      slot     <= slot_next;
      frame    <= frame_next;
      realign  <= take_mark;
      mismatch <= blk_mark && link_locked && locked_on && !agrees;
      if (take_mark) begin
        locked_on <= 1'b1;
        numbered  <= 1'b0;
        stale     <= 1'b0;
      end else if (blk_mark && link_locked && locked_on && !agrees) begin
        stale <= 1'b1;
      end
      if (frame_message && locked_on && lsb_gap <= 5'd1) numbered <= 1'b1;
    end
  end

endmodule
