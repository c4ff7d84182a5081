`timescale 1ns / 1ps
// Stand-in for dbf_sample_flop that resolves at random inside its setup-and-hold window
/* verilator lint_off PROCASSINIT */
module dbf_sample_flop #(
  parameter FALLING = 0
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // TRELLIS_FF of speed grade 7: setup 0 ps as nextpnr reports it, hold 269 ps from the timing
  // database. The resolution time is assumed, well inside half a core period.
  localparam real SETUP_NS = 0.0;
  localparam real HOLD_NS = 0.269;
  localparam real RESOLVE_NS = 1.0;

  logic        state = 1'b0;
  logic        d_now = 1'b0;
  logic        d_before = 1'b0;
  real         changed_at = -1.0e9;
  real         changed_before = -1.0e9;
  real         edge_at = -1.0e9;
  real         aperture = 0.0;
  int unsigned draw = 0;
  int unsigned key = 0;
  bit          each_edge = 0;
  int          seed = 1;
  string       path;
  string       edge_name;

  // Counts and the spread of the d changes against the edges, for the report
  int          edges = 0;
  int          changes = 0;
  int          in_window = 0;
  int          taken = 0;
  real         offset_low = 1.0e9;
  real         offset_high = -1.0e9;

  assign q = state;

  function automatic int unsigned mixed(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic real next_aperture();
    draw = draw + 1;
    return -SETUP_NS + (SETUP_NS + HOLD_NS) * real'(mixed(key ^ mixed(draw)) % 1000) / 999.0;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    each_edge = $test$plusargs("sample_flop_each_edge");
    path = $sformatf("%m");
    edge_name = "rising";
    if (FALLING) edge_name = "falling";
    key = 32'h811c9dc5 ^ mixed(seed);
    for (int i = 0; i < path.len(); i++) key = (key ^ int'(path[i])) * 32'h01000193;
    // One aperture per power-up, so a fixed phase resolves the same way on every edge of a run
    aperture = next_aperture();
  end

  // Input history, the last two changes
  always @(d) begin
    d_before = d_now;
    d_now = d;
    changed_before = changed_at;
    changed_at = $realtime;
    if (edges > 0) begin
      changes++;
      if ($realtime - edge_at < offset_low) offset_low = $realtime - edge_at;
      if ($realtime - edge_at > offset_high) offset_high = $realtime - edge_at;
    end
  end

  // Value of d at a time inside the window
  function automatic logic d_at(input real when);
    if (changed_at <= when) return d_now;
    if (changed_before <= when) return d_before;
    return !d_before;
  endfunction

  task automatic sample;
    real edge_time;
    edge_time = $realtime;
    edge_at = edge_time;
    edges++;
    if (each_edge) aperture = next_aperture();
    state <= d;
    #(HOLD_NS);
    if (changed_at >= edge_time - SETUP_NS || changed_before >= edge_time - SETUP_NS) begin
      in_window++;
      #(RESOLVE_NS - HOLD_NS);
      state = d_at(edge_time + aperture);
      if (state == d_now) taken++;
    end
  endtask

  generate
    if (FALLING) begin : g_falling
      always @(negedge clk) sample();
    end else begin : g_rising
      always @(posedge clk) sample();
    end
  endgenerate

  final
    if (changes > 0)
      $display("info sample flop %s: %s edge, aperture %0.3f ns, %0d changes of d at %0.3f to %0.3f ns after an edge, %0d inside the window, %0d of them taken",
               path, edge_name, aperture, changes, offset_low, offset_high, in_window, taken);

endmodule
