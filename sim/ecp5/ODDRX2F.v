`timescale 1ns / 1ps
// Output DDR with x2 gearing, D0 first in time
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  reg [3:0] word = 4'd0;
  reg       loaded = 1'b0;
  reg       taken = 1'b0;
  reg [3:0] serial = 4'd0;
  reg       first = 1'b0;
  reg       q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      word <= 4'd0;
    else begin
      word <= {D3, D2, D1, D0};
      loaded <= !loaded;
    end

  // A new word is taken on the falling ECLK edge after its SCLK edge and sent
  // from the next rising edge. The hand-over then never meets a coincident edge.
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST === 1'b1) begin
      q <= 1'b0;
      serial <= 4'd0;
      first <= 1'b0;
    end else if (!ECLK) begin
      if (taken != loaded) begin
        taken <= loaded;
        serial <= word;
        q <= serial[3];
        first <= 1'b1;
      end else begin
        q <= serial[1];
        first <= 1'b0;
      end
    end else
      q <= first ? serial[0] : serial[2];

  assign Q = q;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
