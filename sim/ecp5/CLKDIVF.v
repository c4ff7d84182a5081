`timescale 1ns / 1ps
// Edge clock divider for the x2 and x3.5 gearings
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // Count in half periods of CLKI to cover the 3.5 ratio
  localparam integer HALVES = (DIV == "3.5") ? 7 : (DIV == "4.0") ? 8 : 4;
  localparam integer HIGH_HALVES = (HALVES + 1) / 2;

  reg       divided = 1'b0;
  reg       running = 1'b0;
  integer   count = 0;
  reg [1:0] stall = 2'd0;
  reg       align_last = 1'b0;

  // The first output edge comes on the first CLKI rising edge with RST low.
  // The divided phase then depends only on the release time.
  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      divided <= 1'b0;
      running <= 1'b0;
      count <= 0;
      stall <= 2'd0;
      align_last <= 1'b0;
    end else if (CLKI) begin
      align_last <= (ALIGNWD === 1'b1);
      if (!running) begin
        running <= 1'b1;
        count <= 0;
        divided <= 1'b1;
      end else if (stall != 2'd0) begin
        stall <= stall - 2'd1;
      end else begin
        count <= (count == HALVES - 1) ? 0 : count + 1;
        divided <= ((count == HALVES - 1) ? 0 : count + 1) < HIGH_HALVES;
      end

      // Word slip holds the divider for one CLKI period
      if (running && ALIGNWD === 1'b1 && !align_last)
        stall <= 2'd2;
    end else if (running) begin
      if (stall != 2'd0) begin
        stall <= stall - 2'd1;
      end else begin
        count <= (count == HALVES - 1) ? 0 : count + 1;
        divided <= ((count == HALVES - 1) ? 0 : count + 1) < HIGH_HALVES;
      end
    end
  end

  assign CDIVX = divided;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
