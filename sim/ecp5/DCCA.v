`timescale 1ns / 1ps
// Primary clock buffer with glitch-free enable
/* verilator lint_off PROCASSINIT */
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // The enable is latched while the clock is low, to avoid cutting a pulse
  reg enable = 1'b1;

  always @(CLKI or CE)
    if (!CLKI)
      enable <= (CE !== 1'b0);

  assign CLKO = CLKI & enable;

endmodule
/* verilator lint_on PROCASSINIT */
