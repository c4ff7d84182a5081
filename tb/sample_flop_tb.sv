`timescale 1ns / 1ps
// Check of the random-resolution model of dbf_sample_flop
module sample_flop_tb;

  localparam int FLOPS = 64;
  localparam real PERIOD = 10.0;
  localparam real HOLD_NS = 0.269;
  localparam real RESOLVE_NS = 1.0;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else failed++;
    $display("check %-44s %s", what, ok ? "PASS" : "FAIL");
  endtask

  logic clk = 1'b0;
  logic d = 1'b0;
  logic [FLOPS-1:0] rising_q;
  logic [FLOPS-1:0] falling_q;

  always #(PERIOD / 2.0) clk = !clk;

  for (genvar i = 0; i < FLOPS; i++) begin : g_flop
    dbf_sample_flop #(.FALLING(0)) rising (.clk(clk), .d(d), .q(rising_q[i]));
    dbf_sample_flop #(.FALLING(1)) falling (.clk(clk), .d(d), .q(falling_q[i]));
  end

  function automatic int ones(input logic [FLOPS-1:0] value);
    ones = 0;
    for (int i = 0; i < FLOPS; i++) ones += int'(value[i]);
  endfunction

  // Toggle d at offset from the next edge of one kind, then read the flops after that edge
  // and after the one behind it
  logic [FLOPS-1:0] first_read;
  logic [FLOPS-1:0] second_read;

  task automatic toggle_near(input bit falling, input real offset);
    if (falling) @(negedge clk);
    else @(posedge clk);
    #(PERIOD + offset);
    d = !d;
    #(RESOLVE_NS + 0.1 - offset);
    first_read = falling ? falling_q : rising_q;
    #(PERIOD);
    second_read = falling ? falling_q : rising_q;
  endtask

  // Share of the flops that took a change at one offset, and the same choice on every repeat
  task automatic window_point(input bit falling, input real offset, output int taken, output bit same);
    logic [FLOPS-1:0] choice;
    logic [FLOPS-1:0] again;
    toggle_near(falling, offset);
    choice = d ? first_read : ~first_read;
    same = 1'b1;
    for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
      toggle_near(falling, offset);
      again = d ? first_read : ~first_read;
      if (again != choice) same = 1'b0;
    end
    taken = ones(choice);
  endtask

  initial begin
    int  taken;
    bit  same;
    bit  settled;
    string edge_name;
    #(3.0 * PERIOD);
    for (int kind = 0; kind < 2; kind++) begin
      edge_name = kind ? "falling" : "rising";

      // Outside the window
      toggle_near(kind, -1.0);
      check((kind ? falling_q : rising_q) == {FLOPS{d}} && first_read == {FLOPS{d}},
            $sformatf("%s, d 1.0 ns before the edge", edge_name));
      toggle_near(kind, HOLD_NS + 0.05);
      check(first_read == {FLOPS{!d}} && second_read == {FLOPS{d}},
            $sformatf("%s, d 0.32 ns after the edge", edge_name));

      // Inside the window
      window_point(kind, 0.135, taken, same);
      check(taken > FLOPS / 8 && taken < FLOPS - FLOPS / 8 && same,
            $sformatf("%s, d in the middle of the window", edge_name));
      $display("info %s edge: %0d of %0d flops took d 0.135 ns after the edge", edge_name, taken, FLOPS);
      settled = (second_read == {FLOPS{d}});
      check(settled, $sformatf("%s, taken by the next edge", edge_name));
      window_point(kind, 0.02, taken, same);
      check(taken > FLOPS / 2 && same, $sformatf("%s, d early in the window", edge_name));
      window_point(kind, 0.25, taken, same);
      check(taken < FLOPS / 2 && same, $sformatf("%s, d late in the window", edge_name));
    end

    // q holds its old value until the resolution time
    @(posedge clk);
    #(PERIOD + 0.1);
    d = !d;
    #(0.5);
    check(rising_q == {FLOPS{!d}}, "old value before the resolution time");
    #(RESOLVE_NS);
    check(ones(rising_q) != 0 && ones(rising_q) != FLOPS, "resolved after the resolution time");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sample flop model check failed");
    $finish;
  end

endmodule
