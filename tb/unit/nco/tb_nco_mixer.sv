// Unit testbench of dbf_nco_mixer against the model's NCO and mixer
`timescale 1ns / 1ps

module tb_nco_mixer;

  localparam int MAX_SAMPLES = 4096;
  localparam int LATENCY = 4;

  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic [1:0]  sample_phase = 2'd0;
  logic [31:0] freq = '0;
  logic        hold = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0, in_q = '0;
  logic [3:0]  in_tag = '0;
  logic        out_valid;
  logic [15:0] out_i, out_q;
  logic [3:0]  out_tag;
  logic [16:0] nco_cos, nco_sin;

  dbf_nco_mixer dut (.*);

  always #5.556 core_clk = ~core_clk;

  always @(posedge core_clk)
    sample_phase <= (sample_phase == 2'd2) ? 2'd0 : sample_phase + 2'd1;

  // Stimulus file
  logic [31:0] stim_freq [MAX_SAMPLES];
  logic [31:0] stim_in   [MAX_SAMPLES];
  logic [16:0] want_cos  [MAX_SAMPLES];
  logic [16:0] want_sin  [MAX_SAMPLES];
  logic [31:0] want_out  [MAX_SAMPLES];
  int          samples;

  initial begin
    string path;
    int    file, fields;
    if (!$value$plusargs("stim=%s", path))
      $fatal(1, "no +stim=<file>");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    samples = 0;
    while (samples < MAX_SAMPLES) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", stim_freq[samples], stim_in[samples],
                       want_cos[samples], want_sin[samples], want_out[samples]);
      if (fields != 5)
        break;
      samples++;
    end
    $fclose(file);
    if (samples < 16)
      $fatal(1, "only %0d samples in %s", samples, path);
  end

  // Checker
  int sent, received, errors;

  always @(posedge core_clk) begin
    if (!core_rst && ^{out_valid, out_tag} === 1'bx)
      $fatal(1, "unknown control output after reset: valid %b tag %b", out_valid, out_tag);
    if (out_valid) begin
      if (out_tag !== received[3:0] || nco_cos !== want_cos[received] || nco_sin !== want_sin[received]
          || {out_i, out_q} !== want_out[received]) begin
        if (errors < 10)
          $display("sample %0d: tag %0d cos %05x sin %05x out %04x%04x, want tag %0d cos %05x sin %05x out %08x",
                   received, out_tag, nco_cos, nco_sin, out_i, out_q, received[3:0],
                   want_cos[received], want_sin[received], want_out[received]);
        errors++;
      end
      received++;
    end
  end

  // Drive one sample per period at sample phase 0
  task automatic drive(input int count);
    sent = 0;
    received = 0;
    while (sent < count) begin
      @(negedge core_clk);
      if (sample_phase == 2'd0) begin
        in_valid = 1'b1;
        freq     = stim_freq[sent];
        {in_i, in_q} = stim_in[sent];
        in_tag   = sent[3:0];
        sent++;
      end else begin
        in_valid = 1'b0;
        freq     = 32'hdeadbeef;
        in_i     = 'x;
        in_q     = 'x;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    freq     = '0;
    repeat (3 * LATENCY + 6) @(negedge core_clk);
    if (received != count)
      $fatal(1, "%0d of %0d samples came out", received, count);
  endtask

  initial begin
    errors = 0;
    repeat (7) @(negedge core_clk);
    core_rst = 1'b0;
    drive(samples);

    // A core reset clears the accumulator, so the file replays from phase 0
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    if (out_valid)
      $fatal(1, "out_valid during reset");
    core_rst = 1'b0;
    drive(32);

    if (errors != 0)
      $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS: %0d NCO and mixer samples match the model", samples + 32);
    $finish;
  end

endmodule
