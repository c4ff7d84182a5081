`timescale 1ns / 1ps
// Edge clock synchronizer with glitch-free stop
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped = 1'b0;

  always @(ECLKI or STOP)
    if (!ECLKI)
      stopped <= (STOP === 1'b1);

  assign ECLKO = ECLKI & !stopped;

endmodule
/* verilator lint_on PROCASSINIT */
