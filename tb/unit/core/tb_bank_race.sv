// Coefficient write against a commit at the queue head, cycle by cycle
`timescale 1ns / 1ps

module tb_bank_race;

  localparam int TAPS = 18;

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

  logic [0:0]      beam_busy, beam_pending, shadow_enable, shadow_bank, shadow_valid, retune_write;
  logic [0:0][7:0] earliest_offset;
  logic [0:0][1:0] bank_complete;
  logic            retune_enable, retune_bank;
  logic [6:0]      retune_l;
  logic [7:0]      retune_m;
  logic [31:0]     retune_freq;
  logic            arm, nco_switch, commit_pending, commit_busy;
  logic [15:0]     arm_frame;
  logic [7:0]      weight_write;
  logic [2:0]      weight_beam;
  logic            weight_shadow, weight_bank, copy_request;
  logic [33:0]     weight_value;
  logic            refused, overflow;
  logic            switch_finish, switch_drop;

  dbf_bank_ctrl #(.BEAMS(1)) u_bank (
    .clk (clk), .rst (rst), .cfg_rst (cfg_rst), .sample_phase (sample_phase), .slot (slot),
    .frame (frame), .slot_ahead (slot_ahead), .frame_ahead (frame_ahead), .numbered (1'b1),
    .msg_valid (msg_valid), .msg_data (msg_data), .msg_frame_lsb (msg_frame_lsb), .msg_ready (msg_ready),
    .frame_message (frame_message), .frame_message_number (frame_message_number),
    .frame_message_phases (frame_message_phases),
    .beam_busy (beam_busy), .beam_pending (beam_pending), .shadow_enable (shadow_enable),
    .shadow_bank (shadow_bank), .shadow_valid (shadow_valid), .earliest_offset (earliest_offset),
    .bank_complete (bank_complete),
    .retune_write (retune_write), .retune_enable (retune_enable), .retune_l (retune_l),
    .retune_m (retune_m), .retune_bank (retune_bank), .retune_freq (retune_freq),
    .arm (arm), .arm_frame (arm_frame), .nco_switch (nco_switch), .switch_finish (switch_finish),
    .switch_drop (switch_drop), .commit_pending (commit_pending), .commit_busy (commit_busy),
    .weight_write (weight_write), .weight_beam (weight_beam), .weight_shadow (weight_shadow),
    .weight_value (weight_value), .weight_bank (weight_bank), .copy_request (copy_request),
    .refused (refused), .overflow (overflow)
  );

  logic        active_enable, active_bank, waiting, switched;
  logic [6:0]  active_l;
  logic [7:0]  active_m;
  logic [31:0] active_freq;
  logic        frame_start, start, interp_enable, interp_bank;
  logic [6:0]  start_phase, interp_l, interp_phi0;
  logic [7:0]  interp_m;

  dbf_beam_ctrl #(.TAPS(TAPS)) u_beam (
    .clk (clk), .rst (rst), .cfg_rst (cfg_rst), .sample_phase (sample_phase), .slot (slot), .frame (frame),
    .slot_ahead (slot_ahead), .frame_ahead (frame_ahead),
    .retune_write (retune_write[0]), .retune_enable (retune_enable), .retune_l (retune_l),
    .retune_m (retune_m), .retune_bank (retune_bank), .retune_freq (retune_freq), .busy (beam_busy[0]),
    .arm (arm), .arm_frame (arm_frame), .nco_switch (nco_switch), .switch_finish (switch_finish),
    .switch_drop (switch_drop), .pending (beam_pending[0]), .switched (switched),
    .frame_message (frame_message), .frame_message_number (frame_message_number),
    .frame_message_phase (frame_message_phases[6:0]), .restart_request (1'b0),
    .link_bad (1'b0), .fifo_valid (1'b0), .resume_hold (), .restart_flush (),
    .shadow_enable (shadow_enable[0]), .shadow_bank (shadow_bank[0]), .shadow_valid (shadow_valid[0]),
    .earliest_offset (earliest_offset[0]),
    .active_enable (active_enable), .active_l (active_l), .active_m (active_m), .active_bank (active_bank),
    .active_freq (active_freq), .nco_hold (), .waiting (waiting),
    .frame_start (frame_start), .start (start), .start_phase (start_phase), .interp_enable (interp_enable),
    .interp_l (interp_l), .interp_m (interp_m), .interp_phi0 (interp_phi0), .interp_bank (interp_bank)
  );

  logic        reg_req, reg_we, reg_ack;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic [7:0][17:0] gain;
  logic [7:0]       antenna_enable;
  logic [2:0]       readback_beam;
  logic [0:0]       coef_write;
  logic             coef_bank;
  logic [11:0]      coef_address;
  logic [17:0]      coef_data;

  dbf_core_regs #(.VARIANT(0), .BEAMS(1), .TAPS(TAPS)) u_regs (
    .clk (clk), .cfg_rst (cfg_rst),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_status (reg_status),
    .gain (gain), .antenna_enable (antenna_enable), .bank_complete (bank_complete),
    .event_refused (refused), .event_overflow (overflow), .event_underflow (1'b0), .event_mismatch (1'b0),
    .event_phase_mismatch (1'b0),
    .active_l (active_l), .active_m (active_m), .active_freq (active_freq), .active_bank (active_bank),
    .active_enable (active_enable), .beam_pending (beam_pending), .beam_waiting (waiting),
    .shadow_valid (shadow_valid), .shadow_enable (shadow_enable), .shadow_bank (shadow_bank),
    .commit_busy (commit_busy),
    .readback_beam (readback_beam), .readback_weight ('0),
    .coef_write (coef_write), .coef_bank (coef_bank), .coef_address (coef_address), .coef_data (coef_data),
    .coef_ready (1'b1)
  );

  int cycle;
  always_ff @(posedge clk) cycle <= cycle + 1;

  // Watch the bank that the commit selects from its check on. The check
  // cycle is the first one with commit_busy set.
  int   check_cycle, arm_cycle, landed_cycle;
  logic watching;

  always_ff @(posedge clk) begin
    if (watching && commit_busy && check_cycle < 0) check_cycle <= cycle;
    if (watching && arm && arm_cycle < 0) arm_cycle <= cycle;
    if (watching && coef_write[0] && coef_bank == 1'b1 && landed_cycle < 0) landed_cycle <= cycle;
  end

  int errors = 0;

  task automatic send(input logic [63:0] data);
    @(negedge clk);
    msg_valid     = 1'b1;
    msg_data      = data;
    msg_frame_lsb = frame[4:0];
    @(negedge clk);
    msg_valid = 1'b0;
  endtask

  task automatic access(input logic write, input int address, input int data, output logic [31:0] result,
                        output logic [1:0] status);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = 20'(address);
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b1) @(negedge clk);
    result = reg_rdata;
    status = reg_status;
  endtask

  // One replay: beam 0 enabled on bank 1, bank 1 complete, then a commit and
  // a coefficient write to bank 1 whose request is `lead` cycles ahead of the
  // cycle in which the commit reaches the head
  task automatic replay(input string name, input int lead, input logic [1:0] want_status,
                        input logic want_arm);
    logic [31:0] result;
    logic [1:0]  status;
    int          commit_cycle, write_cycle, refused_count;
    logic [1:0]  write_status;

    cfg_rst  = 1'b1;
    rst      = 1'b1;
    watching = 1'b0;
    repeat (4) @(negedge clk);
    cfg_rst = 1'b0;
    rst     = 1'b0;

    send({4'd3, 1'b0, 3'd0, 1'b1, 7'd1, 8'd4, 7'd0, 1'b1, 32'd0});
    access(1'b1, 32'h01080, 32'h2, result, status);
    repeat (40) @(negedge clk);

    check_cycle  = -1;
    arm_cycle    = -1;
    landed_cycle = -1;
    watching     = 1'b1;

    // The message is queued at the edge that ends its cycle, moves into the
    // head register in the next cycle, is loaded in the cycle after that and
    // judged one cycle later
    @(negedge clk);
    commit_cycle  = cycle;
    msg_valid     = 1'b1;
    msg_data      = {4'd4, 12'd0, frame + 16'd2, 32'd0};
    msg_frame_lsb = frame[4:0];
    write_cycle   = commit_cycle + 3 - lead;
    while (cycle < write_cycle) begin
      @(negedge clk);
      msg_valid = 1'b0;
    end
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = 20'h11005;
    reg_wdata = 32'h123;
    @(negedge clk);
    msg_valid = 1'b0;
    reg_req   = 1'b0;
    while (reg_ack !== 1'b1) @(negedge clk);
    write_status = reg_status;
    repeat (30) @(negedge clk);
    watching = 1'b0;

    access(1'b0, 32'h01040, 0, result, status);
    refused_count = int'(result);

    if (check_cycle != commit_cycle + 3) begin
      errors++;
      $display("FAIL %s: commit judged in cycle %0d, expected %0d", name, check_cycle - commit_cycle,
               3);
    end
    if (arm_cycle >= 0 && landed_cycle >= 0) begin
      errors++;
      $display("FAIL %s: bank 1 armed in cycle %0d and written in cycle %0d", name,
               arm_cycle - commit_cycle, landed_cycle - commit_cycle);
    end
    if ((arm_cycle >= 0) != want_arm || (refused_count == 1) == want_arm) begin
      errors++;
      $display("FAIL %s: commit %s, %0d refused", name, (arm_cycle >= 0) ? "armed" : "not armed", refused_count);
    end
    if (write_status != want_status) begin
      errors++;
      $display("FAIL %s: write answered %0d, expected %0d", name, write_status, want_status);
    end
    $display("%s: write %0d cycles before the check, commit %s, bank 1 %s", name, lead,
             (arm_cycle >= 0) ? "armed" : "refused", (landed_cycle >= 0) ? "written" : "untouched");
  endtask

  initial begin
    cycle     = 0;
    msg_valid = 1'b0;
    msg_data  = '0;
    msg_frame_lsb = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    // Accepted, so the flag is clear when the commit is judged
    replay("write before the check", 1, dbf_pkg::REG_OK, 1'b0);
    // Same cycle: the commit is judged first and the write is busy
    replay("write in the check cycle", 0, dbf_pkg::REG_BUSY, 1'b1);

    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
