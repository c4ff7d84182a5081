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

  // The update is linear, so the data and state terms are formed apart. With DATA_REGISTER
  // the data term is registered first, and enable must then come one cycle after its word.
  logic [31:0] data_term;

  if (DATA_REGISTER) begin : registered_data
    always_ff @(posedge clk) data_term <= crc_step(32'h0, data);
  end else begin : direct_data
    assign data_term = crc_step(32'h0, data);
  end

  // load comes the cycle before the first word, which keeps the XOR tree free of a mux
  always_ff @(posedge clk) begin
    if (load)        crc <= INIT;
    else if (enable) crc <= crc_step(crc, '0) ^ data_term;
  end

endmodule
