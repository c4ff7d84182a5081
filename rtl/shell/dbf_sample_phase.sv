// Output sample grid: phase 0 is the core cycle after phase30 is sampled going low
module dbf_sample_phase (
  input  logic       core_clk,
  input  logic       phase30,
  output logic [1:0] sample_phase
);

  // phase30 comes from the same PLL with its edges 2.8 ns from core_clk, so one flop is enough
  // verilator lint_off PROCASSINIT
  logic       sampled = 1'b0;
  logic       sampled_last = 1'b0;
  logic [1:0] phase = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge core_clk) begin
    sampled      <= phase30;
    sampled_last <= sampled;
    if (sampled_last && !sampled) phase <= 2'd0;
    else                          phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
  end

  assign sample_phase = phase;

endmodule
