`timescale 1ns / 1ps
// Stand-in for dbf_sync_bits whose first stage sees each bit through its own route delay and
// resolves at random inside the setup-and-hold window
/* verilator lint_off PROCASSINIT */
module dbf_sync_bits #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // TRELLIS_FF of speed grade 7 as in dbf_sample_flop_random. The route delay of each bit is
  // drawn once per run up to the skew, by default the largest routed delay of a link_clk and
  // core_clk crossing (1.61 ns one way, 2.43 ns the other), so the skew between bits can reach it.
  localparam real SETUP_NS = 0.0;
  localparam real HOLD_NS = 0.269;
  localparam int  HISTORY = 4;

  // The first stage is written after the hold time, the others on the edge
  logic [WIDTH-1:0]  first = '0;
  logic [WIDTH-1:0]  stage [STAGES];
  logic              first_mixed = 1'b0;
  logic [STAGES-1:0] stage_mixed = '0;

  real         skew = 2.43;
  real         route [WIDTH];
  real         changed_at [WIDTH][HISTORY];
  logic        value_at [WIDTH][HISTORY];
  logic [WIDTH-1:0] last_in = '0;
  int unsigned key = 0;
  int unsigned draw = 0;
  int          seed = 1;
  string       path;

  // Counts for the testbench and the report
  int edges = 0;
  int in_window = 0;
  int mixed = 0;

  // sync_out is a value that the input never held
  logic out_mixed;

  assign sync_out  = stage[STAGES-1];
  assign out_mixed = stage_mixed[STAGES-1];

  function automatic int unsigned mixed_hash(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic real next_fraction();
    draw = draw + 1;
    return real'(mixed_hash(key ^ mixed_hash(draw)) % 1000) / 999.0;
  endfunction

  initial begin
    if (STAGES < 2) $fatal(1, "%m: the model needs at least two stages");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_skew_ns=%f", skew));
    path = $sformatf("%m");
    key = 32'h811c9dc5 ^ mixed_hash(seed);
    for (int i = 0; i < path.len(); i++) key = (key ^ int'(path[i])) * 32'h01000193;
    for (int i = 0; i < WIDTH; i++) begin
      route[i] = skew * next_fraction();
      for (int h = 0; h < HISTORY; h++) begin
        changed_at[i][h] = -1.0e9;
        value_at[i][h] = 1'b0;
      end
    end
  end

  // Change history of every bit, newest first
  always @(async_in) begin
    for (int i = 0; i < WIDTH; i++)
      if (async_in[i] !== last_in[i]) begin
        for (int h = HISTORY - 1; h > 0; h--) begin
          changed_at[i][h] = changed_at[i][h-1];
          value_at[i][h] = value_at[i][h-1];
        end
        changed_at[i][0] = $realtime;
        value_at[i][0] = async_in[i];
      end
    last_in = async_in;
  end

  // Input bit as the flop sees it at a time
  function automatic logic seen(input int bit_index, input real when);
    for (int h = 0; h < HISTORY; h++)
      if (changed_at[bit_index][h] + route[bit_index] <= when) return value_at[bit_index][h];
    return value_at[bit_index][HISTORY-1];
  endfunction

  // Input bus at a time, before the routes
  function automatic logic [WIDTH-1:0] bus_at(input real when);
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i++) value[i] = seen(i, when + route[i]);
    return value;
  endfunction

  function automatic bit changes_within(input int bit_index, input real from, input real to);
    for (int h = 0; h < HISTORY; h++)
      if (changed_at[bit_index][h] + route[bit_index] >= from
          && changed_at[bit_index][h] + route[bit_index] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // A bit whose arrival falls inside the window takes its value at a random aperture, drawn
  // again on every edge
  task automatic sample;
    real              edge_time;
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] earlier;
    logic [WIDTH-1:0] later;
    bit               window;
    edge_time = $realtime;
    edges++;
    #(HOLD_NS);
    window = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if (changes_within(i, edge_time - SETUP_NS, edge_time + HOLD_NS)) begin
        window = 1'b1;
        value[i] = seen(i, edge_time - SETUP_NS + (SETUP_NS + HOLD_NS) * next_fraction());
      end else begin
        value[i] = seen(i, edge_time);
      end
    end

    // Mixed when the sample is neither the bus before the skew nor the bus after it
    earlier = bus_at(edge_time - skew - 2.0 * HOLD_NS - 1.0);
    later = last_in;
    if (window) in_window++;
    first = value;
    first_mixed = value !== earlier && value !== later;
    if (first_mixed) mixed++;
  endtask

  always @(posedge clk) begin
    stage[1] <= first;
    stage_mixed[1] <= first_mixed;
    for (int s = 2; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
      stage_mixed[s] <= stage_mixed[s-1];
    end
    sample();
  end

  final
    if (mixed > 0 || in_window > 0)
      $display("info sync bits %s: skew %0.2f ns, %0d edges, %0d with a bit in the window, %0d mixed samples",
               path, skew, edges, in_window, mixed);

endmodule
