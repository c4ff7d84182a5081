`timescale 1ns / 1ps
// Check of the random-resolution model of dbf_sync_bits
module sync_bits_tb;

  localparam int  COPIES = 64;
  localparam int  WIDTH = 4;
  localparam real PERIOD = 10.0;
  localparam real HOLD_NS = 0.269;

  int  passed = 0;
  int  failed = 0;
  real skew = 2.43;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else failed++;
    $display("check %-52s %s", what, ok ? "PASS" : "FAIL");
  endtask

  logic             clk = 1'b0;
  logic [WIDTH-1:0] bus = '0;
  logic [WIDTH-1:0] out [COPIES];
  logic             out_mixed [COPIES];

  always #(PERIOD / 2.0) clk = !clk;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    dbf_sync_bits #(.WIDTH(WIDTH), .STAGES(2)) sync (.clk(clk), .async_in(bus), .sync_out(out[i]));
    assign out_mixed[i] = sync.out_mixed;
  end

  // Move every bit at an offset from a rising edge, then read what that edge took (after the
  // second stage) and what the next one took
  logic [WIDTH-1:0] first_seen [COPIES];
  logic [WIDTH-1:0] next_seen [COPIES];
  bit               flagged [COPIES];

  task automatic jump_near(input real offset);
    real edge_at;
    @(posedge clk);
    edge_at = $realtime + PERIOD;
    #(PERIOD + offset);
    bus = ~bus;
    #(edge_at + PERIOD + 1.0 - $realtime);
    for (int i = 0; i < COPIES; i++) begin
      first_seen[i] = out[i];
      flagged[i] = out_mixed[i];
    end
    #(PERIOD);
    for (int i = 0; i < COPIES; i++) next_seen[i] = out[i];
  endtask

  function automatic int count_value(input logic [WIDTH-1:0] value);
    count_value = 0;
    for (int i = 0; i < COPIES; i++) if (first_seen[i] === value) count_value++;
  endfunction

  function automatic bit all_next(input logic [WIDTH-1:0] value);
    all_next = 1'b1;
    for (int i = 0; i < COPIES; i++) if (next_seen[i] !== value) all_next = 1'b0;
  endfunction

  initial begin
    int  old_count, new_count, mixed_count, flag_errors;
    bit  known;
    void'($value$plusargs("sync_skew_ns=%f", skew));
    #(3.0 * PERIOD);

    // Outside the skew and the window
    jump_near(-skew - 0.3);
    check(count_value(bus) == COPIES && all_next(bus), "bus moved before the latest bit route");
    jump_near(HOLD_NS + 0.05);
    check(count_value(~bus) == COPIES && all_next(bus), "bus moved after the hold time");

    // Inside the skew every bit is old or new, the copies disagree, and the next edge is clean
    jump_near(-skew / 2.0);
    old_count = count_value(~bus);
    new_count = count_value(bus);
    mixed_count = COPIES - old_count - new_count;
    known = 1'b1;
    flag_errors = 0;
    for (int i = 0; i < COPIES; i++) begin
      if (^first_seen[i] === 1'bx) known = 1'b0;
      if (flagged[i] != (first_seen[i] !== bus && first_seen[i] !== ~bus)) flag_errors++;
    end
    $display("info bus moved %0.3f ns before the edge: %0d copies old, %0d new, %0d mixed",
             skew / 2.0, old_count, new_count, mixed_count);
    check(known, "every bit is 0 or 1");
    check(mixed_count > COPIES / 4, "mixed samples inside the skew");
    check(flag_errors == 0, "mixed flag marks exactly the mixed samples");
    check(all_next(bus), "new value on the next edge");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sync bits model check failed");
    $finish;
  end

endmodule
