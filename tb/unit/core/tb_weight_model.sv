// Eight weighting units and antenna stages against vectors from the bit-exact model
`timescale 1ns / 1ps

module tb_weight_model;

  parameter int    BEAMS   = 6;
  parameter int    SAMPLES = 300;
  parameter string VECTORS = "build/core/vectors/b6";

  localparam int READ_LEAD = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [32*BEAMS-1:0] samples [0:SAMPLES-1];
  logic [33:0]         weights [0:8*BEAMS-1];
  logic [17:0]         gains   [0:7];
  logic [255:0]        expected_out [0:SAMPLES-1];

  logic [1:0]             operand_phase;
  logic [BEAMS-1:0][16:0] beam_operand;
  logic [7:0]             write_enable;
  logic [2:0]             write_beam;
  logic [33:0]            write_weight;
  logic [7:0]             out_valid;
  logic [7:0][31:0]       out_sample;
  int                     phase_count, sample_in;

  for (genvar a = 0; a < 8; a++) begin : g_antenna
    logic               sum_valid, sum_live, out_open;
    logic signed [39:0] sum_re, sum_im;
    logic [33:0]        readback_weight;

    dbf_weight #(.BEAMS(BEAMS)) weight_unit (
      .clk, .rst, .cfg_rst (rst), .operand_phase, .beam_operand, .operand_live (1'b1),
      .read_bank (1'b0), .copy_request (1'b0), .write_enable (write_enable[a]),
      .write_beam, .write_bank (1'b0), .write_weight,
      .readback_beam (3'd0), .readback_weight,
      .sum_valid, .sum_re, .sum_im, .sum_live
    );

    dbf_antenna antenna_unit (
      .clk, .rst, .sum_valid, .sum_re, .sum_im, .sum_live,
      .gain (gains[a]), .enable (1'b1), .mute (1'b0),
      .out_valid (out_valid[a]), .out_sample (out_sample[a]), .out_open
    );
  end

  // Operand stream, one sample every three cycles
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
    logic [32*BEAMS-1:0] line;
    logic signed [15:0]  part_i, part_q;
    line          = samples[(sample_in < SAMPLES) ? sample_in : SAMPLES - 1];
    operand_phase = 2'(phase_count);
    for (int b = 0; b < BEAMS; b++) begin
      part_i = line[32*b+16 +: 16];
      part_q = line[32*b +: 16];
      case (phase_count)
        0:       beam_operand[b] = 17'(part_i) + 17'(part_q);
        1:       beam_operand[b] = 17'(part_i);
        default: beam_operand[b] = 17'(part_q);
      endcase
    end
  end

  // Output check. The first READ_LEAD samples run on weights staged in reset.
  int sample_out, errors, checked;

  always @(negedge clk) begin
    if (!rst && out_valid[0] === 1'b1) begin
      if (sample_out >= READ_LEAD && sample_out < SAMPLES - 4) begin
        for (int a = 0; a < 8; a++)
          if (out_sample[a] !== expected_out[sample_out][32*a +: 32]) begin
            errors++;
            if (errors < 10)
              $display("sample %0d antenna %0d: got %h expected %h", sample_out, a, out_sample[a],
                       expected_out[sample_out][32*a +: 32]);
          end
        checked++;
      end
      sample_out++;
    end
  end

  initial begin
    errors       = 0;
    checked      = 0;
    sample_out   = 0;
    write_enable = '0;
    write_beam   = '0;
    write_weight = '0;
    $readmemh({VECTORS, "/samples.hex"}, samples);
    $readmemh({VECTORS, "/weights.hex"}, weights);
    $readmemh({VECTORS, "/gains.hex"}, gains);
    $readmemh({VECTORS, "/expect.hex"}, expected_out);
    if (^samples[SAMPLES-1] === 1'bx || ^expected_out[SAMPLES-1] === 1'bx || ^weights[8*BEAMS-1] === 1'bx) begin
      $display("FAIL: vectors missing in %s", VECTORS);
      $finish;
    end

    repeat (3) @(posedge clk);
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < BEAMS; b++) begin
        @(negedge clk);
        write_enable    = '0;
        write_enable[a] = 1'b1;
        write_beam      = 3'(b);
        write_weight    = weights[a * BEAMS + b];
      end
    @(negedge clk);
    write_enable = '0;
    rst          = 1'b0;

    wait (sample_in >= SAMPLES - 1);
    repeat (40) @(posedge clk);
    if (checked < SAMPLES - 10) begin
      errors++;
      $display("only %0d samples checked", checked);
    end
    $display("tb_weight_model BEAMS=%0d: %0d samples on 8 antennas, %0d errors", BEAMS, checked, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
