// CRC-32/MPEG-2 (polynomial 04C11DB7, no reflection), one 32-bit word per cycle with the data term
// registered, so enable comes one cycle after its word
module dbf_crc32 (
  input  logic        clk,
  input  logic        load,
  input  logic        enable,
  input  logic [31:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'h04C11DB7;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  // A word as wide as the CRC meets the state bit for bit, so one word takes the state s to
  // M (s ^ d) for a fixed matrix M. Each output bit is the parity of a fixed set of bits, which
  // synthesis builds as a balanced XOR tree. The functions run at elaboration only and are left
  // out of line coverage, where they would count as lines never run.
  /* verilator coverage_off */
  function automatic logic [31:0] shift_word(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 32; i++) next = {next[30:0], 1'b0} ^ (next[31] ? POLY : 32'h0);
    return next;
  endfunction

  function automatic logic [32*32-1:0] step_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    for (int j = 0; j < 32; j++) begin
      column = shift_word(32'h1 << j);
      for (int i = 0; i < 32; i++) rows[32*i + j] = column[i];
    end
    return rows;
  endfunction
  /* verilator coverage_on */

  // Row i sits at bits [32*i +: 32]
  localparam logic [32*32-1:0] STEP = step_rows();

  logic [31:0] data_parity;
  logic [31:0] data_term;
  logic [31:0] state_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_parity[i] = ^(data & STEP[32*i +: 32]);
      state_term[i]  = ^(crc & STEP[32*i +: 32]);
    end
  end

  always_ff @(posedge clk) data_term <= data_parity;

  // load comes the cycle before the first word, which keeps the XOR tree free of a mux
  always_ff @(posedge clk) begin
    if (load)        crc <= INIT;
    else if (enable) crc <= state_term ^ data_term;
  end

endmodule
