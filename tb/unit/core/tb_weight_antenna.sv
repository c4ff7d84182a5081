// Weighting unit and antenna stage against the specified arithmetic
`timescale 1ns / 1ps

module tb_weight_antenna;

  parameter int BEAMS   = 6;
  parameter int SAMPLES = 400;
  parameter int SEED    = 1;

  localparam int SUM_WIDTH = 40;
  localparam int READ_LEAD = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [1:0]             operand_phase;
  logic [BEAMS-1:0][16:0] beam_operand;
  logic                   operand_live;
  logic                   read_bank;
  logic                   copy_request;
  logic                   write_enable;
  logic [2:0]             write_beam;
  logic                   write_bank;
  logic [33:0]            write_weight;
  logic [2:0]             readback_beam;
  logic [33:0]            readback_weight;
  logic                   sum_valid;
  logic signed [SUM_WIDTH-1:0] sum_re, sum_im;
  logic                   sum_live;
  logic signed [17:0]     gain;
  logic                   enable;
  logic                   mute;
  logic                   out_valid;
  logic [31:0]            out_sample;
  logic                   out_open;

  dbf_weight #(.BEAMS(BEAMS)) weight_unit (
    .clk, .rst, .cfg_rst (rst), .operand_phase, .beam_operand, .operand_live,
    .read_bank, .copy_request, .write_enable, .write_beam, .write_bank, .write_weight,
    .readback_beam, .readback_weight,
    .sum_valid, .sum_re, .sum_im, .sum_live
  );

  dbf_antenna #(.SUM_WIDTH(SUM_WIDTH)) antenna_unit (
    .clk, .rst, .sum_valid, .sum_re, .sum_im, .sum_live,
    .gain, .enable, .mute, .out_valid, .out_sample, .out_open
  );

  // Stimulus tables
  int signed sample_i [0:SAMPLES-1][0:BEAMS-1];
  int signed sample_q [0:SAMPLES-1][0:BEAMS-1];
  int signed weight_i [0:2][0:BEAMS-1];
  int signed weight_q [0:2][0:BEAMS-1];
  logic      bank_of  [0:SAMPLES-1];
  logic      live_of  [0:SAMPLES-1];
  int        seed;
  int        errors;
  int        checked;
  int        gain_value;

  function automatic int signed pick(input int bits, input int r);
    int signed top, bottom;
    top    = (1 << (bits - 1)) - 1;
    bottom = -(1 << (bits - 1));
    case (r & 7)
      0:       return top;
      1:       return bottom;
      default: return (r >>> 3) % (1 << (bits - 1));
    endcase
  endfunction

  function automatic longint signed round_shift(input longint signed value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed clamp(input longint signed value, input int bits);
    longint signed top, bottom;
    top    = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (value > top)    return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic logic [31:0] expected(input int n);
    longint signed total_re, total_im, clip_re, clip_im, out_re, out_im;
    int bank;
    bank = (n >= READ_LEAD) ? int'(bank_of[n - READ_LEAD]) : 0;
    if (n - READ_LEAD >= 3 * SAMPLES / 4) bank = 2;
    total_re = 0;
    total_im = 0;
    for (int b = 0; b < BEAMS; b++) begin
      total_re += longint'(weight_i[bank][b]) * sample_i[n][b] - longint'(weight_q[bank][b]) * sample_q[n][b];
      total_im += longint'(weight_i[bank][b]) * sample_q[n][b] + longint'(weight_q[bank][b]) * sample_i[n][b];
    end
    clip_re = clamp(round_shift(total_re, 16), 18);
    clip_im = clamp(round_shift(total_im, 16), 18);
    out_re  = clamp(round_shift(clip_re * gain_value, 14), 16);
    out_im  = clamp(round_shift(clip_im * gain_value, 14), 16);
    if (!live_of[n] || !enable) return 32'd0;
    return {16'(out_re), 16'(out_im)};
  endfunction

  task automatic write_one(input int bank, input int beam);
    @(negedge clk);
    write_enable = 1'b1;
    write_bank   = (bank == 1);
    write_beam   = beam[2:0];
    write_weight = {17'(weight_i[bank][beam]), 17'(weight_q[bank][beam])};
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  // Operand stream, one sample every three cycles
  int sample_in;
  int phase_count;

  always @(posedge clk) begin
    if (rst) begin
      phase_count <= 0;
      sample_in   <= 0;
    end else begin
      phase_count <= (phase_count == 2) ? 0 : phase_count + 1;
      if (phase_count == 2) sample_in <= sample_in + 1;
    end
  end

  always_comb begin
    int n;
    n = (sample_in < SAMPLES) ? sample_in : SAMPLES - 1;
    operand_phase = 2'(phase_count);
    operand_live  = live_of[n];
    for (int b = 0; b < BEAMS; b++) begin
      case (phase_count)
        0:       beam_operand[b] = 17'(sample_i[n][b] + sample_q[n][b]);
        1:       beam_operand[b] = 17'(sample_i[n][b]);
        default: beam_operand[b] = 17'(sample_q[n][b]);
      endcase
    end
    read_bank = bank_of[n];
  end

  // Output check, matched in order against the input samples. The first
  // READ_LEAD samples run on weights staged during reset and are skipped.
  int sample_out;
  int first_out;

  always @(posedge clk) begin
    if (!rst && out_valid === 1'b1) begin
      if (first_out < 0) first_out = sample_in;
      if (sample_out >= READ_LEAD && sample_out < SAMPLES - 4) begin
        if (out_sample !== expected(sample_out)) begin
          errors++;
          if (errors < 10)
            $display("sample %0d: got %h expected %h", sample_out, out_sample, expected(sample_out));
        end
        checked++;
      end
      sample_out++;
    end
  end

  initial begin
    seed         = SEED;
    errors       = 0;
    checked      = 0;
    sample_out   = 0;
    first_out    = -1;
    write_enable = 1'b0;
    write_beam   = '0;
    write_bank   = 1'b0;
    write_weight = '0;
    copy_request = 1'b0;
    readback_beam = '0;
    mute         = 1'b0;
    enable       = 1'b1;
    gain_value   = 16384 + 3001;
    gain         = 18'(gain_value);

    for (int n = 0; n < SAMPLES; n++) begin
      for (int b = 0; b < BEAMS; b++) begin
        sample_i[n][b] = pick(16, $random(seed));
        sample_q[n][b] = pick(16, $random(seed));
      end
      bank_of[n] = (n >= SAMPLES / 2) && (n < 3 * SAMPLES / 4);
      live_of[n] = !(n >= 40 && n < 50);
    end
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < BEAMS; b++) begin
        weight_i[s][b] = pick(17, $random(seed)) / ((s == 0) ? 1 : 8);
        weight_q[s][b] = pick(17, $random(seed)) / ((s == 0) ? 1 : 8);
      end
    for (int b = 0; b < BEAMS; b++) begin
      weight_i[2][b] = weight_i[1][b];
      weight_q[2][b] = weight_q[1][b];
    end
    weight_i[2][1] = -1234;
    weight_q[2][1] = 4321;

    // Load both banks before the stream starts
    repeat (4) @(posedge clk);
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < BEAMS; b++) write_one(s, b);
    @(negedge clk);
    rst = 1'b0;

    // Readback of the active weights
    repeat (30) @(posedge clk);
    for (int b = 0; b < BEAMS; b++) begin
      @(negedge clk) readback_beam = 3'(b);
      @(negedge clk);
      @(negedge clk);
      if (readback_weight !== {17'(weight_i[0][b]), 17'(weight_q[0][b])}) begin
        errors++;
        $display("readback beam %0d: got %h", b, readback_weight);
      end
    end

    // Copy the new active set into bank 0, then change one entry of it
    wait (sample_in == SAMPLES / 2 + 5);
    @(negedge clk) copy_request = 1'b1;
    @(negedge clk) copy_request = 1'b0;
    wait (sample_in == SAMPLES / 2 + 10);
    write_one(2, 1);

    wait (sample_in >= SAMPLES - 1);
    repeat (40) @(posedge clk);
    if (checked < SAMPLES - 20) begin
      errors++;
      $display("only %0d samples checked", checked);
    end
    $display("tb_weight_antenna BEAMS=%0d: %0d samples checked, %0d errors, latency %0d samples",
             BEAMS, checked, errors, first_out);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
