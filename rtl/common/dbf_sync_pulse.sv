// Pulse crossing through a toggle, for pulses at least three destination cycles apart
module dbf_sync_pulse (
  input  logic source_clk,
  input  logic source_pulse,
  input  logic dest_clk,
  output logic dest_pulse
);

  // verilator lint_off PROCASSINIT
  logic toggle = 1'b0;
  logic toggle_seen = 1'b0;
  // verilator lint_on PROCASSINIT
  logic toggle_sync;

  always_ff @(posedge source_clk)
    if (source_pulse) toggle <= ~toggle;

  dbf_sync_bits #(.WIDTH(1), .STAGES(2)) sync (
    .clk(dest_clk), .async_in(toggle), .sync_out(toggle_sync)
  );

  always_ff @(posedge dest_clk) toggle_seen <= toggle_sync;

  assign dest_pulse = toggle_sync ^ toggle_seen;

endmodule
