// Antenna stage: round and clip the beam sum, apply the gain, gate the output.
// The one multiplier takes I and Q on consecutive cycles of the sample, with
// the gain held for the whole sample. The gate is the live flag that travels
// with the data, the antenna enable and the link mute. A mute shuts the gate at
// once and holds it for as many samples as the pipeline from the interpolator's
// input decision holds, so nothing decided before the flush gets through.
module dbf_antenna #(
  parameter int SUM_WIDTH = 40
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        sum_valid,
  input  logic signed [SUM_WIDTH-1:0] sum_re,
  input  logic signed [SUM_WIDTH-1:0] sum_im,
  input  logic                        sum_live,

  input  logic signed [17:0]          gain,
  input  logic                        enable,
  input  logic                        mute,

  output logic                        out_valid,
  output logic [31:0]                 out_sample,
  output logic                        out_open,
  output logic                        out_valid_ahead
);

  function automatic logic signed [17:0] clip18(input logic signed [SUM_WIDTH-17:0] value);
    if (value > 131071)       return 18'sd131071;
    else if (value < -131072) return -18'sd131072;
    else                      return 18'(value);
  endfunction

  function automatic logic signed [15:0] clip16(input logic signed [21:0] value);
    if (value > 32767)       return 16'sd32767;
    else if (value < -32768) return -16'sd32768;
    else                     return 16'(value);
  endfunction

  function automatic logic signed [SUM_WIDTH-17:0] round16(input logic signed [SUM_WIDTH-1:0] value);
    return (SUM_WIDTH-16)'((value + SUM_WIDTH'(32768)) >>> 16);
  endfunction

  // Round to 16 fractional bits and clip to 18
  logic signed [SUM_WIDTH-17:0] round_re, round_im;
  logic signed [17:0]           clip_re, clip_im;
  logic [5:0]                   step;
  logic [5:0]                   live_shift;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      round_re <= round16(sum_re);
      round_im <= round16(sum_im);
    end
    if (step[0]) begin
      clip_re <= clip18(round_re);
      clip_im <= clip18(round_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step       <= '0;
      live_shift <= '0;
    end else begin
      step       <= {step[4:0], sum_valid};
      live_shift <= {live_shift[4:0], sum_live};
    end
  end

  // Gain, one multiplier for both parts. The operand and product registers
  // are the DSP block's own. GAIN can change in any cycle, so it is taken once
  // per sample to scale I and Q alike.
  logic signed [17:0] gain_held;
  logic signed [35:0] product;
  logic signed [21:0] scaled;
  logic signed [15:0] out_re;

  always_ff @(posedge clk)
    if (step[0]) gain_held <= gain;

  dbf_mult18 u_gain (
    .clk (clk),
    .a   (step[1] ? clip_re : clip_im),
    .b   (gain_held),
    .p   (product)
  );

  always_ff @(posedge clk) begin
    scaled <= 22'((product + 36'sd8192) >>> 14);
    if (step[4]) out_re <= clip16(scaled);
  end

  // Gate. Samples that the interpolators decided before a flush still reach
  // this gate in the 13 samples after the mute, and a live one can follow one
  // that is not live, so the hold counts samples instead of waiting for one
  // that is not live. The spare samples never delay a reopening, because new
  // data takes at least a block to arrive after the flush.
  localparam int FLUSH_SAMPLES = 16;

  logic [4:0] mute_hold;
  logic       gate;

  assign gate            = live_shift[5] && enable && !mute && mute_hold == '0;
  assign out_valid_ahead = step[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      mute_hold  <= '0;
      out_valid  <= 1'b0;
      out_sample <= '0;
      out_open   <= 1'b0;
    end else begin
      if (mute) mute_hold <= 5'(FLUSH_SAMPLES);
      else if (step[5] && mute_hold != '0) mute_hold <= mute_hold - 5'd1;

      out_valid <= step[5];
      if (mute) begin
        out_sample <= '0;
        out_open   <= 1'b0;
      end else if (step[5]) begin
        out_sample <= gate ? {out_re, clip16(scaled)} : 32'd0;
        out_open   <= gate;
      end
    end
  end

endmodule
