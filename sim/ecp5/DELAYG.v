`timescale 1ns / 1ps
// Fixed input delay of DEL_VALUE taps of 25 ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam real TAP_NS = 0.025;
  localparam integer DEPTH = 64;

  reg delayed = 1'b0;

  // Transport delay through a ring of time-stamped input edges, as in the DELAYF model
  real    edge_time [0:DEPTH - 1];
  reg     edge_value [0:DEPTH - 1];
  integer written = 0;
  integer played = 0;

  always @(A) begin
    edge_time[written % DEPTH] = $realtime + DEL_VALUE * TAP_NS;
    edge_value[written % DEPTH] = A;
    written = written + 1;
  end

  initial forever begin
    wait (played != written);
    /* verilator lint_off ZERODLY */
    if (edge_time[played % DEPTH] > $realtime) #(edge_time[played % DEPTH] - $realtime);
    /* verilator lint_on ZERODLY */
    delayed = edge_value[played % DEPTH];
    played = played + 1;
  end

  assign Z = delayed;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
