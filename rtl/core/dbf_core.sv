// Beamformer core: interpolators, NCOs, weighting and antenna stages.
// Everything is timed from the core frame timer. Each beam's interpolator frame
// starts at a per-beam offset so that its filter delay and the fixed pipeline P
// add up to the latency constant, so all beams reach the weighting units with
// the same signal time. The mixed beam samples are broadcast to the eight
// antenna units as a three-cycle operand stream (a+b, a, b).
module dbf_core #(
  parameter int VARIANT = 0
) (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              cfg_rst,
  input  logic [1:0]        sample_phase,

  input  logic              blk_mark,
  input  logic [2:0]        blk_index,
  input  logic [4:0]        blk_frame_lsb,
  input  logic              link_bad,
  input  logic              link_locked,

  input  logic              link_in_reset,
  input  logic [5:0]        fifo_next_valid,
  input  logic [5:0][35:0]  fifo_next_data,
  output logic [5:0]        fifo_pop,

  input  logic              msg_valid,
  input  logic [63:0]       msg_data,
  input  logic [2:0]        msg_block,
  input  logic [4:0]        msg_frame_lsb,
  output logic              msg_ready,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [19:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic [1:0]        reg_status,

  output logic              out_valid,
  output logic [7:0][31:0]  out_data,
  output logic              out_frame_start,
  output logic [15:0]       out_frame_num,
  output logic              out_aligned,
  output logic              out_gate_open
);

  localparam int BEAMS    = dbf_pkg::beams_of(VARIANT);
  localparam int TAPS     = dbf_pkg::taps_of(VARIANT);
  localparam int ANTENNAS = dbf_pkg::ANTENNAS;

  // Pipeline in output samples. The interpolator shows output m = 0 five
  // samples after its frame_start, the mixer adds four, and the broadcast,
  // weighting and antenna stage five more up to out_valid. The shell's DAC
  // crossing and serializer take four, as its testbench measures.
  localparam int INTERP_LEAD    = 5;
  localparam int MIXER_SAMPLES  = 4;
  localparam int WEIGHT_SAMPLES = 5;
  localparam int SHELL_SAMPLES  = 4;
  localparam int READ_LEAD      = 2;
  localparam int PIPE_SAMPLES   = MIXER_SAMPLES + WEIGHT_SAMPLES + SHELL_SAMPLES;
  localparam int LATENCY        = dbf_pkg::LATENCY_SAMPLES;

  // Offsets from slot 0 of frame Fc
  localparam int START_BASE     = LATENCY - PIPE_SAMPLES - INTERP_LEAD;
  localparam int DELAY_LIMIT    = LATENCY - PIPE_SAMPLES - INTERP_LEAD - 12;
  localparam int NCO_OFFSET     = LATENCY - PIPE_SAMPLES;
  localparam int WEIGHT_OFFSET  = NCO_OFFSET + MIXER_SAMPLES - READ_LEAD;
  localparam int OUTPUT_OFFSET  = LATENCY - SHELL_SAMPLES;

  logic unused_inputs;
  assign unused_inputs = ^msg_block;

  // Sample phase copies. The grid counter in the shell reaches every unit of
  // the core, so we register it one cycle ahead next to the port and then
  // once more near each group of loads. The copies equal sample_phase in every
  // cycle except the one after the shell reloads its counter, which happens
  // only while the grid is being set up after power-on.
  function automatic logic [1:0] phase_after(input logic [1:0] phase, input int cycles);
    logic [1:0] result;
    result = phase;
    for (int n = 0; n < cycles; n++) result = (result == 2'd2) ? 2'd0 : result + 2'd1;
    return result;
  endfunction

  logic [1:0] phase_ahead;

  always_ff @(posedge core_clk) phase_ahead <= phase_after(sample_phase, 2);

  logic [1:0]            phase_timer, phase_bank, phase_operand, phase_tdd;
  logic [BEAMS-1:0][1:0] phase_control, phase_interp;

  // The copies have one input, so they carry keep to stop synthesis from
  // merging them back into a single register.
  (* keep *) always_ff @(posedge core_clk) begin
    phase_timer   <= phase_ahead;
    phase_bank    <= phase_ahead;
    phase_operand <= phase_ahead;
    phase_tdd     <= phase_ahead;
    for (int b = 0; b < BEAMS; b++) begin
      phase_control[b] <= phase_ahead;
      phase_interp[b]  <= phase_ahead;
    end
  end

  // Frame timer
  logic [6:0]  slot;
  logic [15:0] frame;
  logic        aligned, numbered, realign, phase_mismatch;
  logic        frame_message;
  logic [15:0] frame_message_number;
  logic [41:0] frame_message_phases;

  logic [BEAMS-1:0][6:0]  slot_beam;
  logic [BEAMS-1:0][15:0] frame_beam;

  // Look-ahead copies, one per beam controller and the last for the bank control
  logic [BEAMS:0][6:0]    slot_ahead;
  logic [BEAMS:0][15:0]   frame_ahead;

  dbf_frame_timer #(.COPIES(BEAMS), .AHEAD_COPIES(BEAMS + 1)) u_timer (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .sample_phase         (phase_timer),
    .blk_mark             (blk_mark),
    .blk_index            (blk_index),
    .blk_frame_lsb        (blk_frame_lsb),
    .link_locked          (link_locked),
    .frame_message        (frame_message),
    .frame_message_number (frame_message_number),
    .slot                 (slot),
    .frame                (frame),
    .slot_copy            (slot_beam),
    .frame_copy           (frame_beam),
    .slot_ahead           (slot_ahead),
    .frame_ahead          (frame_ahead),
    .aligned              (aligned),
    .numbered             (numbered),
    .realign              (realign),
    .mismatch             (phase_mismatch)
  );

  // A realigned timer restarts every stream and shuts the gates like a bad
  // block. The registered link_bad is kept once per beam and per antenna pair,
  // and each copy is joined with realign next to its loads, so the flush and
  // mute act in the same cycle as from a single register.
  localparam int COPIES = ANTENNAS / 2;

  logic [BEAMS-1:0]  link_bad_beam, flush_beam, restart_flush;
  logic [COPIES-1:0] link_bad_pair, mute_pair;

  (* keep *) always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_bad_beam <= '0;
      link_bad_pair <= '0;
    end else begin
      link_bad_beam <= {BEAMS{link_bad}};
      link_bad_pair <= {COPIES{link_bad}};
    end
  end

  assign flush_beam = link_bad_beam | {BEAMS{realign}} | restart_flush;
  assign mute_pair  = link_bad_pair | {COPIES{realign}};

  // Beam FIFO heads. Each interpolator reads its words from a read-ahead buffer kept next to it,
  // because the FIFOs sit in the link region and the route to a far beam left no time for the
  // decision. The buffer takes the FIFO's next head by the FIFO's own advance rule and clears on
  // the same reset and flush.
  // The FIFOs leave their reset one cycle after core_rst, on a register of it
  // verilator lint_off PROCASSINIT
  logic fifo_reset = 1'b1;
  // verilator lint_on PROCASSINIT
  logic fifo_clear;

  always_ff @(posedge core_clk) fifo_reset <= core_rst;

  assign fifo_clear = fifo_reset || link_bad || link_in_reset;

  // Queue and bank switching
  logic [BEAMS-1:0]       beam_busy, beam_pending, beam_switched, beam_waiting;
  logic [BEAMS-1:0]       shadow_enable, shadow_bank, shadow_valid;
  logic [BEAMS-1:0][7:0]  earliest_offset;
  logic [BEAMS-1:0][1:0]  bank_complete;
  logic [BEAMS-1:0]       retune_write;
  logic                   retune_enable, retune_bank;
  logic [6:0]             retune_l;
  logic [7:0]             retune_m;
  logic [31:0]            retune_freq;
  logic                   arm, nco_switch, commit_pending, commit_busy;
  logic                   switch_finish, switch_drop;
  logic [15:0]            arm_frame;
  logic [7:0]             weight_write;
  logic [2:0]             weight_beam;
  logic                   weight_shadow, weight_bank, copy_request;
  logic [33:0]            weight_value;
  logic                   event_refused, event_overflow;

  dbf_bank_ctrl #(
    .BEAMS         (BEAMS),
    .NCO_OFFSET    (NCO_OFFSET),
    .WEIGHT_OFFSET (WEIGHT_OFFSET)
  ) u_bank (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .cfg_rst              (cfg_rst),
    .sample_phase         (phase_bank),
    .slot                 (slot),
    .frame                (frame),
    .slot_ahead           (slot_ahead[BEAMS]),
    .frame_ahead          (frame_ahead[BEAMS]),
    .numbered             (numbered),
    .msg_valid            (msg_valid),
    .msg_data             (msg_data),
    .msg_frame_lsb        (msg_frame_lsb),
    .msg_ready            (msg_ready),
    .frame_message        (frame_message),
    .frame_message_number (frame_message_number),
    .frame_message_phases (frame_message_phases),
    .beam_busy            (beam_busy),
    .beam_pending         (beam_pending),
    .shadow_enable        (shadow_enable),
    .shadow_bank          (shadow_bank),
    .shadow_valid         (shadow_valid),
    .earliest_offset      (earliest_offset),
    .bank_complete        (bank_complete),
    .retune_write         (retune_write),
    .retune_enable        (retune_enable),
    .retune_l             (retune_l),
    .retune_m             (retune_m),
    .retune_bank          (retune_bank),
    .retune_freq          (retune_freq),
    .arm                  (arm),
    .arm_frame            (arm_frame),
    .nco_switch           (nco_switch),
    .switch_finish        (switch_finish),
    .switch_drop          (switch_drop),
    .commit_pending       (commit_pending),
    .commit_busy          (commit_busy),
    .weight_write         (weight_write),
    .weight_beam          (weight_beam),
    .weight_shadow        (weight_shadow),
    .weight_value         (weight_value),
    .weight_bank          (weight_bank),
    .copy_request         (copy_request),
    .refused              (event_refused),
    .overflow             (event_overflow)
  );

  // Beams
  logic [BEAMS-1:0][6:0]  active_l;
  logic [BEAMS-1:0][7:0]  active_m;
  logic [BEAMS-1:0][31:0] active_freq;
  logic [BEAMS-1:0]       active_bank, active_enable;
  logic [BEAMS-1:0]       coef_write, coef_ready;
  logic                   coef_bank;
  logic [11:0]            coef_address;
  logic [17:0]            coef_data;
  logic [BEAMS-1:0]       event_underflow, event_mismatch;
  logic [BEAMS-1:0][15:0] mixed_i, mixed_q;
  logic [BEAMS-1:0]       mixed_live, mixed_valid;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic        frame_start, start, interp_enable, interp_bank, resume_hold, nco_hold;
    logic [6:0]  start_phase, interp_l, interp_phi0;
    logic [7:0]  interp_m;
    logic        interp_valid, interp_running, interp_first;
    logic [15:0] interp_i, interp_q;
    logic [16:0] nco_cos, nco_sin;
    logic        head_valid, head_pop, head_skip;
    logic [35:0] head_data;

    dbf_read_ahead u_read_ahead (
      .clk             (core_clk),
      .clear           (fifo_clear),
      .fifo_next_valid (fifo_next_valid[b]),
      .fifo_next_data  (fifo_next_data[b]),
      .fifo_pop        (fifo_pop[b]),
      .head_valid      (head_valid),
      .head_data       (head_data),
      .head_pop        (head_pop),
      .head_skip       (head_skip)
    );

    dbf_beam_ctrl #(
      .TAPS        (TAPS),
      .START_BASE  (START_BASE),
      .DELAY_LIMIT (DELAY_LIMIT),
      .NCO_OFFSET  (NCO_OFFSET)
    ) u_ctrl (
      .clk                  (core_clk),
      .rst                  (core_rst),
      .cfg_rst              (cfg_rst),
      .sample_phase         (phase_control[b]),
      .slot                 (slot_beam[b]),
      .frame                (frame_beam[b]),
      .slot_ahead           (slot_ahead[b]),
      .frame_ahead          (frame_ahead[b]),
      .retune_write         (retune_write[b]),
      .retune_enable        (retune_enable),
      .retune_l             (retune_l),
      .retune_m             (retune_m),
      .retune_bank          (retune_bank),
      .retune_freq          (retune_freq),
      .busy                 (beam_busy[b]),
      .arm                  (arm),
      .arm_frame            (arm_frame),
      .nco_switch           (nco_switch),
      .switch_finish        (switch_finish),
      .switch_drop          (switch_drop),
      .pending              (beam_pending[b]),
      .switched             (beam_switched[b]),
      .frame_message        (frame_message),
      .frame_message_number (frame_message_number),
      .frame_message_phase  (frame_message_phases[7*b +: 7]),
      .restart_request      (realign),
      .link_bad             (link_bad),
      .fifo_valid           (head_valid),
      .resume_hold          (resume_hold),
      .restart_flush        (restart_flush[b]),
      .shadow_enable        (shadow_enable[b]),
      .shadow_bank          (shadow_bank[b]),
      .shadow_valid         (shadow_valid[b]),
      .earliest_offset      (earliest_offset[b]),
      .active_enable        (active_enable[b]),
      .active_l             (active_l[b]),
      .active_m             (active_m[b]),
      .active_bank          (active_bank[b]),
      .active_freq          (active_freq[b]),
      .nco_hold             (nco_hold),
      .waiting              (beam_waiting[b]),
      .frame_start          (frame_start),
      .start                (start),
      .start_phase          (start_phase),
      .interp_enable        (interp_enable),
      .interp_l             (interp_l),
      .interp_m             (interp_m),
      .interp_phi0          (interp_phi0),
      .interp_bank          (interp_bank)
    );

    dbf_interp #(.TAPS(TAPS)) u_interp (
      .core_clk     (core_clk),
      .core_rst     (core_rst),
      .sample_phase (phase_interp[b]),
      .frame_start  (frame_start),
      .start        (start),
      .start_phase  (start_phase),
      .enable       (interp_enable),
      .ratio_l      (interp_l),
      .ratio_m      (interp_m),
      .phi0         (interp_phi0),
      .bank         (interp_bank),
      .flush        (flush_beam[b]),
      .purge        (restart_flush[b]),
      .resume_hold  (resume_hold),
      .fifo_valid   (head_valid),
      .fifo_data    (head_data),
      .fifo_pop     (head_pop),
      .fifo_skip    (head_skip),
      .coef_we      (coef_write[b]),
      .coef_bank    (coef_bank),
      .coef_addr    (coef_address),
      .coef_data    (coef_data),
      .coef_ready   (coef_ready[b]),
      .out_valid    (interp_valid),
      .out_i        (interp_i),
      .out_q        (interp_q),
      .out_running  (interp_running),
      .out_first    (interp_first),
      .underflow    (event_underflow[b]),
      .mismatch     (event_mismatch[b])
    );

    dbf_nco_mixer #(.TAG_WIDTH(1)) u_mixer (
      .core_clk     (core_clk),
      .core_rst     (core_rst),
      .sample_phase (phase_control[b]),
      .freq         (active_freq[b]),
      .hold         (nco_hold),
      .in_valid     (interp_valid),
      .in_i         (interp_i),
      .in_q         (interp_q),
      .in_tag       (interp_running),
      .out_valid    (mixed_valid[b]),
      .out_i        (mixed_i[b]),
      .out_q        (mixed_q[b]),
      .out_tag      (mixed_live[b]),
      .nco_cos      (nco_cos),
      .nco_sin      (nco_sin)
    );

    logic unused_beam;
    assign unused_beam = ^{interp_first, nco_cos, nco_sin, beam_switched[b]};
  end

  // Beam FIFOs that the variant does not use are drained
  for (genvar b = BEAMS; b < 6; b++) begin : g_spare
    logic head_valid;

    always_ff @(posedge core_clk) begin
      if (fifo_clear)              head_valid <= 1'b0;
      else if (fifo_next_valid[b]) head_valid <= 1'b1;
      else if (fifo_pop[b])        head_valid <= 1'b0;
    end

    assign fifo_pop[b] = head_valid;
    logic unused_spare;
    assign unused_spare = ^{fifo_next_data[b], frame_message_phases[7*b +: 7]};
  end

  // Operand stream for the antenna units. The mixer output holds a sample for
  // the whole period, so each phase picks its own operand of it.
  logic [BEAMS-1:0][16:0] operand_source;
  logic [1:0]             phase_source;
  logic                   live_source, bank_source, copy_source;

  always_ff @(posedge core_clk) begin
    phase_source <= phase_operand;
    bank_source  <= weight_bank;
    copy_source  <= copy_request;
    // The mixer tags are not reset, so the valid strobe masks them until they are
    if (phase_operand == 2'd0) live_source <= |(mixed_live & mixed_valid);
    for (int b = 0; b < BEAMS; b++) begin
      case (phase_operand)
        2'd0:    operand_source[b] <= 17'(signed'(mixed_i[b])) + 17'(signed'(mixed_q[b]));
        2'd1:    operand_source[b] <= 17'(signed'(mixed_i[b]));
        default: operand_source[b] <= 17'(signed'(mixed_q[b]));
      endcase
    end
  end

  // Broadcast copies, one per pair of antennas, kept apart so that synthesis
  // does not merge them back into one wide fan-out
  logic [COPIES-1:0][BEAMS-1:0][16:0] operand_copy;
  logic [COPIES-1:0][1:0]             phase_copy;
  logic [COPIES-1:0]                  live_copy, bank_copy, copy_copy;

  (* keep *) always_ff @(posedge core_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      operand_copy[c] <= operand_source;
      phase_copy[c]   <= phase_source;
      live_copy[c]    <= live_source;
      bank_copy[c]    <= bank_source;
      copy_copy[c]    <= copy_source;
    end
  end

  // TDD blanking, one decision per antenna pair on the same sample
  logic              tdd_access, tdd_write;
  logic [3:0]        tdd_address;
  logic [31:0]       tdd_wdata, tdd_answer_data;
  logic [1:0]        tdd_answer_status;
  logic [COPIES-1:0] tdd_transmit;

  dbf_tdd #(
    .OUTPUT_SLOT   (OUTPUT_OFFSET % 80),
    .OUTPUT_FRAMES (OUTPUT_OFFSET / 80),
    .COPIES        (COPIES)
  ) u_tdd (
    .clk            (core_clk),
    .cfg_rst        (cfg_rst),
    .core_rst       (core_rst),
    .sample_phase   (phase_tdd),
    .slot           (slot),
    .frame          (frame),
    .timer_aligned  (aligned),
    .timer_numbered (numbered),
    .access         (tdd_access),
    .write          (tdd_write),
    .address        (tdd_address),
    .wdata          (tdd_wdata),
    .answer_data    (tdd_answer_data),
    .answer_status  (tdd_answer_status),
    .transmit       (tdd_transmit)
  );

  // Antenna units
  logic [ANTENNAS-1:0][17:0] gain;
  logic [ANTENNAS-1:0]       antenna_enable;
  logic [2:0]                readback_beam;
  logic [ANTENNAS-1:0][33:0] readback_weight;
  logic [ANTENNAS-1:0]       antenna_valid, antenna_open, antenna_ahead;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    logic                sum_valid, sum_live;
    logic signed [39:0]  sum_re, sum_im;

    dbf_weight #(.BEAMS(BEAMS)) u_weight (
      .clk             (core_clk),
      .rst             (core_rst),
      .cfg_rst         (cfg_rst),
      .operand_phase   (phase_copy[a / 2]),
      .beam_operand    (operand_copy[a / 2]),
      .operand_live    (live_copy[a / 2]),
      .read_bank       (bank_copy[a / 2]),
      .copy_request    (copy_copy[a / 2]),
      .write_enable    (weight_write[a]),
      .write_beam      (weight_beam),
      .write_bank      (weight_shadow),
      .write_weight    (weight_value),
      .readback_beam   (readback_beam),
      .readback_weight (readback_weight[a]),
      .sum_valid       (sum_valid),
      .sum_re          (sum_re),
      .sum_im          (sum_im),
      .sum_live        (sum_live)
    );

    dbf_antenna u_antenna (
      .clk        (core_clk),
      .rst        (core_rst),
      .sum_valid  (sum_valid),
      .sum_re     (sum_re),
      .sum_im     (sum_im),
      .sum_live   (sum_live),
      .gain       (gain[a]),
      .enable     (antenna_enable[a] && tdd_transmit[a / 2]),
      .mute       (mute_pair[a / 2]),
      .out_valid  (antenna_valid[a]),
      .out_sample (out_data[a]),
      .out_open   (antenna_open[a]),
      .out_valid_ahead (antenna_ahead[a])
    );
  end

  // Outputs
  localparam logic [6:0]  OUTPUT_SLOT   = 7'(OUTPUT_OFFSET % 80);
  localparam logic [15:0] OUTPUT_FRAMES = 16'(OUTPUT_OFFSET / 80);

  // Every output leaves from a flip-flop, so that no shell cell shares a slice
  // with core logic. The frame start and number are taken one cycle before
  // out_valid, which is safe because out_valid comes at phase 2 and the slot
  // and frame only move at the end of phase 2.
  logic        frame_start_reg, aligned_reg, open_reg;
  logic [15:0] output_frame;

  always_ff @(posedge core_clk) begin
    frame_start_reg <= antenna_ahead[0] && slot == OUTPUT_SLOT;
    output_frame    <= frame - OUTPUT_FRAMES;
    aligned_reg     <= aligned;
    open_reg        <= |antenna_open;
  end

  assign out_valid       = antenna_valid[0];
  assign out_frame_start = frame_start_reg;
  assign out_frame_num   = output_frame;
  assign out_aligned     = aligned_reg;
  assign out_gate_open   = open_reg;

  logic unused_status;
  assign unused_status = ^{antenna_valid[ANTENNAS-1:1], antenna_ahead[ANTENNAS-1:1], commit_pending};

  // Register requests. The register bridge sits in the management region at the top of the
  // die, so its fields are registered at the core's edge before any decoding, and the route
  // between runs from register to register. An access takes one core_clk cycle more.
  logic        request_req, request_we;
  logic [19:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge core_clk)
    if (cfg_rst) request_req <= 1'b0;
    else         request_req <= reg_req;

  always_ff @(posedge core_clk) begin
    request_we    <= reg_we;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Registers
  dbf_core_regs #(
    .VARIANT (VARIANT),
    .BEAMS   (BEAMS),
    .TAPS    (TAPS)
  ) u_regs (
    .clk                  (core_clk),
    .cfg_rst              (cfg_rst),
    .reg_req              (request_req),
    .reg_we               (request_we),
    .reg_addr             (request_addr),
    .reg_wdata            (request_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_status           (reg_status),
    .gain                 (gain),
    .antenna_enable       (antenna_enable),
    .bank_complete        (bank_complete),
    .event_refused        (event_refused),
    .event_overflow       (event_overflow),
    .event_underflow      (event_underflow),
    .event_mismatch       (event_mismatch),
    .event_phase_mismatch (phase_mismatch),
    .active_l             (active_l),
    .active_m             (active_m),
    .active_freq          (active_freq),
    .active_bank          (active_bank),
    .active_enable        (active_enable),
    .beam_pending         (beam_pending),
    .beam_waiting         (beam_waiting),
    .shadow_valid         (shadow_valid),
    .shadow_enable        (shadow_enable),
    .shadow_bank          (shadow_bank),
    .commit_busy          (commit_busy),
    .readback_beam        (readback_beam),
    .readback_weight      (readback_weight),
    .tdd_access           (tdd_access),
    .tdd_write            (tdd_write),
    .tdd_address          (tdd_address),
    .tdd_wdata            (tdd_wdata),
    .tdd_answer_data      (tdd_answer_data),
    .tdd_answer_status    (tdd_answer_status),
    .coef_write           (coef_write),
    .coef_bank            (coef_bank),
    .coef_address         (coef_address),
    .coef_data            (coef_data),
    .coef_ready           (coef_ready)
  );

endmodule
