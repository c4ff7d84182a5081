// CRC-32/MPEG-2 engines against the check string and the model's block CRCs
`timescale 1ns / 1ps
module tb_crc32;

  logic        clk = 1'b0;
  logic        load;
  logic        enable;
  logic [7:0]  byte_data;
  logic [31:0] byte_crc;
  logic [31:0] word_data;
  logic [31:0] word_crc;
  logic [31:0] late_crc;
  logic        late_enable = 1'b0;
  int          errors = 0;
  string       vectors;

  always #4 clk = ~clk;

  dbf_crc32 #(.DATA_WIDTH(8)) byte_engine (
    .clk(clk), .load(load), .enable(enable), .data(byte_data), .crc(byte_crc)
  );

  dbf_crc32 #(.DATA_WIDTH(32)) word_engine (
    .clk(clk), .load(load), .enable(enable), .data(word_data), .crc(word_crc)
  );

  // Same engine with the data term registered, enabled one cycle after each word
  always @(posedge clk) late_enable <= enable;

  dbf_crc32 #(.DATA_WIDTH(32), .DATA_REGISTER(1'b1)) late_engine (
    .clk(clk), .load(load), .enable(late_enable), .data(word_data), .crc(late_crc)
  );

  logic [31:0] block [38 * 16];
  logic [7:0]  check_string [9];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= folder given");
    $readmemh({vectors, "/crc_vectors.hex"}, block);
    if ($isunknown(block[38 * 16 - 1])) $fatal(1, "crc_vectors.hex is missing or short");

    check_string = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    load = 1'b0;
    enable = 1'b0;
    byte_data = '0;
    word_data = '0;

    // Check string on the byte engine
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    for (int i = 0; i < 9; i++) begin
      enable = 1'b1;
      byte_data = check_string[i];
      @(negedge clk);
    end
    enable = 1'b0;
    if (byte_crc !== 32'h0376E6E7) begin
      $display("FAIL check string: %08x", byte_crc);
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
      if (word_crc !== block[38 * v + 37]) begin
        $display("FAIL block %0d: %08x, model %08x", v, word_crc, block[38 * v + 37]);
        errors++;
      end
      @(negedge clk);
      if (late_crc !== block[38 * v + 37]) begin
        $display("FAIL registered block %0d: %08x, model %08x", v, late_crc, block[38 * v + 37]);
        errors++;
      end
    end

    // Load wins over enable
    load = 1'b1;
    enable = 1'b1;
    @(negedge clk);
    load = 1'b0;
    enable = 1'b0;
    if (word_crc !== 32'hFFFFFFFF) begin
      $display("FAIL reload: %08x", word_crc);
      errors++;
    end

    if (errors != 0) $fatal(1, "tb_crc32: %0d errors", errors);
    $display("PASS tb_crc32");
    $finish;
  end

endmodule
