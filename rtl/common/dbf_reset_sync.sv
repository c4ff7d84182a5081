// Reset synchronizer: asserts at once, releases on the destination clock
module dbf_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst,
  output logic sync_rst
);

  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [STAGES-1:0] stage = '1;
  // verilator lint_on PROCASSINIT

  // Asynchronous assert so that a reset taken while the clock is stopped is
  // already present on the first edge after the clock returns.
  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst) stage <= '1;
    else           stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign sync_rst = stage[STAGES-1];

endmodule
