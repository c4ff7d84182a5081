// In-band message queue and bank switching.
// Weight writes, retunes and commits wait in one queue in arrival order. A
// write or retune leaves the head for the shadow set in the cycle it gets
// there. A commit waits at the head until the beams have worked out their
// retunes, and then arms the switch at its frame. The queue holds until the
// weights have switched and the new shadow bank holds a copy of the new active
// one. From the cycle after a commit is loaded until it is refused or its
// switch is complete, commit_busy tells the registers to refuse coefficient
// writes to the banks it selects.
// Frame messages bypass the queue and feed the frame number and the beam phases.
// A core reset drops an armed commit whose first beam has not switched yet, and
// finishes one that has, so that every part comes out of the reset on one set.
module dbf_bank_ctrl #(
  parameter int BEAMS          = 6,
  parameter int NCO_OFFSET     = 119,
  parameter int WEIGHT_OFFSET  = 121,
  parameter int QUEUE_DEPTH    = 64
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cfg_rst,
  input  logic [1:0]             sample_phase,
  input  logic [6:0]             slot,
  input  logic [15:0]            frame,
  input  logic [6:0]             slot_ahead,
  input  logic [15:0]            frame_ahead,
  input  logic                   numbered,

  input  logic                   msg_valid,
  input  logic [63:0]            msg_data,
  input  logic [4:0]             msg_frame_lsb,
  output logic                   msg_ready,

  output logic                   frame_message,
  output logic [15:0]            frame_message_number,
  output logic [41:0]            frame_message_phases,

  input  logic [BEAMS-1:0]       beam_busy,
  input  logic [BEAMS-1:0]       beam_pending,
  input  logic [BEAMS-1:0]       shadow_enable,
  input  logic [BEAMS-1:0]       shadow_bank,
  input  logic [BEAMS-1:0]       shadow_valid,
  input  logic [BEAMS-1:0][7:0]  earliest_offset,
  input  logic [BEAMS-1:0][1:0]  bank_complete,

  output logic [BEAMS-1:0]       retune_write,
  output logic                   retune_enable,
  output logic [6:0]             retune_l,
  output logic [7:0]             retune_m,
  output logic                   retune_bank,
  output logic [31:0]            retune_freq,

  output logic                   arm,
  output logic [15:0]            arm_frame,
  output logic                   nco_switch,
  output logic                   switch_finish,
  output logic                   switch_drop,
  output logic                   commit_pending,
  output logic                   commit_busy,

  output logic [7:0]             weight_write,
  output logic [2:0]             weight_beam,
  output logic                   weight_shadow,
  output logic [33:0]            weight_value,
  output logic                   weight_bank,
  output logic                   copy_request,

  output logic                   refused,
  output logic                   overflow
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int SETTLE_CYCLES = 12;

  logic [7:0] retune_write_all;
  assign retune_write = retune_write_all[BEAMS-1:0];

  assign msg_ready = !rst;

  // Message types
  logic [3:0] message_type;
  logic       queued_type;

  assign message_type = msg_data[63:60];
  assign queued_type  = message_type == dbf_pkg::MSG_WEIGHT
                        || message_type == dbf_pkg::MSG_RETUNE
                        || message_type == dbf_pkg::MSG_COMMIT;

  // Commit window, judged against the frame that carried the commit
  logic [15:0] carrier_frame, commit_gap;
  logic        window_ok;

  assign carrier_frame = frame - 16'(5'(frame[4:0] - msg_frame_lsb));
  assign commit_gap    = msg_data[47:32] - carrier_frame;
  assign window_ok     = numbered && (commit_gap == 16'd1 || commit_gap == 16'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_message <= 1'b0;
    end else begin
      frame_message <= msg_valid && message_type == dbf_pkg::MSG_FRAME;
      if (msg_valid && message_type == dbf_pkg::MSG_FRAME) begin
        frame_message_number <= msg_data[59:44];
        frame_message_phases <= msg_data[41:0];
      end
    end
  end

  // Queue
  // Distributed RAM, so that the head register stays a fabric flip-flop
  // instead of being folded into a slow EBR output. The oldest entry waits in
  // the head register, and the level counts it with the entries in the RAM.
  (* ram_style = "distributed" *) logic [64:0] queue [0:QUEUE_DEPTH-1];
  logic [POINTER_WIDTH:0]   write_pointer, read_pointer, level;
  logic                     queue_full, queue_empty, push, pop;
  logic [64:0]              head;
  logic                     head_valid, head_leaves;

  assign queue_full  = level == (POINTER_WIDTH+1)'(QUEUE_DEPTH);
  assign queue_empty = write_pointer == read_pointer;
  assign push        = msg_valid && queued_type && !queue_full && !rst;
  assign pop         = !queue_empty && (!head_valid || head_leaves) && !rst;

  always_ff @(posedge clk) begin
    if (push) queue[write_pointer[POINTER_WIDTH-1:0]] <= {window_ok, msg_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
      level         <= '0;
      overflow      <= 1'b0;
    end else begin
      if (push && !head_leaves)      level <= level + 1'b1;
      else if (head_leaves && !push) level <= level - 1'b1;
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      if (pop)  head <= queue[read_pointer[POINTER_WIDTH-1:0]];
      if (pop || head_leaves) head_valid <= pop;
      overflow <= msg_valid && queued_type && queue_full;
    end
  end

  // Head fields. A commit keeps its frame and window in registers of its own
  // while the next entry moves up.
  logic [3:0]  head_type;
  logic [2:0]  head_beam, head_antenna;
  logic [15:0] commit_frame;
  logic        commit_window;

  assign head_type    = head[63:60];
  assign head_beam    = head[58:56];
  assign head_antenna = head[54:52];

  logic unused_head;
  assign unused_head = ^{head[59], retune_write_all[7:BEAMS]};

  // Commit checks: every enabled beam has a valid ratio and a complete bank,
  // and no beam has reached its switch point for the named frame yet
  logic        banks_ready;
  logic [7:0]  earliest;
  logic [15:0] head_gap;
  logic        in_time;

  // The earliest offset is taken over two cycles, pairs of beams first, so
  // the compares do not chain through every beam in one cycle. It only moves
  // after a retune or a switch, and a commit waits for it (quiet_count).
  localparam int PAIRS = (BEAMS + 1) / 2;

  logic [PAIRS-1:0][7:0] pair_earliest;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (2 * p + 1 < BEAMS && earliest_offset[2*p+1] < earliest_offset[2*p])
        pair_earliest[p] <= earliest_offset[2*p+1];
      else
        pair_earliest[p] <= earliest_offset[2*p];
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] complete;
    logic       ready;
    logic [7:0] lowest;
    ready  = 1'b1;
    lowest = 8'hff;
    for (int b = 0; b < BEAMS; b++) begin
      complete = bank_complete[b];
      if (!shadow_valid[b]) ready = 1'b0;
      if (shadow_enable[b] && !complete[shadow_bank[b]]) ready = 1'b0;
    end
    for (int p = 0; p < PAIRS; p++)
      if (pair_earliest[p] < lowest) lowest = pair_earliest[p];
    banks_ready <= ready;
    earliest    <= lowest;
  end

  assign head_gap = frame - commit_frame;

  always_comb begin
    if (head_gap[15])
      in_time = 1'b1;
    else if (head_gap == 16'd0)
      in_time = 8'(slot) + 8'd1 < earliest;
    else if (head_gap == 16'd1)
      in_time = 8'(slot) + 8'd81 < earliest;
    else
      in_time = 1'b0;
  end

  // Switch points, one sample ahead and registered. The strobes below use
  // them at phase 1 and 2, when they hold the current sample.
  logic [15:0] switch_gap;
  logic [7:0]  relative;
  logic [15:0] switch_frame;

  assign switch_gap  = frame_ahead - switch_frame;

  always_ff @(posedge clk) begin
    case (switch_gap)
      16'd0:   relative <= {1'b0, slot_ahead};
      16'd1:   relative <= 8'(slot_ahead) + 8'd80;
      16'd2:   relative <= 8'(slot_ahead) + 8'd160;
      default: relative <= 8'hff;
    endcase
  end

  // Head state machine. In IDLE a weight write or retune leaves the head in
  // the cycle it gets there, one a cycle. A commit is loaded only once every
  // beam has worked out phi0 and D of its last retune and the registered
  // checks above have seen the result: the beam raises busy a cycle after
  // retune_write, and the earliest offset needs three more cycles after busy
  // falls.
  // A commit is judged one cycle after it is loaded, because the complete
  // flags reach banks_ready through a register. Writes accepted before the
  // commit was loaded have cleared their flag by then, and later ones are
  // answered busy.
  typedef enum logic [2:0] {IDLE, DECIDE, CHECK, ARMED, SETTLE, FINISH} state_t;
  state_t     state;
  logic [3:0] settle_count;
  logic [1:0] quiet_count;
  logic       armed_settled;
  logic       weight_point;
  logic       head_in_time;
  logic       switch_started;
  logic       commit_ready;

  assign commit_pending = (state == ARMED || state == SETTLE || state == FINISH);
  assign commit_ready   = beam_busy == '0 && retune_write == '0 && quiet_count == 2'd0;
  assign head_leaves    = state == IDLE && head_valid && !cfg_rst
                          && (head_type != dbf_pkg::MSG_COMMIT || commit_ready);
  assign weight_point   = state == ARMED && armed_settled && sample_phase == 2'd2
                          && relative == 8'(WEIGHT_OFFSET);

  // The first stage of a switch has taken the committed set once any beam
  // has started its frame Fc. Every beam is pending from the cycle after arm.
  assign switch_started = state == SETTLE
                          || (state == ARMED && armed_settled && beam_pending != '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count   <= '0;
      armed_settled <= 1'b0;
    end else begin
      if (beam_busy != '0)          quiet_count <= 2'd3;
      else if (quiet_count != 2'd0) quiet_count <= quiet_count - 2'd1;
      armed_settled <= (state == ARMED);
    end
  end

  // The weights switch at their point, or when a reset finishes the switch
  // before that point
  always_ff @(posedge clk) begin
    if (cfg_rst)
      weight_bank <= 1'b0;
    else if (rst ? (state == ARMED && switch_started) : weight_point)
      weight_bank <= ~weight_bank;
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      state         <= IDLE;
      commit_busy   <= 1'b0;
      head_in_time  <= 1'b0;
      settle_count  <= '0;
      switch_frame  <= '0;
      commit_frame  <= '0;
      commit_window <= 1'b0;
      arm           <= 1'b0;
      arm_frame     <= '0;
      nco_switch    <= 1'b0;
      switch_finish <= 1'b0;
      switch_drop   <= 1'b0;
      copy_request  <= 1'b0;
      refused       <= 1'b0;
      retune_write_all <= '0;
      weight_write     <= '0;
    end else if (rst) begin
      arm           <= 1'b0;
      nco_switch    <= 1'b0;
      switch_finish <= 1'b0;
      switch_drop   <= 1'b0;
      copy_request  <= 1'b0;
      refused       <= 1'b0;
      retune_write_all <= '0;
      weight_write     <= '0;

      // Decided in the first cycle of the reset, while the beams still hold
      // their pending flags
      case (state)
        ARMED, SETTLE: begin
          if (switch_started) begin
            switch_finish <= 1'b1;
            copy_request  <= 1'b1;
            settle_count  <= 4'(SETTLE_CYCLES);
            state         <= FINISH;
          end else begin
            switch_drop <= 1'b1;
            commit_busy <= 1'b0;
            state       <= IDLE;
          end
        end
        FINISH: begin
          if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
          end else begin
            commit_busy <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          commit_busy <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end else begin
      arm           <= 1'b0;
      nco_switch    <= 1'b0;
      switch_finish <= 1'b0;
      switch_drop   <= 1'b0;
      copy_request  <= 1'b0;
      refused       <= 1'b0;
      retune_write_all <= '0;
      weight_write     <= '0;

      case (state)
        IDLE: begin
          if (head_valid) begin
            case (head_type)
              dbf_pkg::MSG_WEIGHT: begin
                if (int'(head_beam) < BEAMS) weight_write[head_antenna] <= 1'b1;
                weight_beam   <= head_beam;
                weight_shadow <= ~weight_bank;
                weight_value  <= head[33:0];
              end
              dbf_pkg::MSG_RETUNE: begin
                if (int'(head_beam) < BEAMS) retune_write_all[head_beam] <= 1'b1;
                retune_enable <= head[55];
                retune_l      <= head[54:48];
                retune_m      <= head[47:40];
                retune_bank   <= head[32];
                retune_freq   <= head[31:0];
              end
              default: begin
                if (commit_ready) begin
                  commit_frame  <= head[47:32];
                  commit_window <= head[64];
                  commit_busy   <= 1'b1;
                  state         <= DECIDE;
                end
              end
            endcase
          end
        end

        DECIDE: begin
          head_in_time <= in_time;
          state        <= CHECK;
        end

        CHECK: begin
          if (commit_window && banks_ready && head_in_time) begin
            arm          <= 1'b1;
            arm_frame    <= commit_frame;
            switch_frame <= commit_frame;
            state        <= ARMED;
          end else begin
            refused     <= 1'b1;
            commit_busy <= 1'b0;
            state       <= IDLE;
          end
        end

        ARMED: begin
          // The NCO reads its word at phase 0, so the strobe leaves at phase 1 of the sample before
          if (armed_settled && sample_phase == 2'd1 && relative == 8'(NCO_OFFSET)) nco_switch <= 1'b1;
          if (weight_point) begin
            copy_request <= 1'b1;
            settle_count <= 4'(SETTLE_CYCLES);
            state        <= SETTLE;
          end
        end

        default: begin
          if (settle_count != 4'd0)
            settle_count <= settle_count - 4'd1;
          else if (beam_pending == '0) begin
            commit_busy <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
