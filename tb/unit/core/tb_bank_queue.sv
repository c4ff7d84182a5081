// Queue head times, the late rule at its edge and the queue depth, cycle by cycle
`timescale 1ns / 1ps

module tb_bank_queue;

  localparam int BEAMS = 6;
  localparam int TAPS  = 18;

  logic clk = 1'b0;
  always #5.5 clk = ~clk;

  logic        rst, cfg_rst;
  logic [1:0]  sample_phase;
  logic [6:0]  slot;
  logic [15:0] frame;

  // Frame timer stand-in, numbered from the start
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_phase <= '0;
      slot         <= '0;
      frame        <= 16'd100;
    end else begin
      sample_phase <= (sample_phase == 2'd2) ? 2'd0 : sample_phase + 2'd1;
      if (sample_phase == 2'd2) begin
        slot <= (slot == 7'd79) ? 7'd0 : slot + 7'd1;
        if (slot == 7'd79) frame <= frame + 16'd1;
      end
    end
  end

  logic [6:0]  slot_ahead;
  logic [15:0] frame_ahead;

  assign slot_ahead  = (slot == 7'd79) ? 7'd0 : slot + 7'd1;
  assign frame_ahead = (slot == 7'd79) ? frame + 16'd1 : frame;

  logic        msg_valid, msg_ready;
  logic [63:0] msg_data;
  logic [4:0]  msg_frame_lsb;

  logic        frame_message;
  logic [15:0] frame_message_number;
  logic [41:0] frame_message_phases;

  logic [BEAMS-1:0]      beam_busy, beam_pending, shadow_enable, shadow_bank, shadow_valid, retune_write;
  logic [BEAMS-1:0][7:0] earliest_offset;
  logic                  retune_enable, retune_bank;
  logic [6:0]            retune_l;
  logic [7:0]            retune_m;
  logic [31:0]           retune_freq;
  logic                  arm, nco_switch, commit_pending, commit_busy;
  logic [15:0]           arm_frame;
  logic [7:0]            weight_write;
  logic [2:0]            weight_beam;
  logic                  weight_shadow, weight_bank, copy_request;
  logic [33:0]           weight_value;
  logic                  refused, overflow;
  logic                  switch_finish, switch_drop;

  dbf_bank_ctrl #(.BEAMS(BEAMS)) u_bank (
    .clk (clk), .rst (rst), .cfg_rst (cfg_rst), .sample_phase (sample_phase), .slot (slot),
    .frame (frame), .slot_ahead (slot_ahead), .frame_ahead (frame_ahead), .numbered (1'b1),
    .msg_valid (msg_valid), .msg_data (msg_data), .msg_frame_lsb (msg_frame_lsb), .msg_ready (msg_ready),
    .frame_message (frame_message), .frame_message_number (frame_message_number),
    .frame_message_phases (frame_message_phases),
    .beam_busy (beam_busy), .beam_pending (beam_pending), .shadow_enable (shadow_enable),
    .shadow_bank (shadow_bank), .shadow_valid (shadow_valid), .earliest_offset (earliest_offset),
    .bank_complete ({BEAMS{2'b11}}),
    .retune_write (retune_write), .retune_enable (retune_enable), .retune_l (retune_l),
    .retune_m (retune_m), .retune_bank (retune_bank), .retune_freq (retune_freq),
    .arm (arm), .arm_frame (arm_frame), .nco_switch (nco_switch), .switch_finish (switch_finish),
    .switch_drop (switch_drop), .commit_pending (commit_pending), .commit_busy (commit_busy),
    .weight_write (weight_write), .weight_beam (weight_beam), .weight_shadow (weight_shadow),
    .weight_value (weight_value), .weight_bank (weight_bank), .copy_request (copy_request),
    .refused (refused), .overflow (overflow)
  );

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    dbf_beam_ctrl #(.TAPS(TAPS)) u_beam (
      .clk (clk), .rst (rst), .cfg_rst (cfg_rst), .sample_phase (sample_phase), .slot (slot), .frame (frame),
      .slot_ahead (slot_ahead), .frame_ahead (frame_ahead),
      .retune_write (retune_write[b]), .retune_enable (retune_enable), .retune_l (retune_l),
      .retune_m (retune_m), .retune_bank (retune_bank), .retune_freq (retune_freq), .busy (beam_busy[b]),
      .arm (arm), .arm_frame (arm_frame), .nco_switch (nco_switch), .switch_finish (switch_finish),
      .switch_drop (switch_drop), .pending (beam_pending[b]), .switched (),
      .frame_message (frame_message), .frame_message_number (frame_message_number),
      .frame_message_phase (frame_message_phases[7*b +: 7]), .restart_request (1'b0),
      .link_bad (1'b0), .fifo_valid (1'b0), .resume_hold (), .restart_flush (),
      .shadow_enable (shadow_enable[b]), .shadow_bank (shadow_bank[b]), .shadow_valid (shadow_valid[b]),
      .earliest_offset (earliest_offset[b]),
      .active_enable (), .active_l (), .active_m (), .active_bank (), .active_freq (), .nco_hold (),
      .waiting (), .frame_start (), .start (), .start_phase (), .interp_enable (), .interp_l (),
      .interp_m (), .interp_phi0 (), .interp_bank ()
    );
  end

  // Cycle count from the reset, which is also the timer's cycle in its frames
  int cycle;
  always_ff @(posedge clk) cycle <= rst ? 0 : cycle + 1;

  // Head events
  int writes, retunes, overflows, refusals, arms, last_write, last_retune, judged_cycle;
  int write_gaps, retune_gaps;
  logic [7:0] judged_earliest;
  logic       busy_before;

  always_ff @(posedge clk) begin
    busy_before <= commit_busy;
    if (weight_write != '0) begin
      if (writes > 0 && cycle != last_write + 1) write_gaps <= write_gaps + 1;
      writes     <= writes + 1;
      last_write <= cycle;
    end
    if (retune_write != '0) begin
      if (retunes > 0 && cycle != last_retune + 1) retune_gaps <= retune_gaps + 1;
      retunes     <= retunes + 1;
      last_retune <= cycle;
    end
    if (overflow) overflows <= overflows + 1;
    if (refused)  refusals  <= refusals + 1;
    if (arm)      arms      <= arms + 1;
    if (commit_busy && !busy_before) begin
      judged_cycle    <= cycle;
      judged_earliest <= u_bank.earliest;
    end
  end

  int errors = 0;

  task automatic expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", what, got, want);
    end else begin
      $display("%s: %0d", what, got);
    end
  endtask

  function automatic logic [63:0] retune_message(input int beam, input logic enable, input int l, input int m);
    return {4'd3, 1'b0, 3'(beam), enable, 7'(l), 8'(m), 7'd0, 1'b0, 32'h01234567 + 32'(l)};
  endfunction

  function automatic logic [63:0] weight_message(input int beam, input int antenna, input int value);
    return {4'd2, 1'b0, 3'(beam), 1'b0, 3'(antenna), 18'd0, 34'(value)};
  endfunction

  function automatic logic [63:0] commit_message(input logic [15:0] target);
    return {4'd4, 12'd0, target, 32'd0};
  endfunction

  // One message per cycle, each carried in frame carrier (low bits)
  task automatic send(input logic [63:0] data, input logic [4:0] carrier);
    msg_valid     = 1'b1;
    msg_data      = data;
    msg_frame_lsb = carrier;
    @(negedge clk);
    msg_valid = 1'b0;
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic reset_all;
    cfg_rst = 1'b1;
    rst     = 1'b1;
    repeat (4) @(negedge clk);
    cfg_rst = 1'b0;
    rst     = 1'b0;
    @(negedge clk);
    writes = 0; retunes = 0; overflows = 0; refusals = 0; arms = 0;
    write_gaps = 0; retune_gaps = 0; judged_cycle = -1;
  endtask

  int first_push, frame_start_cycle;

  initial begin
    msg_valid     = 1'b0;
    msg_data      = '0;
    msg_frame_lsb = '0;

    // 40 writes and retunes on consecutive cycles: each takes one cycle at the
    // head and leaves three cycles after its push
    reset_all();
    wait_cycle(100);
    first_push = cycle;
    for (int n = 0; n < 40; n++)
      send((n % 2 == 0) ? weight_message(n % BEAMS, n % 8, n) : retune_message(n % BEAMS, 1'b0, 1, 4),
           frame[4:0]);
    wait_cycle(first_push + 60);
    expect_equal("writes taken", writes, 20);
    expect_equal("retunes taken", retunes, 20);
    expect_equal("cycles between the first push and its write", last_write - 38 - first_push, 3);
    expect_equal("gaps between writes and retunes", last_retune - last_write, 1);
    expect_equal("overflows", overflows, 0);

    // A retune of beam 0 to 1/10 (D = 89, offset 25) and a commit right behind
    // it for the current frame, carried in the frame before, judged at slot 40.
    // The commit waits 11 cycles behind the retune, sees offset 25 and is late.
    reset_all();
    frame_start_cycle = 4 * 240;
    wait_cycle(frame_start_cycle + 3 * 40 - 14);
    send(retune_message(0, 1'b1, 1, 10), frame[4:0] - 5'd1);
    send(commit_message(frame), frame[4:0] - 5'd1);
    wait_cycle(frame_start_cycle + 3 * 40 + 10);
    expect_equal("cycles from the retune write to the commit check", judged_cycle - last_retune, 11);
    expect_equal("commit checked in cycle of the frame", judged_cycle - frame_start_cycle, 3 * 40);
    expect_equal("earliest offset seen by the commit", int'(judged_earliest), 25);
    expect_equal("late commit refused", refusals, 1);
    expect_equal("late commit armed", arms, 0);

    // Late rule at its edge: the same commit checked in the last cycle of slot
    // 23 is in time, and in the first cycle of slot 24 it is late
    for (int late = 0; late < 2; late++) begin
      reset_all();
      send(retune_message(0, 1'b1, 1, 10), frame[4:0]);
      frame_start_cycle = 4 * 240;
      wait_cycle(frame_start_cycle + 3 * 23 + 2 + late - 3);
      send(commit_message(frame), frame[4:0] - 5'd1);
      wait_cycle(frame_start_cycle + 3 * 30);
      expect_equal(late ? "check cycle, late" : "check cycle, in time", judged_cycle - frame_start_cycle,
                   3 * 23 + 2 + late);
      expect_equal(late ? "refused at slot 24" : "refused at slot 23", refusals, late);
      expect_equal(late ? "armed at slot 24" : "armed at slot 23", arms, 1 - late);
    end

    // Queue depth: behind an armed commit the head register and the RAM hold
    // 64 entries, so the 65th and 66th of a burst overflow, and the others
    // drain one a cycle once the switch is complete
    reset_all();
    wait_cycle(2 * 240);
    send(commit_message(frame + 16'd2), frame[4:0]);
    wait_cycle(2 * 240 + 60);
    for (int n = 0; n < 66; n++) send(weight_message(1, n % 8, n), frame[4:0]);
    wait_cycle(6 * 240);
    expect_equal("commit armed", arms, 1);
    expect_equal("overflows of a 66-message burst", overflows, 2);
    expect_equal("writes taken after the switch", writes, 64);
    expect_equal("gaps between those writes", write_gaps, 0);
    expect_equal("first write after the switch, cycle of frame", last_write - 63 - 4 * 240, 3 * 125 + 2);

    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
