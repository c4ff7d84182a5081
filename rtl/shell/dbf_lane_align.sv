// Bit alignment of one lane against the sync slots.
// The last three nibbles are searched at all four bit offsets for either 8-bit sync pattern, and a
// candidate offset is kept once the pattern comes back 40 words later twice in a row. While frozen
// the offset is held and misses are ignored, so payload errors cannot move a trained lane. The
// matches are registered, so the sync pulse comes one cycle after the second sync nibble.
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
  localparam int CONFIRMATIONS = 2;

  logic [3:0]  older;
  logic [3:0]  old;
  logic [11:0] window;
  logic [3:0]  match;
  logic [3:0]  match_now;
  logic [5:0]  countdown;
  logic [1:0]  hits;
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

  always_ff @(posedge clk) match <= match_now;

  assign aligned = window[7 - offset -: 4];

  // Offset search and confirmation
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      hunting   <= 1'b1;
      found     <= 1'b0;
      offset    <= '0;
      countdown <= '0;
      hits      <= '0;
    end else if (hunting) begin
      if (match != 4'b0000) begin
        hunting   <= 1'b0;
        countdown <= 6'(BLOCK_WORDS - 1);
        hits      <= '0;
        offset    <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
      end
    end else if (countdown != 0) begin
      countdown <= countdown - 1'b1;
    end else begin
      countdown <= 6'(BLOCK_WORDS - 1);
      if (match[offset]) begin
        if (hits != 2'(CONFIRMATIONS)) hits <= hits + 1'b1;
        if (hits == 2'(CONFIRMATIONS - 1)) found <= 1'b1;
      end else if (!freeze) begin
        hunting <= 1'b1;
        found   <= 1'b0;
      end
    end
  end

  assign sync_pulse = found && !hunting && (countdown == 0) && match[offset];

endmodule
