// CRC-32/MPEG-2 (polynomial 04C11DB7, no reflection), one data word per cycle
module dbf_crc32 #(
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  start,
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

  // start loads the initial value; start with enable folds the word into it
  always_ff @(posedge clk) begin
    if (enable) crc <= crc_step(start ? INIT : crc, data);
    else if (start) crc <= INIT;
  end

endmodule
