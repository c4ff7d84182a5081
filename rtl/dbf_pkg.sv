// Shared sizes and helpers for shell and core
package dbf_pkg;

  localparam int VARIANT_B = 1;

  localparam int ANTENNAS     = 8;
  localparam int SHELL_BEAMS  = 6;
  localparam int SAMPLE_CYCLES = 3;
  localparam int BLOCK_SLOTS   = 40;
  localparam int LATENCY_SAMPLES = 132;

  function automatic int beams_of(input int variant);
    return (variant == VARIANT_B) ? 4 : 6;
  endfunction

  function automatic int taps_of(input int variant);
    return (variant == VARIANT_B) ? 21 : 18;
  endfunction

  function automatic int imults_of(input int variant);
    return 2 * ((taps_of(variant) + SAMPLE_CYCLES - 1) / SAMPLE_CYCLES);
  endfunction

  // Message types of the in-band link messages
  localparam logic [3:0] MSG_IDLE   = 4'd0;
  localparam logic [3:0] MSG_FRAME  = 4'd1;
  localparam logic [3:0] MSG_WEIGHT = 4'd2;
  localparam logic [3:0] MSG_RETUNE = 4'd3;
  localparam logic [3:0] MSG_COMMIT = 4'd4;

  // Register bus status
  localparam logic [1:0] REG_OK      = 2'd0;
  localparam logic [1:0] REG_BUSY    = 2'd1;
  localparam logic [1:0] REG_BADADDR = 2'd2;
  localparam logic [1:0] REG_REFUSED = 2'd3;

  // Round half up, then arithmetic shift
  function automatic logic signed [63:0] rnd(input logic signed [63:0] x, input int s);
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

endpackage
