// CRC-32/MPEG-2 (polynomial 04C11DB7, no reflection), one data word per cycle
module dbf_crc32 #(
  parameter int DATA_WIDTH    = 32,
  parameter bit DATA_REGISTER = 1'b0
) (
  input  logic                  clk,
  input  logic                  load,
  input  logic                  enable,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [31:0]           crc
);

  localparam logic [31:0] POLY = 32'h04C11DB7;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [DATA_WIDTH-1:0] value);
    logic [31:0] next;
    logic        feedback;
    next = state;
    for (int i = DATA_WIDTH - 1; i >= 0; i--) begin
      feedback = next[31] ^ value[i];
      next = {next[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
    return next;
  endfunction

  // The update is linear, so each output bit is the parity of a fixed set of state bits and a
  // fixed set of data bits. Writing it as masked parities lets synthesis build balanced XOR trees,
  // which the bit-serial loop above does not give. With DATA_REGISTER the data parities are
  // registered first, and enable must then come one cycle after its word.
  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int j = 0; j < 32; j++) begin
      column = crc_step(32'h1 << j, '0);
      for (int i = 0; i < 32; i++) masks[32*i + j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [32*DATA_WIDTH-1:0] data_masks();
    logic [32*DATA_WIDTH-1:0] masks;
    logic [31:0]              column;
    for (int k = 0; k < DATA_WIDTH; k++) begin
      column = crc_step(32'h0, DATA_WIDTH'(1) << k);
      for (int i = 0; i < 32; i++) masks[DATA_WIDTH*i + k] = column[i];
    end
    return masks;
  endfunction

  // Row i of each mask sits at bits [width*i +: width]
  localparam logic [32*32-1:0]         STATE_MASK = state_masks();
  localparam logic [32*DATA_WIDTH-1:0] DATA_MASK  = data_masks();

  logic [31:0] data_term;
  logic [31:0] data_parity;
  logic [31:0] state_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_parity[i] = ^(data & DATA_MASK[DATA_WIDTH*i +: DATA_WIDTH]);
      state_term[i]  = ^(crc & STATE_MASK[32*i +: 32]);
    end
  end

  if (DATA_REGISTER) begin : registered_data
    always_ff @(posedge clk) data_term <= data_parity;
  end else begin : direct_data
    assign data_term = data_parity;
  end

  // load comes the cycle before the first word, which keeps the XOR tree free of a mux
  always_ff @(posedge clk) begin
    if (load)        crc <= INIT;
    else if (enable) crc <= state_term ^ data_term;
  end

endmodule
