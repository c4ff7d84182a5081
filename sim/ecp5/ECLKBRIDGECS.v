`timescale 1ns / 1ps
// Edge clock bridge between the two right-side banks
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = (SEL === 1'b1) ? CLK1 : CLK0;

endmodule
