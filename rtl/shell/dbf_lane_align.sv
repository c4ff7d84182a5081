// Bit alignment of one lane against the sync slots.
// The last three nibbles are searched at all four bit offsets for either 8-bit sync pattern, and
// the matches of the last two blocks are kept. In the sweep an offset is taken where a pattern
// matched one block earlier as well, and is found when it comes back one block later. The final
// search reports every place where the block-0 pattern and its complement meet as a frame boundary
// does, with the nibble that follows it, and the lane takes the one that the deskew picks across
// all lanes. The place taken last is marked, so that a set of places that gave no good block is
// not taken again. A near search looks only within two bits of the place taken. While frozen the
// offset is held and misses are ignored.
module dbf_lane_align (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
  input  logic       exclude,
  input  logic       frame_search,
  input  logic       near_search,
  input  logic       freeze,
  input  logic [3:0] nibble,
  input  logic       take,
  input  logic [3:0] take_age,
  output logic       boundary_seen,
  output logic       boundary_block0,
  output logic [3:0] boundary_header,
  output logic       boundary_excluded,
  output logic [3:0] aligned,
  output logic       found,
  output logic [1:0] offset,
  output logic       sync_pulse
);

  localparam logic [7:0] SYNC_OTHER  = 8'b1100_1010;
  localparam logic [7:0] SYNC_BLOCK0 = 8'b0011_0101;
  localparam int BLOCK_WORDS = 40;
  localparam int RECENT      = 12;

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
  logic [3:0]  block0_boundary, block0_seen;
  logic [3:0]  header_now [4];
  logic [1:0]  seen_offset;
  logic [1:0]  recent_offset [RECENT];
  logic [5:0]  take_position;
  logic        take_now;
  logic [3:0]  take_now_age;
  logic        excluded_valid;
  logic [5:0]  excluded_position;
  logic [1:0]  excluded_offset;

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
  assign block0_boundary = block0 & other_earlier & other_oldest;
  assign boundary        = block0_boundary | (other & block0_earlier & other_oldest);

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
    block0_seen    <= block0_boundary;
    for (int o = 0; o < 4; o++) header_now[o] <= window[7 - o -: 4];
  end

  // Boundaries of the frame search, with the nibble after the pattern, which is the lane's part of
  // the header when the place is the real boundary
  assign seen_offset = candidate_seen[0] ? 2'd0 : candidate_seen[1] ? 2'd1 : candidate_seen[2] ? 2'd2 : 2'd3;

  assign boundary_seen   = frame_search && hunting && countdown == 0 && candidate_seen != 4'b0000;
  assign boundary_block0 = block0_seen[seen_offset];
  assign boundary_header = header_now[seen_offset];

  assign boundary_excluded = excluded_valid && position_seen == excluded_position
                             && seen_offset == excluded_offset;

  // Offsets of the last boundaries, for the one the deskew takes a few cycles later
  always_ff @(posedge clk) begin
    recent_offset[0] <= seen_offset;
    for (int k = 1; k < RECENT; k++) recent_offset[k] <= recent_offset[k-1];
  end

  // The take is registered first, because the deskew that sends it sits across the lanes
  always_ff @(posedge clk) begin
    take_now     <= take;
    take_now_age <= take_age + 4'd1;
  end

  assign take_position = (position_seen >= 6'(take_now_age)) ? position_seen - 6'(take_now_age)
                                                             : position_seen + 6'(BLOCK_WORDS) - 6'(take_now_age);

  always_ff @(posedge clk) begin
    anchor_next     <= (anchor == 6'(BLOCK_WORDS - 1)) ? '0 : anchor + 1'b1;
    anchor_previous <= (anchor == '0) ? 6'(BLOCK_WORDS - 1) : anchor - 1'b1;
  end

  assign aligned = window[7 - offset -: 4];

  // Offset search and confirmation. After a restart the history is refilled for one block, or two
  // for the frame search, before it is read, because it holds words sampled at the old taps. The
  // near search reads no history. The countdown after a candidate is one short, so the next check
  // falls on the same word of the next block.
  // The place is kept apart from the search state, so the restart does not sit in front of it
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      anchor <= '0;
    end else if (frame_search && hunting && take_now) begin
      offset <= recent_offset[take_now_age - 4'd1];
      anchor <= take_position;
    end else if (!frame_search && hunting && countdown == 0 && candidate_seen != 4'b0000 && !restart) begin
      offset <= seen_offset;
      anchor <= position_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      hunting        <= 1'b1;
      found          <= 1'b0;
      countdown      <= frame_search ? 7'(2 * BLOCK_WORDS) : near_search ? '0 : 7'(BLOCK_WORDS);
      excluded_valid <= 1'b0;
    end else if (exclude) begin
      // The places taken last gave no good block, and the frame search goes on. The taps have not
      // moved, so the history is still valid and is not refilled.
      hunting           <= 1'b1;
      found             <= 1'b0;
      countdown         <= '0;
      excluded_valid    <= 1'b1;
      excluded_position <= anchor;
      excluded_offset   <= offset;
    end else if (frame_search && hunting && take_now) begin
      hunting   <= 1'b0;
      found     <= 1'b1;
      countdown <= 7'(BLOCK_WORDS - 2) - 7'(take_now_age);
    end else if (countdown != 0) begin
      countdown <= countdown - 1'b1;
    end else if (hunting) begin
      if (candidate_seen != 4'b0000 && !frame_search) begin
        // The near search is final, and the deskew confirms it
        hunting   <= 1'b0;
        found     <= near_search;
        countdown <= 7'(BLOCK_WORDS - 2);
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
