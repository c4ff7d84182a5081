// Core reset at every cycle of a switch: the bank controller and three beam controllers
`timescale 1ns / 1ps

module tb_reset_switch;

  localparam int TAPS  = 18;
  localparam int BEAMS = 3;

  logic clk = 1'b0;
  always #5.5 clk = ~clk;

  logic        rst, cfg_rst;
  logic [1:0]  sample_phase;
  logic [6:0]  slot;
  logic [15:0] frame;

  // Frame timer stand-in, numbered from the start and cleared by the reset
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

  // The stand-in's slot and frame one sample on, as the timer gives them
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

  logic [BEAMS-1:0]       beam_busy, beam_pending, shadow_enable, shadow_bank, shadow_valid, retune_write;
  logic [BEAMS-1:0][7:0]  earliest_offset;
  logic                   retune_enable, retune_bank;
  logic [6:0]             retune_l;
  logic [7:0]             retune_m;
  logic [31:0]            retune_freq;
  logic                   arm, nco_switch, switch_finish, switch_drop, commit_pending, commit_busy;
  logic [15:0]            arm_frame;
  logic [7:0]             weight_write;
  logic [2:0]             weight_beam;
  logic                   weight_shadow, weight_bank, copy_request;
  logic [33:0]            weight_value;
  logic                   refused, overflow;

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

  logic [BEAMS-1:0]       active_enable, active_bank;
  logic [BEAMS-1:0][6:0]  active_l;
  logic [BEAMS-1:0][7:0]  active_m;
  logic [BEAMS-1:0][31:0] active_freq;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic       waiting, switched, nco_hold, frame_start, start, interp_enable, interp_bank;
    logic [6:0] start_phase, interp_l, interp_phi0;
    logic [7:0] interp_m;

    dbf_beam_ctrl #(.TAPS(TAPS)) u_beam (
      .clk (clk), .rst (rst), .cfg_rst (cfg_rst), .sample_phase (sample_phase), .slot (slot), .frame (frame),
      .slot_ahead (slot_ahead), .frame_ahead (frame_ahead),
      .retune_write (retune_write[b]), .retune_enable (retune_enable), .retune_l (retune_l),
      .retune_m (retune_m), .retune_bank (retune_bank), .retune_freq (retune_freq), .busy (beam_busy[b]),
      .arm (arm), .arm_frame (arm_frame), .nco_switch (nco_switch), .switch_finish (switch_finish),
      .switch_drop (switch_drop), .pending (beam_pending[b]), .switched (switched),
      .frame_message (frame_message), .frame_message_number (frame_message_number),
      .frame_message_phase (frame_message_phases[7*b +: 7]), .restart_request (1'b0),
      .link_bad (1'b0), .fifo_valid (1'b0), .resume_hold (), .restart_flush (),
      .shadow_enable (shadow_enable[b]), .shadow_bank (shadow_bank[b]), .shadow_valid (shadow_valid[b]),
      .earliest_offset (earliest_offset[b]),
      .active_enable (active_enable[b]), .active_l (active_l[b]), .active_m (active_m[b]),
      .active_bank (active_bank[b]), .active_freq (active_freq[b]), .nco_hold (nco_hold), .waiting (waiting),
      .frame_start (frame_start), .start (start), .start_phase (start_phase), .interp_enable (interp_enable),
      .interp_l (interp_l), .interp_m (interp_m), .interp_phi0 (interp_phi0), .interp_bank (interp_bank)
    );
  end

  // New set: beam 0 at 1/3 (D = 26, frame start at slot 88 of Fc) on bank 1, beam 1 at 2/7
  // (D = 31, slot 83). Beam 2 stays off and moves to 1/10 (D = 89, slot 25), which must not
  // count as the first stage. The old set is the reset set, every beam off.
  localparam int FIRST_SLOT = 83;
  localparam int QUIET_SLOT = 25;
  localparam logic [31:0] WORD_0 = 32'h0123_4567;
  localparam logic [31:0] WORD_1 = 32'h89ab_cdef;
  localparam logic [31:0] WORD_2 = 32'h0f0f_0f0f;

  int copies;
  always_ff @(posedge clk)
    if (cfg_rst) copies <= 0;
    else if (copy_request) copies <= copies + 1;

  int errors = 0;
  int finished = 0, dropped = 0;

  task automatic send(input logic [63:0] data);
    @(negedge clk);
    msg_valid     = 1'b1;
    msg_data      = data;
    msg_frame_lsb = frame[4:0];
    @(negedge clk);
    msg_valid = 1'b0;
  endtask

  // One run: the reset starts in the given cycle, counted from slot 0 of Fc
  task automatic run(input int reset_cycle);
    logic [15:0] commit_frame;
    logic        want_new, is_new, is_old;
    logic        bank_before;

    cfg_rst = 1'b1;
    rst     = 1'b1;
    repeat (4) @(negedge clk);
    cfg_rst = 1'b0;
    rst     = 1'b0;

    while (slot != 7'd5) @(negedge clk);
    send({4'd3, 1'b0, 3'd0, 1'b1, 7'd1, 8'd3, 7'd0, 1'b1, WORD_0});
    send({4'd3, 1'b0, 3'd1, 1'b1, 7'd2, 8'd7, 7'd0, 1'b0, WORD_1});
    send({4'd3, 1'b0, 3'd2, 1'b0, 7'd1, 8'd10, 7'd0, 1'b1, WORD_2});
    repeat (60) @(negedge clk);
    commit_frame = frame + 16'd2;
    send({4'd4, 12'd0, commit_frame, 32'd0});
    bank_before = weight_bank;

    while (!(frame == commit_frame + 16'(reset_cycle / 240) && slot == 7'((reset_cycle / 3) % 80)
             && int'(sample_phase) == reset_cycle % 3))
      @(negedge clk);
    rst = 1'b1;
    repeat (30) @(negedge clk);
    rst = 1'b0;
    repeat (30) @(negedge clk);

    want_new = reset_cycle >= 3 * FIRST_SLOT;
    is_new = active_enable == 3'b011 && active_l == {7'd1, 7'd2, 7'd1} && active_m == {8'd10, 8'd7, 8'd3}
             && active_bank == 3'b101 && active_freq == {WORD_2, WORD_1, WORD_0}
             && weight_bank != bank_before;
    is_old = active_enable == 3'b000 && active_l == {7'd1, 7'd1, 7'd1} && active_m == {8'd4, 8'd4, 8'd4}
             && active_bank == 3'b000 && active_freq == '0 && weight_bank == bank_before;
    if (want_new) finished++;
    else          dropped++;

    if (want_new ? !is_new : !is_old) begin
      errors++;
      $display("FAIL reset at slot %0d phase %0d: enable %b L %h M %h bank %b words %h %h %h weights %b, want the %s set",
               reset_cycle / 3, reset_cycle % 3, active_enable, active_l, active_m, active_bank,
               active_freq[0], active_freq[1], active_freq[2], weight_bank != bank_before,
               want_new ? "new" : "old");
    end
    if (want_new && copies == 0) begin
      errors++;
      $display("FAIL reset at slot %0d phase %0d: the new weights were not copied to the shadow bank",
               reset_cycle / 3, reset_cycle % 3);
    end
    if (beam_pending != '0 || commit_pending) begin
      errors++;
      $display("FAIL reset at slot %0d phase %0d: pending %b, commit %b after the reset",
               reset_cycle / 3, reset_cycle % 3, beam_pending, commit_pending);
    end
  endtask

  initial begin
    msg_valid     = 1'b0;
    msg_data      = '0;
    msg_frame_lsb = '0;

    for (int c = 3 * QUIET_SLOT - 6; c < 3 * 128; c++) run(c);

    $display("tb_reset_switch: %0d resets finish the switch, %0d drop it, %0d errors", finished, dropped, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
