// Block and frame sync, checks and payload routing for the aligned link slots.
// The framer hunts for a sync pair where the lanes found theirs, so a payload that holds a whole
// sync pair is never taken, then flywheels on the 40-slot block and checks the sync
// kind, header block index, beam counts and CRC of every block. Payload and messages are
// written speculatively and committed or discarded in slot 1 of the next block, once the
// pipelined CRC has been compared. Lock needs nine good blocks in a row and is lost after two bad
// ones. Once payload may be taken, every bad block gives a one-cycle bad pulse when it is found.
module dbf_deframer
  import dbf_pkg::BLOCK_SLOTS, dbf_pkg::MSG_IDLE, dbf_pkg::MSG_COMMIT;
#(
  parameter int BEAMS          = 6,
  parameter int LOCK_BLOCKS    = 9,
  parameter int UNLOCK_BLOCKS  = 2,
  parameter int RETRAIN_BLOCKS = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic                  resume_early,
  input  logic [31:0]           link_word,
  input  logic                  sync_slot,

  output logic [BEAMS-1:0]      beam_write,
  output logic [35:0]           beam_data,
  output logic [BEAMS-1:0]      beam_commit,
  output logic [BEAMS-1:0]      beam_discard,
  input  logic [BEAMS-1:0]      beam_full,

  output logic                  msg_write,
  output logic [71:0]           msg_data,
  output logic                  msg_commit,
  output logic                  msg_discard,
  input  logic                  msg_full,

  output logic                  mark,
  output logic [2:0]            mark_index,
  output logic [4:0]            mark_frame_lsb,
  output logic                  bad,
  output logic                  locked,
  output logic                  retrain,
  output logic                  trial_failed,
  output logic [4:0]            events
);

  localparam logic [31:0] SYNC0_BLOCK0 = 32'h33333333;
  localparam logic [31:0] SYNC1_BLOCK0 = 32'h55555555;
  localparam logic [31:0] SYNC0_OTHER  = 32'hCCCCCCCC;
  localparam logic [31:0] SYNC1_OTHER  = 32'hAAAAAAAA;
  localparam int HEADER_SLOT   = 2;
  localparam int PAYLOAD_FIRST = 7;
  localparam int CRC_SLOT      = 39;
  localparam int MAX_COUNT     = 8;
  localparam int PAYLOAD_SLOTS = 32;
  localparam int IDLE_LIMIT    = RETRAIN_BLOCKS * BLOCK_SLOTS;

  // The checks are registered before they are used, so each one is acted on a fixed number
  // of slots after the slot it looks at.
  localparam logic [5:0] SYNC_VERDICT   = 6'd2;
  localparam logic [5:0] HEADER_VERDICT = 6'd6;

  localparam int EVENT_BAD_BLOCK = 0;
  localparam int EVENT_CRC       = 1;
  localparam int EVENT_LOCK_LOSS = 2;
  localparam int EVENT_UNKNOWN   = 3;
  localparam int EVENT_OVERFLOW  = 4;

  logic [31:0] word;
  logic        sync0_block0, sync0_other, sync1_block0, sync1_other;
  logic        previous_block0, previous_other;
  logic        slot_one;
  logic        pair_block0, pair_other;
  logic        pair_block0_seen, pair_other_seen;

  logic        in_sync;
  logic [5:0]  slot;
  logic        expect_valid;
  logic [2:0]  expect_index;
  logic [4:0]  expect_frame;
  logic [3:0]  good_run;
  logic [1:0]  bad_run;
  logic        block_bad;
  logic        sync_bad;
  logic        this_block0;
  logic        accepting;
  logic        was_locked;
  logic        taking;
  logic [2:0]  header_index;
  logic [4:0]  header_frame;
  logic [3:0]  header_count [BEAMS];
  logic        counts_ok;
  logic        index_ok;
  logic [31:0] message_high;
  logic        message_slot;
  logic        message_known;
  logic [1:0]  message_unknown;
  logic        unknown_pending;
  logic [BEAMS-1:0] overflowed;
  logic        msg_overflowed;
  logic        crc_match;
  logic [31:0] crc_data;
  logic        crc_enable_late;
  logic [$clog2(IDLE_LIMIT + 1)-1:0] idle_count;

  logic [5:0]  beam_end   [BEAMS];
  logic [5:0]  beam_begin [BEAMS];
  logic [BEAMS-1:0] beam_used;
  localparam int PAIRS = (BEAMS + 1) / 2;

  logic [5:0]  pair_sum    [PAIRS];
  logic [5:0]  pair_prefix [PAIRS + 1];
  logic [5:0]  end_next    [BEAMS];
  logic        counts_in_range;

  logic [5:0]  next_slot;
  logic        crc_load;
  logic        crc_enable;
  logic        crc_slot;
  logic        payload_gate;
  logic        verdict_slot;
  logic        sync_check;
  logic        header_check;
  logic [BEAMS-1:0] beam_hit;
  logic [31:0] crc_value;

  logic [5:0]  next_index;
  logic [BEAMS-1:0] payload_beam;
  logic        payload_first;

  logic        detect_bad;
  logic        verdict;
  logic        block_good;
  logic        trial;

  // Sync pairs
  // The slot is registered here with its sync compares, so the hunt sees one LUT of logic
  always_ff @(posedge clk) begin
    word             <= link_word;
    sync0_block0     <= link_word == SYNC0_BLOCK0;
    sync0_other      <= link_word == SYNC0_OTHER;
    sync1_block0     <= link_word == SYNC1_BLOCK0;
    sync1_other      <= link_word == SYNC1_OTHER;
    previous_block0  <= sync0_block0;
    previous_other   <= sync0_other;
    slot_one         <= sync_slot;
    pair_block0_seen <= pair_block0;
    pair_other_seen  <= pair_other;
  end

  assign pair_block0 = previous_block0 && sync1_block0 && slot_one;
  assign pair_other  = previous_other  && sync1_other  && slot_one;

  // Beam ranges from the registered header, summed in pairs first to keep the adders short
  always_comb begin
    pair_prefix[0] = '0;
    for (int k = 0; k < PAIRS; k++) pair_prefix[k+1] = pair_prefix[k] + pair_sum[k];
    for (int b = 0; b < BEAMS; b++)
      end_next[b] = pair_prefix[b / 2] + ((b % 2 == 1) ? pair_sum[b / 2] : 6'(header_count[b]));
  end

  // Slot decodes for the wide paths, registered one slot ahead. The hunt enters at the
  // header slot, so only the sync pair sits in front of the last mux.
  always_comb begin
    if (in_sync)                         next_slot = (slot == 6'(BLOCK_SLOTS - 1)) ? '0 : slot + 1'b1;
    else if (pair_block0 || pair_other)  next_slot = 6'(HEADER_SLOT);
    else                                 next_slot = slot;
  end

  always_ff @(posedge clk) begin
    if (in_sync) begin
      crc_load      <= slot == 6'(HEADER_SLOT - 2);
      crc_enable    <= slot >= 6'(HEADER_SLOT - 1) && slot < 6'(CRC_SLOT - 1);
      crc_slot      <= slot == 6'(CRC_SLOT);
      payload_gate  <= accepting && !block_bad && !detect_bad
                       && slot >= 6'(PAYLOAD_FIRST - 1) && slot < 6'(CRC_SLOT - 1);
      message_slot  <= slot == 6'd3 || slot == 6'd5;
      sync_check    <= slot == SYNC_VERDICT - 6'd1;
      header_check  <= slot == HEADER_VERDICT - 6'd1;
      verdict_slot  <= slot == 6'd0 && enable && !rst;
    end else begin
      crc_load      <= 1'b0;
      crc_enable    <= pair_block0 || pair_other;
      crc_slot      <= 1'b0;
      payload_gate  <= 1'b0;
      message_slot  <= 1'b0;
      sync_check    <= pair_block0 || pair_other;
      header_check  <= 1'b0;
      verdict_slot  <= 1'b0;
    end
    next_index    <= slot - 6'(PAYLOAD_FIRST - 2);

    // Beam of the next payload slot, and whether it starts that beam's run
    payload_first <= 1'b0;
    for (int b = 0; b < BEAMS; b++) begin
      beam_hit[b] <= next_index >= beam_begin[b] && next_index < beam_end[b];
      if (next_index == beam_begin[b] && beam_used[b]) payload_first <= 1'b1;
    end
  end

  // Block CRC over the header, messages and payload, one slot behind the word so that the
  // data term of the XOR tree is registered. The hunt enters at the header slot, so the load
  // is forced while hunting.
  always_ff @(posedge clk) begin
    crc_data        <= word;
    crc_enable_late <= crc_enable;
  end

  dbf_crc32 block_crc (
    .clk(clk), .load(!in_sync || crc_load), .enable(crc_enable_late), .data(word), .crc(crc_value)
  );

  // Bad sync or header found in the current block
  always_comb begin
    detect_bad = 1'b0;
    if (in_sync && !block_bad) begin
      if (sync_check)
        detect_bad = expect_valid ? ((expect_index == 3'd0) ? !pair_block0_seen : !pair_other_seen)
                                  : !(pair_block0_seen || pair_other_seen);
      else if (header_check)
        detect_bad = !counts_ok || !index_ok;
    end
  end

  // From the first block whose payload may be taken, every bad block must reach the core, which
  // then flushes what the FIFOs already hold
  assign taking = locked || was_locked || resume_early;

  // Verdict on the previous block in slot 1. in_sync falls only at a verdict or with the framing
  // reset, which also clears the registered slot flag, so the commit path does without it.
  assign verdict    = verdict_slot;
  assign block_good = verdict && !block_bad && crc_match;

  // First block after training. A bad one means the lanes took a place that only looks like the
  // frame boundary, and the trainer searches again without it.
  always_ff @(posedge clk) begin
    trial_failed <= 1'b0;
    if (rst || !enable) begin
      trial <= 1'b1;
    end else if (verdict) begin
      trial        <= 1'b0;
      trial_failed <= trial && !block_good;
    end
  end

  // Payload routing
  always_comb begin
    for (int b = 0; b < BEAMS; b++) payload_beam[b] = payload_gate && beam_hit[b];
  end

  assign beam_write = payload_beam;
  assign beam_data  = {payload_first, header_index, word};

  // Messages of known types, idle ones are dropped
  always_comb begin
    msg_write = 1'b0;
    if (in_sync && accepting && !block_bad && message_slot)
      msg_write = message_known;
  end

  assign msg_data = {message_high, word, header_index, header_frame};

  // FIFO commit or discard
  always_comb begin
    msg_commit  = block_good && !msg_overflowed;
    msg_discard = verdict && !msg_commit;
    for (int b = 0; b < BEAMS; b++) begin
      beam_commit[b]  = block_good && !overflowed[b];
      beam_discard[b] = verdict && !beam_commit[b];
    end
  end

  // Framing state
  always_ff @(posedge clk) begin
    mark    <= 1'b0;
    bad     <= 1'b0;
    retrain <= 1'b0;
    events  <= '0;

    if (rst || !enable) begin
      in_sync         <= 1'b0;
      slot            <= '0;
      expect_valid    <= 1'b0;
      expect_index    <= '0;
      expect_frame    <= '0;
      good_run        <= '0;
      bad_run         <= '0;
      block_bad       <= 1'b0;
      sync_bad        <= 1'b0;
      this_block0     <= 1'b0;
      accepting       <= 1'b0;
      was_locked      <= 1'b0;
      locked          <= 1'b0;
      header_index    <= '0;
      header_frame    <= '0;
      counts_ok       <= 1'b0;
      counts_in_range <= 1'b0;
      index_ok        <= 1'b0;
      crc_match       <= 1'b0;
      message_high    <= '0;
      message_known   <= 1'b0;
      message_unknown <= '0;
      unknown_pending <= 1'b0;
      overflowed      <= '0;
      msg_overflowed  <= 1'b0;
      idle_count      <= '0;
      mark_index      <= '0;
      mark_frame_lsb  <= '0;
      for (int b = 0; b < BEAMS; b++) begin
        header_count[b] <= '0;
        beam_begin[b]   <= '0;
        beam_end[b]     <= '0;
      end
      for (int k = 0; k < PAIRS; k++) pair_sum[k] <= '0;
      beam_used       <= '0;
    end else begin
      if (unknown_pending) events[EVENT_UNKNOWN] <= 1'b1;
      unknown_pending <= 1'b0;

      // Long stretches without a good block ask for new lane training
      if (block_good) begin
        idle_count <= '0;
      end else if (idle_count == $bits(idle_count)'(IDLE_LIMIT)) begin
        idle_count <= '0;
        retrain    <= 1'b1;
        was_locked <= 1'b0;
      end else begin
        idle_count <= idle_count + 1'b1;
      end

      if (!in_sync) begin
        // Hunt for a sync pair; the next slot is the header. The block flags were cleared by
        // the verdict that ended sync, or by the reset.
        if (pair_block0 || pair_other) begin
          in_sync     <= 1'b1;
          slot        <= 6'(HEADER_SLOT);
          this_block0 <= pair_block0;
        end
      end else begin
        slot <= next_slot;

        if (detect_bad) begin
          block_bad <= 1'b1;
          if (sync_check) sync_bad <= 1'b1;
          if (taking) bad <= 1'b1;
        end

        case (slot)
          6'd1: this_block0 <= pair_block0;

          6'(HEADER_SLOT): begin
            header_index <= word[31:29];
            header_frame <= word[28:24];
            for (int b = 0; b < BEAMS; b++) header_count[b] <= word[4*b +: 4];
            // After a lock loss, or a retrain while the core timer still runs, payload is taken
            // again from the first good block, so the filters refill while lock is declared
            // anew; at power-up we wait for lock
            accepting    <= taking || good_run == 4'(LOCK_BLOCKS - 1);
            if (!detect_bad && expect_valid) begin
              mark           <= 1'b1;
              mark_index     <= expect_index;
              mark_frame_lsb <= expect_frame;
            end
          end

          6'd3: begin
            // Beams with samples in this block, for the run starts from slot 6 on
            for (int b = 0; b < BEAMS; b++) beam_used[b] <= header_count[b] != 4'd0;
            message_high    <= word;
            message_known   <= word[31:28] != MSG_IDLE && word[31:28] <= MSG_COMMIT;
            index_ok        <= ((header_index == 3'd0) == this_block0)
                               && (!expect_valid || header_index == expect_index);
            counts_in_range <= 1'b1;
            for (int b = 0; b < BEAMS; b++)
              if (header_count[b] > 4'(MAX_COUNT)) counts_in_range <= 1'b0;
            for (int k = 0; k < PAIRS; k++)
              pair_sum[k] <= 6'(header_count[2*k]) + ((2*k + 1 < BEAMS) ? 6'(header_count[2*k+1]) : 6'd0);
          end

          6'd5: begin
            message_high  <= word;
            message_known <= word[31:28] != MSG_IDLE && word[31:28] <= MSG_COMMIT;
            counts_ok     <= counts_in_range && beam_end[BEAMS-1] <= 6'(PAYLOAD_SLOTS);
          end

          6'd4, 6'd6: begin
            if (message_high[31:28] > MSG_COMMIT) message_unknown[slot == 6'd6] <= 1'b1;
            if (msg_write && msg_full) msg_overflowed <= 1'b1;
            if (slot == 6'd4) begin
              beam_begin[0] <= '0;
              for (int b = 1; b < BEAMS; b++) beam_begin[b] <= end_next[b-1];
              for (int b = 0; b < BEAMS; b++) beam_end[b] <= end_next[b];
            end
          end

          default: ;
        endcase

        if (crc_slot) crc_match <= crc_value == crc_data;

        for (int b = 0; b < BEAMS; b++)
          if (beam_write[b] && beam_full[b]) overflowed[b] <= 1'b1;

        // Verdict on the block that has just ended; its flags are cleared for the next one
        if (verdict) begin
          block_bad       <= 1'b0;
          sync_bad        <= 1'b0;
          message_unknown <= '0;
          overflowed      <= '0;
          msg_overflowed  <= 1'b0;

          if (block_good) begin
            bad_run      <= '0;
            good_run     <= (good_run == 4'(LOCK_BLOCKS)) ? good_run : good_run + 1'b1;
            if (good_run >= 4'(LOCK_BLOCKS - 1)) begin
              locked     <= 1'b1;
              was_locked <= 1'b1;
            end
            expect_valid <= 1'b1;
            expect_index <= header_index + 1'b1;
            expect_frame <= header_frame + 5'(header_index == 3'd7);
            if (message_unknown[0]) events[EVENT_UNKNOWN] <= 1'b1;
            unknown_pending <= message_unknown[1];
            if (overflowed != '0 || msg_overflowed) events[EVENT_OVERFLOW] <= 1'b1;
          end else begin
            // A block that the sync or header check has marked bad counts its CRC error as well
            events[EVENT_BAD_BLOCK] <= 1'b1;
            if (!crc_match) events[EVENT_CRC] <= 1'b1;
            if (!block_bad && taking) bad <= 1'b1;
            good_run     <= '0;
            bad_run      <= (bad_run == 2'(UNLOCK_BLOCKS)) ? bad_run : bad_run + 1'b1;
            expect_index <= expect_index + 1'b1;
            expect_frame <= expect_frame + 5'(expect_index == 3'd7);
            // The verdict comes in slot 1, where the next block's sync pair can already be
            // seen, so the hunt is entered in the same cycle as it would be when hunting
            if (bad_run == 2'(UNLOCK_BLOCKS - 1) || (!locked && sync_bad)) begin
              in_sync      <= pair_block0 || pair_other;
              expect_valid <= 1'b0;
              if (locked) events[EVENT_LOCK_LOSS] <= 1'b1;
              locked       <= 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
