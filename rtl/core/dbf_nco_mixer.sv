// Beam NCO and three-multiplier mixer
//
// The 32-bit phase accumulator addresses a quarter-wave sine table and a
// first-order correction refines the value. Two multipliers serve both the
// correction and the complex product, spread over the three cycles of a sample.
module dbf_nco_mixer #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic [1:0]           sample_phase,

  input  logic [31:0]          freq,

  input  logic                 in_valid,
  input  logic [15:0]          in_i,
  input  logic [15:0]          in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [16:0]          nco_cos,
  output logic [16:0]          nco_sin
);

  assign out_valid = 1'b0;
  assign out_i     = '0;
  assign out_q     = '0;
  assign out_tag   = '0;
  assign nco_cos   = '0;
  assign nco_sin   = '0;

endmodule
