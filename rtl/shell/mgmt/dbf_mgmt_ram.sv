// Simple dual-port RAM with registered read
module dbf_mgmt_ram #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

  logic [31:0] memory [1 << ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
