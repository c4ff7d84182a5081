// CRC-32/MPEG-2 engine against a known value and the model's block CRCs
`timescale 1ns / 1ps
module tb_crc32;

  logic        clk = 1'b0;
  logic        load;
  logic        enable;
  logic [31:0] word_data;
  logic [31:0] late_crc;
  logic        late_enable = 1'b0;
  int          errors = 0;
  string       vectors;

  always #4 clk = ~clk;

  // The data term is registered, so the engine is enabled one cycle after each word
  always @(posedge clk) late_enable <= enable;

  dbf_crc32 late_engine (
    .clk(clk), .load(load), .enable(late_enable), .data(word_data), .crc(late_crc)
  );

  logic [31:0] block [38 * 16];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= folder given");
    $readmemh({vectors, "/crc_vectors.hex"}, block);
    if ($isunknown(block[38 * 16 - 1])) $fatal(1, "crc_vectors.hex is missing or short");

    load = 1'b0;
    enable = 1'b0;
    word_data = '0;

    // ASCII 12345678 in two words gives 0x49E3C2FB, on the same bitwise reference that gives the
    // check value 0x0376E6E7 for 123456789
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    enable = 1'b1;
    word_data = 32'h31323334;
    @(negedge clk);
    word_data = 32'h35363738;
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    if (late_crc !== 32'h49E3C2FB) begin
      $display("FAIL ASCII 12345678: %08x", late_crc);
      errors++;
    end

    // Block CRCs from the model, 37 slots each
    for (int v = 0; v < 16; v++) begin
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      for (int i = 0; i < 37; i++) begin
        enable = 1'b1;
        word_data = block[38 * v + i];
        @(negedge clk);
      end
      enable = 1'b0;
      @(negedge clk);
      if (late_crc !== block[38 * v + 37]) begin
        $display("FAIL registered block %0d: %08x, model %08x", v, late_crc, block[38 * v + 37]);
        errors++;
      end
    end

    // Load wins over enable
    enable = 1'b1;
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    enable = 1'b0;
    if (late_crc !== 32'hFFFFFFFF) begin
      $display("FAIL reload: %08x", late_crc);
      errors++;
    end

    if (errors != 0) $fatal(1, "tb_crc32: %0d errors", errors);
    $display("PASS tb_crc32");
    $finish;
  end

endmodule
