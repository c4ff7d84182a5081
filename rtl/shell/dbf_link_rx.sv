// Link receiver behind the lane deserializers: training, deskew, deframing, and the beam and
// message FIFOs into core_clk. The FIFOs publish a block only after its CRC has been checked, so
// the core never sees data from a bad block. A bad block or a stopped link clock flushes the beam
// FIFOs from the core side.
module dbf_link_rx #(
  parameter int LANES        = 8,
  parameter int BEAMS        = 6,
  parameter int SWEEP_POINTS = 32,
  parameter int POINT_TAPS   = 4,
  parameter int DWELL_CYCLES = 160
) (
  input  logic                   link_clk,
  input  logic                   link_rst,
  input  logic [LANES-1:0][3:0]  nibble,
  output logic [LANES-1:0]       delay_load_n,
  output logic [LANES-1:0]       delay_move,
  output logic                   delay_direction,
  output logic                   word_slip,

  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   core_aligned,
  output logic                   blk_mark,
  output logic [2:0]             blk_index,
  output logic [4:0]             blk_frame_lsb,
  output logic                   link_bad,
  output logic                   link_locked,
  output logic                   link_in_reset,
  output logic [BEAMS-1:0]       fifo_next_valid,
  output logic [BEAMS-1:0][35:0] fifo_next_data,
  input  logic [BEAMS-1:0]       fifo_pop,
  output logic                   msg_valid,
  output logic [63:0]            msg_data,
  output logic [2:0]             msg_block,
  output logic [4:0]             msg_frame_lsb,
  input  logic                   msg_ready,

  output logic [4:0]             link_events,

  output logic                   mark_chain,
  output logic [1:0]             mark_quarter,
  output logic                   mark_moved
);

  // Bit alignment
  logic [LANES-1:0][3:0] aligned;
  logic [LANES-1:0]      found;
  // Only lane 0's offset decides the word slip
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][1:0] offset;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0]      sync_pulse;
  logic                  align_restart;
  logic                  align_exclude;
  logic                  align_frame;
  logic                  align_near;
  logic                  align_freeze;
  logic                  take;
  logic [LANES-1:0][3:0] take_age;
  logic [LANES-1:0]      boundary_seen;
  logic [LANES-1:0]      boundary_block0;
  logic [LANES-1:0][3:0] boundary_header;
  logic [LANES-1:0]      boundary_excluded;

  for (genvar l = 0; l < LANES; l++) begin : lane
    dbf_lane_align align (
      .clk(link_clk),
      .rst(link_rst),
      .restart(align_restart),
      .exclude(align_exclude),
      .frame_search(align_frame),
      .near_search(align_near),
      .freeze(align_freeze),
      .nibble(nibble[l]),
      .take(take),
      .take_age(take_age[l]),
      .boundary_seen(boundary_seen[l]),
      .boundary_block0(boundary_block0[l]),
      .boundary_header(boundary_header[l]),
      .boundary_excluded(boundary_excluded[l]),
      .aligned(aligned[l]),
      .found(found[l]),
      .offset(offset[l]),
      .sync_pulse(sync_pulse[l])
    );
  end

  // Training and deskew
  logic        deskew_start;
  logic        deskew_done;
  logic        deskew_error;
  logic        retrain;
  logic        trial_failed;
  logic        link_trained;
  logic        link_locked_link;
  logic [31:0] word;
  logic        sync_slot;

  dbf_link_train #(
    .LANES(LANES),
    .SWEEP_POINTS(SWEEP_POINTS),
    .POINT_TAPS(POINT_TAPS),
    .DWELL_CYCLES(DWELL_CYCLES)
  ) train (
    .clk(link_clk),
    .rst(link_rst),
    .retrain(retrain),
    .delay_load_n(delay_load_n),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .word_slip(word_slip),
    .align_restart(align_restart),
    .align_exclude(align_exclude),
    .align_frame(align_frame),
    .align_near(align_near),
    .align_freeze(align_freeze),
    .align_found(found),
    .lane0_late(offset[0][1]),
    .deskew_start(deskew_start),
    .deskew_done(deskew_done),
    .deskew_error(deskew_error),
    .trial_failed(trial_failed),
    .trained(link_trained)
  );

  dbf_lane_deskew #(.LANES(LANES), .MAX_SKEW(8)) deskew (
    .clk(link_clk),
    .rst(link_rst),
    .search_restart(align_restart),
    .search_resume(align_exclude),
    .search(align_frame),
    .boundary_seen(boundary_seen),
    .boundary_block0(boundary_block0),
    .boundary_header(boundary_header),
    .boundary_excluded(boundary_excluded),
    .take(take),
    .take_age(take_age),
    .start(deskew_start),
    .aligned(aligned),
    .sync_pulse(sync_pulse),
    .done(deskew_done),
    .error(deskew_error),
    .word(word),
    .sync_slot(sync_slot)
  );

  // Deframer
  logic [BEAMS-1:0] beam_write;
  logic [35:0]      beam_data;
  logic [BEAMS-1:0] beam_commit;
  logic [BEAMS-1:0] beam_discard;
  logic [BEAMS-1:0] beam_full;
  logic             msg_write;
  logic [71:0]      msg_word;
  logic             msg_commit;
  logic             msg_discard;
  logic             msg_full;
  logic             mark;
  logic [2:0]       mark_index;
  logic [4:0]       mark_frame_lsb;
  logic             bad;

  // Core timer state, which survives a link reset
  logic core_aligned_link;

  dbf_sync_bits core_aligned_sync (
    .clk(link_clk),
    .async_in(core_aligned),
    .sync_out(core_aligned_link)
  );

  dbf_deframer #(.BEAMS(BEAMS)) deframer (
    .clk(link_clk),
    .rst(link_rst),
    .enable(link_trained),
    .resume_early(core_aligned_link),
    .link_word(word),
    .sync_slot(sync_slot),
    .beam_write(beam_write),
    .beam_data(beam_data),
    .beam_commit(beam_commit),
    .beam_discard(beam_discard),
    .beam_full(beam_full),
    .msg_write(msg_write),
    .msg_data(msg_word),
    .msg_commit(msg_commit),
    .msg_discard(msg_discard),
    .msg_full(msg_full),
    .mark(mark),
    .mark_index(mark_index),
    .mark_frame_lsb(mark_frame_lsb),
    .bad(bad),
    .locked(link_locked_link),
    .retrain(retrain),
    .trial_failed(trial_failed),
    .events(link_events)
  );

  // Marker and status crossing
  dbf_mark_sync mark_sync (
    .link_clk(link_clk),
    .link_rst(link_rst),
    .link_mark(mark),
    .link_index(mark_index),
    .link_frame_lsb(mark_frame_lsb),
    .link_bad(bad),
    .link_locked(link_locked_link),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .blk_mark(blk_mark),
    .blk_index(blk_index),
    .blk_frame_lsb(blk_frame_lsb),
    .link_bad_core(link_bad),
    .link_locked_core(link_locked),
    .link_in_reset(link_in_reset),
    .mark_chain(mark_chain),
    .mark_quarter(mark_quarter),
    .mark_moved(mark_moved)
  );

  // Beam FIFOs, 512 x 36 each
  for (genvar b = 0; b < BEAMS; b++) begin : beam
    logic fifo_valid;
    // The core reads its own copy of the head
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] fifo_data;
    // verilator lint_on UNUSEDSIGNAL

    // core_rst comes from the far side of the die, so each FIFO takes it through its own
    // register. The core clears its head copies on a register of core_rst as well.
    // verilator lint_off PROCASSINIT
    (* keep *) logic read_reset = 1'b1;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge core_clk) read_reset <= core_rst;

    dbf_async_fifo #(.WIDTH(36), .ADDR_BITS(9)) fifo (
      .write_clk(link_clk),
      .write_rst(link_rst),
      .write_enable(beam_write[b]),
      .write_data(beam_data),
      .write_commit(beam_commit[b]),
      .write_discard(beam_discard[b]),
      .write_full(beam_full[b]),
      .read_clk(core_clk),
      .read_rst(read_reset),
      .read_flush(link_bad || link_in_reset),
      .read_pop(fifo_pop[b] && fifo_valid),
      .read_valid(fifo_valid),
      .read_data(fifo_data),
      .read_next_valid(fifo_next_valid[b]),
      .read_next_data(fifo_next_data[b])
    );
  end

  // Message FIFO
  logic [71:0] msg_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic        msg_next_valid;
  logic [71:0] msg_next_entry;
  // verilator lint_on UNUSEDSIGNAL

  dbf_async_fifo #(.WIDTH(72), .ADDR_BITS(4)) message_fifo (
    .write_clk(link_clk),
    .write_rst(link_rst),
    .write_enable(msg_write),
    .write_data(msg_word),
    .write_commit(msg_commit),
    .write_discard(msg_discard),
    .write_full(msg_full),
    .read_clk(core_clk),
    .read_rst(core_rst),
    .read_flush(link_in_reset),
    .read_pop(msg_valid && msg_ready),
    .read_valid(msg_valid),
    .read_data(msg_entry),
    .read_next_valid(msg_next_valid),
    .read_next_data(msg_next_entry)
  );

  assign {msg_data, msg_block, msg_frame_lsb} = msg_entry;

endmodule
