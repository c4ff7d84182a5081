// Settings and frame sequencer of one beam.
// A retune writes the shadow settings, and a short divider then finds the
// start phase phi0 and the filter delay D of the new ratio. The sequencer
// starts the interpolator frame F at START_BASE - D samples after slot 0 of F,
// so every ratio reaches the antennas with the same latency. An armed commit
// swaps the shadow settings in at the start of its frame, restarting the
// stream when the ratio or enable changes. While restart_request is held the
// beam stays silent, and it restarts afterwards from a frame message at the
// first frame registered after the request. A core reset keeps a pending
// switch until the bank controller finishes or drops it.
module dbf_beam_ctrl #(
  parameter int TAPS        = 18,
  parameter int START_BASE  = 114,
  parameter int DELAY_LIMIT = 102,
  parameter int NCO_OFFSET  = 119
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,
  input  logic [1:0]  sample_phase,
  input  logic [6:0]  slot,
  input  logic [15:0] frame,
  input  logic [6:0]  slot_ahead,
  input  logic [15:0] frame_ahead,

  input  logic        retune_write,
  input  logic        retune_enable,
  input  logic [6:0]  retune_l,
  input  logic [7:0]  retune_m,
  input  logic        retune_bank,
  input  logic [31:0] retune_freq,
  output logic        busy,

  input  logic        arm,
  input  logic [15:0] arm_frame,
  input  logic        nco_switch,
  input  logic        switch_finish,
  input  logic        switch_drop,
  output logic        pending,
  output logic        switched,

  input  logic        frame_message,
  input  logic [15:0] frame_message_number,
  input  logic [6:0]  frame_message_phase,
  input  logic        restart_request,
  input  logic        link_bad,
  input  logic        fifo_valid,
  output logic        resume_hold,
  output logic        restart_flush,

  output logic        shadow_enable,
  output logic        shadow_bank,
  output logic        shadow_valid,
  output logic [7:0]  earliest_offset,

  output logic        active_enable,
  output logic [6:0]  active_l,
  output logic [7:0]  active_m,
  output logic        active_bank,
  output logic [31:0] active_freq,
  output logic        nco_hold,
  output logic        waiting,

  output logic        frame_start,
  output logic        start,
  output logic [6:0]  start_phase,
  output logic        interp_enable,
  output logic [6:0]  interp_l,
  output logic [7:0]  interp_m,
  output logic [6:0]  interp_phi0,
  output logic        interp_bank
);

  localparam int FRAME_SLOTS  = 80;
  localparam int RESET_M      = 4;
  localparam int RESET_DELAY  = (TAPS * RESET_M - 1) / 2;

  function automatic logic [7:0] offset_of(input logic [10:0] delay);
    if (int'(delay) >= START_BASE) return 8'd1;
    return 8'(START_BASE - int'(delay));
  endfunction

  localparam logic [7:0] RESET_OFFSET = offset_of(11'(RESET_DELAY));

  // Shadow settings
  logic [6:0]  shadow_l;
  logic [7:0]  shadow_m;
  logic [31:0] shadow_freq;
  logic [6:0]  shadow_phi0;
  logic [7:0]  shadow_offset;

  // Active settings
  logic [6:0]  active_phi0;
  logic [7:0]  active_offset;

  // Divider for phi0 and D, two quotient bits a cycle. Each step compares the
  // remainder with one, two and three times the divisor at once, which gives
  // the same quotient and remainder as two restoring steps. The first step
  // takes bit 10 alone, with the double and triple set out of reach.
  logic [11:0] dividend;
  logic [10:0] quotient;
  logic [2:0]  count;
  logic [18:0] divisor, divisor_double;
  logic [19:0] divisor_triple;
  logic        fits_single, fits_double, fits_triple;
  logic [7:0]  m_value;
  logic [11:0] taps_times_m;

  assign m_value      = (retune_m == 8'd0) ? 8'd128 : retune_m;
  // TAPS * M as shifts and adds, so no multiplier is spent on it
  always_comb begin
    taps_times_m = '0;
    for (int k = 0; k < 5; k++)
      if (TAPS[k]) taps_times_m = taps_times_m + (12'(m_value) << k);
  end
  assign fits_single = {7'd0, dividend} >= divisor;
  assign fits_double = {7'd0, dividend} >= divisor_double;
  assign fits_triple = {8'd0, dividend} >= divisor_triple;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      shadow_enable <= 1'b0;
      shadow_l      <= 7'd1;
      shadow_m      <= 8'(RESET_M);
      shadow_bank   <= 1'b0;
      shadow_freq   <= '0;
      shadow_phi0   <= '0;
      shadow_offset <= RESET_OFFSET;
      shadow_valid  <= 1'b1;
      busy          <= 1'b0;
      count         <= '0;
      divisor       <= '0;
      divisor_double <= '0;
      divisor_triple <= '0;
      dividend      <= '0;
      quotient      <= 11'(RESET_DELAY);
    end else if (retune_write) begin
      shadow_enable <= retune_enable;
      shadow_l      <= retune_l;
      shadow_m      <= m_value;
      shadow_bank   <= retune_bank;
      shadow_freq   <= retune_freq;
      dividend      <= (taps_times_m - 12'd1) >> 1;
      quotient      <= '0;
      count         <= 3'd5;
      divisor       <= {2'b00, retune_l, 10'd0};
      divisor_double <= 19'h40000;
      divisor_triple <= 20'h80000;
      busy          <= 1'b1;
    end else if (busy) begin
      if (fits_triple)      dividend <= dividend - divisor_triple[11:0];
      else if (fits_double) dividend <= dividend - divisor_double[11:0];
      else if (fits_single) dividend <= dividend - divisor[11:0];
      quotient <= {quotient[8:0], fits_double, fits_single && (fits_triple || !fits_double)};
      divisor        <= divisor >> 2;
      divisor_double <= divisor >> 1;
      divisor_triple <= 20'(divisor >> 1) + 20'(divisor >> 2);
      if (count == 3'd0) begin
        busy <= 1'b0;
      end else begin
        count <= count - 3'd1;
      end
    end else begin
      shadow_phi0   <= dividend[6:0];
      shadow_offset <= offset_of(quotient);
      shadow_valid  <= !shadow_enable
                       || (shadow_l != 7'd0 && {1'b0, shadow_l} < shadow_m
                           && int'(quotient) <= DELAY_LIMIT);
    end
  end

  // Look one sample ahead, so that frame_start lands on sample phase 0. The timer gives slot and
  // frame of the next sample from registers of their own.
  logic [15:0] switch_frame;
  logic        freq_pending;
  logic        restart_pending;
  logic [15:0] message_frame, previous_frame;
  logic [6:0]  message_phase, previous_phase;
  logic        message_seen, previous_seen;
  logic [4:0]  restart_lsb;

  logic [6:0]  next_slot;
  logic [15:0] active_ahead;
  logic [15:0] frame_gap;
  logic [7:0]  relative;
  logic [15:0] active_frame_number;
  logic        offset_wraps;
  logic        switch_match;

  assign frame_gap    = frame_ahead - switch_frame;

  // Only the restart reads the frame copy, and only its low bits
  logic unused_frame;
  assign unused_frame = ^frame[15:5];
  assign active_ahead = frame_ahead - (offset_wraps ? 16'd1 : 16'd0);

  // Frame a later than frame b, by their low five bits
  function automatic logic after(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] gap;
    gap = a - b;
    return gap != 5'd0 && !gap[4];
  endfunction

  logic active_fresh, switch_previous, switch_fresh;

  // Registered every cycle and read at phase 2, when they hold the current sample
  always_ff @(posedge clk) begin
    case (frame_gap)
      16'd0:   relative <= {1'b0, slot_ahead};
      16'd1:   relative <= 8'(slot_ahead) + 8'd80;
      16'd2:   relative <= 8'(slot_ahead) + 8'd160;
      default: relative <= 8'hff;
    endcase
    next_slot           <= slot_ahead;
    active_frame_number <= active_ahead;
    active_fresh        <= !after(restart_lsb, active_ahead[4:0]);
    switch_match        <= (message_seen && message_frame == switch_frame)
                           || (previous_seen && previous_frame == switch_frame);
    switch_previous     <= previous_seen && previous_frame == switch_frame;
    switch_fresh        <= !after(restart_lsb, switch_frame[4:0]);
  end

  logic        active_hit, switch_hit, held_back;
  logic [6:0]  active_slot;

  // Frame start slot of the active offset. The offset changes at a frame
  // switch or in a reset, at least three cycles before the next read at
  // phase 2, so a register of it is never late.
  always_ff @(posedge clk) begin
    offset_wraps <= active_offset >= 8'(FRAME_SLOTS);
    active_slot  <= (active_offset >= 8'(FRAME_SLOTS)) ? 7'(active_offset - 8'(FRAME_SLOTS))
                                                       : active_offset[6:0];
  end
  logic        changes_stream;

  assign switch_hit     = pending && relative == shadow_offset;
  assign active_hit     = next_slot == active_slot;
  assign held_back      = pending && active_frame_number == switch_frame;
  assign changes_stream = shadow_enable != active_enable || shadow_l != active_l
                          || shadow_m != active_m;

  assign waiting         = restart_pending;

  always_ff @(posedge clk)
    earliest_offset <= (active_offset < shadow_offset) ? active_offset : shadow_offset;

  // Frame message phases of the last two frames, kept for restarts. A beam
  // with an offset of 80 or more can start frame F after the message of F + 1
  // has arrived. Messages from before a restart request are forgotten, so a
  // restart never matches a stale one by its low frame bits.
  always_ff @(posedge clk) begin
    if (rst || restart_request) begin
      message_seen  <= 1'b0;
      previous_seen <= 1'b0;
    end else if (frame_message) begin
      message_seen   <= 1'b1;
      message_frame  <= frame_message_number;
      message_phase  <= frame_message_phase;
      previous_seen  <= message_seen;
      previous_frame <= message_frame;
      previous_phase <= message_phase;
    end
  end

  // First frame whose payload survives a restart request. The request ends
  // on a block-0 marker, so the frame boundary nearest the timer is the first
  // one registered after it. Only the low five bits are kept because the
  // upper bits of the timer can still be corrected by a frame message.
  always_ff @(posedge clk) begin
    if (rst)
      restart_lsb <= '0;
    else if (restart_request)
      restart_lsb <= 5'(frame) + ((slot >= 7'(FRAME_SLOTS / 2)) ? 5'd1 : 5'd0);
  end

  // NCO start. The accumulator holds 0 until the sample with signal time 0 of
  // the restart frame R enters the mixer, at slot NCO_OFFSET of R. The realign
  // hold ends on the block-0 marker of R, within a sample of slot 0, so the
  // second pass through the slot before, counted from then, is in R + 1.
  localparam logic [6:0] NCO_SLOT = 7'(NCO_OFFSET - FRAME_SLOTS - 1);

  typedef enum logic [1:0] {NCO_RESET, NCO_ALIGNING, NCO_COUNTING, NCO_RUNNING} nco_t;
  nco_t nco_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      nco_state <= NCO_RESET;
      nco_hold  <= 1'b1;
    end else if (restart_request) begin
      nco_state <= NCO_ALIGNING;
      nco_hold  <= 1'b1;
    end else if (sample_phase == 2'd2 && slot == NCO_SLOT) begin
      case (nco_state)
        NCO_ALIGNING: nco_state <= NCO_COUNTING;
        NCO_COUNTING: begin
          nco_state <= NCO_RUNNING;
          nco_hold  <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // Resume after a bad block. The first word that reaches the emptied FIFO
  // can be up to nine blocks ahead of the grid of a beam with a short filter
  // delay, and the three-bit block tag then reads it as stale or as a block
  // of the frame before. We hold the interpolator's search until the grid is
  // about 2.5 blocks short of that word, which arrives about 12 samples after
  // its block starts. A restart keeps the hold, because it starts on the same
  // grid. Only a commit that starts a new stream ends it, since that stream
  // searches for block 0 of its own first frame.
  localparam int RESUME_LEAD = 37;

  typedef enum logic [1:0] {RUNNING, EMPTYING, ARRIVING, HOLDING} resume_t;
  resume_t    resume_state;
  logic [7:0] resume_count;
  logic       stream_start;

  assign resume_hold = resume_state != RUNNING;

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_state <= RUNNING;
      resume_count <= '0;
    end else if (link_bad) begin
      resume_state <= EMPTYING;
    end else if (stream_start) begin
      resume_state <= RUNNING;
    end else begin
      case (resume_state)
        EMPTYING: if (!fifo_valid) resume_state <= ARRIVING;
        ARRIVING: begin
          if (fifo_valid) begin
            resume_state <= HOLDING;
            resume_count <= (active_offset > 8'(RESUME_LEAD)) ? active_offset - 8'(RESUME_LEAD) : 8'd0;
          end
        end
        HOLDING: begin
          if (resume_count == 8'd0)     resume_state <= RUNNING;
          else if (sample_phase == 2'd2) resume_count <= resume_count - 8'd1;
        end
        default: ;
      endcase
    end
  end

  // Active settings are kept through a core reset. A switch that the reset
  // finishes takes the shadow settings as its frame start would have. A beam
  // that is off in both sets switches with the NCO words instead of at its
  // frame start, so that it never counts as the first stage of a switch.
  logic quiet, frame_switch, quiet_switch, take_shadow;

  assign quiet        = !active_enable && !shadow_enable;
  assign frame_switch = sample_phase == 2'd2 && switch_hit && !quiet && !rst;
  assign quiet_switch = nco_switch && pending && quiet && !rst;
  assign take_shadow  = switch_finish ? pending : (frame_switch || quiet_switch);

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      active_enable <= 1'b0;
      active_l      <= 7'd1;
      active_m      <= 8'(RESET_M);
      active_bank   <= 1'b0;
      active_freq   <= '0;
      active_phi0   <= '0;
      active_offset <= RESET_OFFSET;
    end else begin
      if (take_shadow) begin
        active_enable <= shadow_enable;
        active_l      <= shadow_l;
        active_m      <= shadow_m;
        active_bank   <= shadow_bank;
        active_phi0   <= shadow_phi0;
        active_offset <= shadow_offset;
      end
      if ((nco_switch || switch_finish) && freq_pending) active_freq <= shadow_freq;
    end
  end

  // Pending switch. It outlives a core reset until the bank controller has
  // finished or dropped it, one cycle into the reset.
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      pending      <= 1'b0;
      freq_pending <= 1'b0;
      switch_frame <= '0;
    end else if (switch_finish || switch_drop) begin
      pending      <= 1'b0;
      freq_pending <= 1'b0;
    end else if (!rst) begin
      if (arm) begin
        pending      <= 1'b1;
        freq_pending <= 1'b1;
        switch_frame <= arm_frame;
      end
      if (nco_switch) freq_pending <= 1'b0;
      if (frame_switch || quiet_switch) pending <= 1'b0;
    end
  end

  // Restart from a frame message. The decision at the frame start is only
  // prepared one sample ahead and completed in the frame start cycle itself,
  // because the message of a beam with D of 101 or 102 reaches us just before
  // its frame start. It reads the kept messages only, so a message must be in
  // them by the cycle before the frame start. Taking one from the bank
  // controller in that cycle as well would gain a cycle but put a compare
  // across the core in front of the interpolator's start.
  logic       restart_try, try_enable, try_fresh;
  logic [4:0] try_frame;
  logic       hit_message, hit_previous, try_hit;
  logic [6:0] try_phase;
  logic       enable_held;
  logic [6:0] phase_held;

  assign hit_message  = message_seen && message_frame[4:0] == try_frame;
  assign hit_previous = previous_seen && previous_frame[4:0] == try_frame;
  assign try_hit      = try_fresh && (hit_message || hit_previous);
  assign try_phase    = hit_message ? message_phase : previous_phase;

  assign interp_enable = restart_try ? try_enable && try_hit : enable_held;
  assign start_phase   = restart_try ? try_phase : phase_held;

  // Keep the FIFO emptied from the restart request up to slot 8 of R. Block 7
  // of R - 1 comes in a sample or two after the block-0 marker that ends the
  // request, and block 0 of R arrives from slot 10 on.
  //
  // A waiting beam that has no message for frame F by slot 13 of F can never
  // start F, so it empties its FIFO the same way from there up to slot 8 of
  // F + 1, while the words of F arrive and before those of F + 1 do. It does so
  // at slot 13 even if its own frame start comes later, because a beam with an
  // offset of 80 or more starts F after block 0 of F + 1 has arrived. Such a
  // beam still keeps its FIFO at slot 13 of F when it starts F - 1 later on.
  localparam logic [6:0] FLUSH_END_SLOT = 7'd9;
  localparam logic [6:0] MESSAGE_SLOT   = 7'd13;

  logic message_now, message_before, fresh_now, fresh_before;
  logic starts_before, frame_lost;

  always_ff @(posedge clk) begin
    message_now    <= (message_seen && message_frame[4:0] == frame_ahead[4:0])
                      || (previous_seen && previous_frame[4:0] == frame_ahead[4:0]);
    message_before <= (message_seen && message_frame[4:0] == frame_ahead[4:0] - 5'd1)
                      || (previous_seen && previous_frame[4:0] == frame_ahead[4:0] - 5'd1);
    fresh_now      <= !after(restart_lsb, frame_ahead[4:0]);
    fresh_before   <= !after(restart_lsb, frame_ahead[4:0] - 5'd1);
  end

  assign starts_before = offset_wraps && active_slot > MESSAGE_SLOT && fresh_before && message_before;
  assign frame_lost    = restart_pending && sample_phase == 2'd2 && next_slot == MESSAGE_SLOT
                         && !starts_before && !(fresh_now && message_now);

  always_ff @(posedge clk) begin
    if (rst)
      restart_flush <= 1'b0;
    else if (restart_request || frame_lost)
      restart_flush <= 1'b1;
    else if (next_slot == FLUSH_END_SLOT)
      restart_flush <= 1'b0;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_try     <= 1'b0;
      try_enable      <= 1'b0;
      try_fresh       <= 1'b0;
      try_frame       <= '0;
      restart_pending <= 1'b1;
      switched        <= 1'b0;
      frame_start     <= 1'b0;
      start           <= 1'b0;
      stream_start    <= 1'b0;
      phase_held      <= '0;
      enable_held     <= 1'b0;
      interp_l        <= 7'd1;
      interp_m        <= 8'(RESET_M);
      interp_phi0     <= '0;
      interp_bank     <= 1'b0;
    end else begin
      switched     <= 1'b0;
      frame_start  <= 1'b0;
      start        <= 1'b0;
      stream_start <= 1'b0;
      restart_try  <= 1'b0;

      if (restart_try) begin
        enable_held     <= try_enable && try_hit;
        phase_held      <= try_phase;
        restart_pending <= try_enable && !try_hit;
      end
      if (restart_request) restart_pending <= 1'b1;

      if (sample_phase == 2'd2) begin
        if (switch_hit && !quiet) begin
          frame_start   <= 1'b1;
          switched      <= 1'b1;
          interp_l      <= shadow_l;
          interp_m      <= shadow_m;
          interp_phi0   <= shadow_phi0;
          interp_bank   <= shadow_bank;
          if (restart_request) begin
            enable_held <= 1'b0;
          end else if (changes_stream) begin
            enable_held     <= shadow_enable;
            start           <= 1'b1;
            stream_start    <= 1'b1;
            phase_held      <= '0;
            restart_pending <= 1'b0;
          end else if (restart_pending) begin
            enable_held     <= shadow_enable && switch_match && switch_fresh;
            start           <= 1'b1;
            phase_held      <= switch_previous ? previous_phase : message_phase;
            restart_pending <= shadow_enable && !(switch_match && switch_fresh);
          end else begin
            enable_held <= shadow_enable;
          end
        end else if (active_hit) begin
          frame_start <= 1'b1;
          interp_l    <= active_l;
          interp_m    <= active_m;
          interp_phi0 <= active_phi0;
          interp_bank <= active_bank;
          if (held_back || restart_request) begin
            enable_held <= 1'b0;
          end else if (restart_pending) begin
            start       <= 1'b1;
            restart_try <= 1'b1;
            try_enable  <= active_enable;
            try_fresh   <= active_fresh;
            try_frame   <= active_frame_number[4:0];
          end else begin
            enable_held <= active_enable;
          end
        end
      end
    end
  end

endmodule
