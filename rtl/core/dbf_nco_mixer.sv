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
  input  logic                 hold,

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

  localparam int DELAY = 4;

  logic phase0, phase1, phase2;
  assign phase0 = (sample_phase == 2'd0);
  assign phase1 = (sample_phase == 2'd1);
  assign phase2 = (sample_phase == 2'd2);

  // Phase accumulator. The word in freq at phase 0 moves the phase of the
  // next sample, never this one. While hold is set the phase stays at 0.
  logic [31:0]        phase;
  logic [1:0]         quadrant;
  logic signed [11:0] fraction;
  logic signed [13:0] step;

  always_ff @(posedge core_clk) begin
    if (core_rst || hold)
      phase <= '0;
    else if (phase0)
      phase <= phase + freq;
  end

  // Angle step scaled by pi/2, about 3.14 * fraction
  assign fraction = {~phase[19], phase[18:8]};

  always_ff @(posedge core_clk) begin
    if (phase0) begin
      quadrant <= phase[31:30];
      step     <= 14'(fraction) + (14'(fraction) <<< 1) + 14'(fraction >>> 3)
                  + 14'(fraction >>> 6);
    end
  end

  // Sine and cosine read together on the two ports of the table
  logic [15:0] table_sine, table_cosine;
  logic [15:0] sine0, cosine0;
  logic [1:0]  quadrant_held;

  dbf_nco_table u_table (
    .core_clk       (core_clk),
    .sine_address   (phase[29:20]),
    .cosine_address (~phase[29:20]),
    .sine           (table_sine),
    .cosine         (table_cosine)
  );

  // A table word holds from sample phase 2 to the next phase 1, so a copy
  // taken every cycle is still current at phase 1. It keeps the 5 ns EBR
  // clock-to-out off the route into the DSP block.
  logic [15:0] sine_word, cosine_word;

  always_ff @(posedge core_clk) begin
    sine_word   <= table_sine;
    cosine_word <= table_cosine;
    if (phase1) begin
      sine0   <= sine_word;
      cosine0 <= cosine_word;
    end
    if (phase2)
      quadrant_held <= quadrant;
  end

  // Shared multipliers. Phase 2 multiplies the correction of the newest
  // sample, phases 1 and 0 the mixer products of the sample two periods older.
  // Operand and product registers are the DSP block's own.
  logic signed [17:0] operand_a_x, operand_a_y, operand_b_x, operand_b_y;
  logic signed [35:0] product_a, product_b;

  logic signed [16:0] mix_cos, mix_sin;
  logic signed [15:0] held_i [3];
  logic signed [15:0] held_q [3];

  always_ff @(posedge core_clk) begin
    if (phase0) begin
      held_i[0] <= in_i;
      held_q[0] <= in_q;
      held_i[1] <= held_i[0];
      held_q[1] <= held_q[0];
      held_i[2] <= held_i[1];
      held_q[2] <= held_q[1];
    end
  end

  // The product of B loaded at phase 2 is never read, so its operands take
  // the phase 0 terms and the register needs no enable.
  always_comb begin
    case (sample_phase)
      2'd1: begin
        operand_a_x = $signed({2'b00, cosine_word});
        operand_a_y = 18'(step);
        operand_b_x = $signed({2'b00, sine_word});
        operand_b_y = 18'(step);
      end
      2'd0: begin
        operand_a_x = 18'(mix_cos);
        operand_a_y = 18'(held_i[1]) + 18'(held_q[1]);
        operand_b_x = 18'(held_i[1]);
        operand_b_y = 18'(mix_sin) - 18'(mix_cos);
      end
      default: begin
        operand_a_x = 18'(held_q[2]);
        operand_a_y = 18'(mix_cos) + 18'(mix_sin);
        operand_b_x = 18'(held_i[1]);
        operand_b_y = 18'(mix_sin) - 18'(mix_cos);
      end
    endcase
  end

  dbf_mult18 u_mult_a (.clk(core_clk), .a(operand_a_x), .b(operand_a_y), .p(product_a));
  dbf_mult18 u_mult_b (.clk(core_clk), .a(operand_b_x), .b(operand_b_y), .p(product_b));

  // Correction, clamp and quadrant map. rnd(x, 23) is taken from bit 22 up to
  // keep the carry chain short.
  function automatic logic [15:0] clamp(input logic signed [19:0] value);
    if (value < 0)
      return 16'd0;
    else if (value > 65535)
      return 16'hffff;
    else
      return value[15:0];
  endfunction

  logic signed [14:0] sine_step, cosine_step;
  logic        [15:0] sine_clamped, cosine_clamped;
  logic        [1:0]  quadrant_fine;

  always_ff @(posedge core_clk) begin
    if (phase0) begin
      sine_step   <= (15'($signed(product_a[35:22])) + 15'sd1) >>> 1;
      cosine_step <= (15'($signed(product_b[35:22])) + 15'sd1) >>> 1;
    end
    if (phase1) begin
      sine_clamped   <= clamp(20'($signed({1'b0, sine0})) + 20'(sine_step));
      cosine_clamped <= clamp(20'($signed({1'b0, cosine0})) - 20'(cosine_step));
      quadrant_fine  <= quadrant_held;
    end
  end

  logic signed [16:0] sine_positive, cosine_positive;
  assign sine_positive   = $signed({1'b0, sine_clamped});
  assign cosine_positive = $signed({1'b0, cosine_clamped});

  always_ff @(posedge core_clk) begin
    if (phase2) begin
      case (quadrant_fine)
        2'd0: begin mix_cos <= cosine_positive;  mix_sin <= sine_positive;    end
        2'd1: begin mix_cos <= -sine_positive;   mix_sin <= cosine_positive;  end
        2'd2: begin mix_cos <= -cosine_positive; mix_sin <= -sine_positive;   end
        default: begin mix_cos <= sine_positive; mix_sin <= -cosine_positive; end
      endcase
    end
  end

  // Mixer sums, rounding constant folded into k1
  logic signed [36:0] k1_half, k2_held;
  logic signed [20:0] sum_real, sum_imag;
  logic signed [16:0] cos_held, sin_held;

  always_ff @(posedge core_clk) begin
    if (phase2) begin
      k1_half  <= 37'(product_a) + 37'sd32768;
      k2_held  <= 37'(product_b);
      cos_held <= mix_cos;
      sin_held <= mix_sin;
    end
    if (phase1) begin
      sum_real <= 21'((k1_half - 37'(product_a)) >>> 16);
      sum_imag <= 21'((k1_half + k2_held) >>> 16);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 32767)
      return 16'sh7fff;
    else if (value < -32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // Output at phase 0, DELAY periods after the input
  logic [DELAY-1:0]     valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [DELAY];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
      out_tag    <= '0;
      for (int n = 0; n < DELAY; n++)
        tag_pipe[n] <= '0;
    end else begin
      if (phase0) begin
        valid_pipe  <= {valid_pipe[DELAY-2:0], in_valid};
        tag_pipe[0] <= in_tag;
        for (int n = 1; n < DELAY; n++)
          tag_pipe[n] <= tag_pipe[n-1];
      end
      out_valid <= phase2 && valid_pipe[DELAY-1];
      if (phase2)
        out_tag <= tag_pipe[DELAY-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase2) begin
      out_i   <= saturate(sum_real);
      out_q   <= saturate(sum_imag);
      nco_cos <= cos_held;
      nco_sin <= sin_held;
    end
  end

endmodule
