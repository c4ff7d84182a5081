// Bit alignment of one lane against the sync slots.
// The last three nibbles are searched at all four bit offsets for either 8-bit sync pattern, and
// the matches of the last block are kept. An offset becomes a candidate where the pattern also
// matched 40 words earlier, and is found when it comes back 40 words later, so a payload word that
// looks like a sync slot is not chased and no sync slot is lost while a candidate is checked. While
// frozen the offset is held and misses are ignored, so payload errors cannot move a trained lane.
module dbf_lane_align (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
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
  logic [3:0]  match;
  logic [3:0]  match_now;
  logic [3:0]  history [BLOCK_WORDS];
  logic [5:0]  position, ahead;
  logic [3:0]  earlier;
  logic [3:0]  repeated;
  logic [5:0]  countdown;
  logic        hunting;

  always_ff @(posedge clk) begin
    older <= old;
    old   <= nibble;
  end

  assign window = {older, old, nibble};

  // Pattern at each offset
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      match_now[o] = (window[11 - o -: 8] == SYNC_OTHER) || (window[11 - o -: 8] == SYNC_BLOCK0);
    end
  end

  // The matches are registered, so the sync pulse comes one cycle after the second sync nibble
  always_ff @(posedge clk) match <= match_now;

  // Matches of the last block, in distributed RAM, and the offsets that match now and one block
  // ago. The entry after the write position is read a cycle ahead into a register, so the RAM is
  // not in front of the candidate decision.
  always_ff @(posedge clk) begin
    history[position] <= match;
    earlier           <= history[ahead];
    if (rst) begin
      position <= '0;
      ahead    <= 6'd1;
    end else begin
      position <= ahead;
      ahead    <= (ahead == 6'(BLOCK_WORDS - 1)) ? '0 : ahead + 1'b1;
    end
  end

  assign repeated = match & earlier;

  assign aligned = window[7 - offset -: 4];

  // Offset search and confirmation. After a restart the history is refilled for one block before
  // it is read, because it holds words sampled at the old taps.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      hunting   <= 1'b1;
      found     <= 1'b0;
      offset    <= '0;
      countdown <= 6'(BLOCK_WORDS - 1);
    end else if (countdown != 0) begin
      countdown <= countdown - 1'b1;
    end else if (hunting) begin
      if (repeated != 4'b0000) begin
        hunting   <= 1'b0;
        countdown <= 6'(BLOCK_WORDS - 1);
        offset    <= repeated[0] ? 2'd0 : repeated[1] ? 2'd1 : repeated[2] ? 2'd2 : 2'd3;
      end
    end else begin
      countdown <= 6'(BLOCK_WORDS - 1);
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
