// Bit alignment of one lane against the sync slots.
// The last three nibbles are searched at all four bit offsets for either 8-bit sync pattern, and
// the matches of the last two blocks are kept. In the sweep an offset is taken where a pattern
// matched one block earlier as well, and is found when it comes back one block later. The final
// search takes only the frame boundary, where the block-0 pattern and its complement meet, so a
// payload that repeats every block is never taken. A near search looks only within two bits of the
// last boundary found. While frozen the offset is held and misses are ignored.
module dbf_lane_align (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
  input  logic       frame_search,
  input  logic       near_search,
  input  logic       freeze,
  input  logic [3:0] nibble,
  output logic [3:0] aligned,
  output logic       found,
  output logic [1:0] offset,
  output logic       sync_pulse
);

  localparam logic [7:0] SYNC_OTHER  = 8'b1100_1010;
  localparam logic [7:0] SYNC_BLOCK0 = 8'b0011_0101;
  localparam int BLOCK_WORDS = 40;

  logic [3:0]  older;
  logic [3:0]  old;
  logic [11:0] window;
  logic [3:0]  other_now, block0_now;
  logic [3:0]  other, block0, match;
  logic [7:0]  history [BLOCK_WORDS];
  logic [3:0]  history_older [BLOCK_WORDS];
  logic [5:0]  position, ahead;
  logic [3:0]  other_earlier, block0_earlier, other_oldest;
  logic [3:0]  repeated;
  logic [3:0]  boundary;
  logic [3:0]  near;
  logic [3:0]  at_offset, at_partner;
  logic        at_anchor, at_neighbour;
  logic [3:0]  candidate, candidate_seen;
  logic [5:0]  position_seen;
  logic [5:0]  anchor, anchor_next, anchor_previous;
  logic [6:0]  countdown;
  logic        hunting;

  always_ff @(posedge clk) begin
    older <= old;
    old   <= nibble;
  end

  assign window = {older, old, nibble};

  // Patterns at each offset
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      other_now[o]  = window[11 - o -: 8] == SYNC_OTHER;
      block0_now[o] = window[11 - o -: 8] == SYNC_BLOCK0;
    end
  end

  // The matches are registered, so the sync pulse comes one cycle after the second sync nibble
  always_ff @(posedge clk) begin
    other  <= other_now;
    block0 <= block0_now;
  end

  assign match = other | block0;

  // Matches of the last two blocks, in distributed RAM. Each entry is read a cycle ahead into a
  // register, so the RAM is not in front of the candidate decision. The older block keeps the
  // other pattern only, which is all the frame boundary needs there.
  always_ff @(posedge clk) begin
    history[position]       <= {block0, other};
    history_older[position] <= other_earlier;
    {block0_earlier, other_earlier} <= history[ahead];
    other_oldest            <= history_older[ahead];
    if (rst) begin
      position <= '0;
      ahead    <= 6'd1;
    end else begin
      position <= ahead;
      ahead    <= (ahead == 6'(BLOCK_WORDS - 1)) ? '0 : ahead + 1'b1;
    end
  end

  // Candidates of the three searches. Blocks 6, 7, 0 and 7, 0, 1 of a frame show other, other,
  // block 0 and other, block 0, other at the boundary, which a payload that repeats every block
  // cannot.
  assign repeated = match & (other_earlier | block0_earlier);
  assign boundary = (block0 & other_earlier & other_oldest) | (other & block0_earlier & other_oldest);

  // Within two bits of the anchor only the boundary itself can show a sync pattern, because the
  // patterns do not match themselves or each other shifted by one to six bits. The window is
  // registered from the next position, which is safe because the anchor only moves when a
  // search ends.
  assign at_offset    = 4'b0001 << offset;
  assign at_partner   = 4'b0001 << (offset ^ 2'd2);
  assign at_anchor    = ahead == anchor;
  assign at_neighbour = offset[1] ? ahead == anchor_next : ahead == anchor_previous;

  always_ff @(posedge clk)
    near <= ({4{at_anchor}} & (at_offset | at_partner)) | ({4{at_neighbour}} & at_partner);

  assign candidate = frame_search ? boundary : near_search ? match & near : repeated;

  // The candidates are registered with their position before the decision, which therefore
  // comes a cycle after the words it looks at
  always_ff @(posedge clk) begin
    candidate_seen <= candidate;
    position_seen  <= position;
  end

  assign aligned = window[7 - offset -: 4];

  // Offset search and confirmation. After a restart the history is refilled for one block, or two
  // for the frame search, before it is read, because it holds words sampled at the old taps. The
  // near search reads no history. The countdown after a candidate is one short, so the next check
  // falls on the same word of the next block.
  always_ff @(posedge clk) begin
    if (rst) begin
      offset          <= '0;
      anchor          <= '0;
      anchor_next     <= 6'd1;
      anchor_previous <= 6'(BLOCK_WORDS - 1);
    end

    if (rst || restart) begin
      hunting   <= 1'b1;
      found     <= 1'b0;
      countdown <= frame_search ? 7'(2 * BLOCK_WORDS) : near_search ? '0 : 7'(BLOCK_WORDS);
    end else if (countdown != 0) begin
      countdown <= countdown - 1'b1;
    end else if (hunting) begin
      if (candidate_seen != 4'b0000) begin
        // The frame and near searches are final, and the deskew confirms them
        hunting         <= 1'b0;
        found           <= frame_search || near_search;
        countdown       <= 7'(BLOCK_WORDS - 2);
        offset          <= candidate_seen[0] ? 2'd0 : candidate_seen[1] ? 2'd1 : candidate_seen[2] ? 2'd2 : 2'd3;
        anchor          <= position_seen;
        anchor_next     <= (position_seen == 6'(BLOCK_WORDS - 1)) ? '0 : position_seen + 1'b1;
        anchor_previous <= (position_seen == '0) ? 6'(BLOCK_WORDS - 1) : position_seen - 1'b1;
      end
    end else begin
      countdown <= 7'(BLOCK_WORDS - 1);
      if (match[offset]) begin
        found <= 1'b1;
      end else if (!freeze) begin
        hunting <= 1'b1;
        found   <= 1'b0;
      end
    end
  end

  assign sync_pulse = found && !hunting && (countdown == 0) && match[offset];

endmodule
