// Link receiver from the pins: skewed lanes, lane training, word slip, deskew, lock and beam FIFOs
`timescale 1ns / 1ps
module tb_link_rx #(
  parameter int SWEEP_POINTS = 8,
  parameter int POINT_TAPS   = 16
);

  localparam int  LANES = 8;
  localparam int  BEAMS = 6;
  localparam int  WORDS = 6400;
  localparam int  SEQUENCE = 4096;
  localparam real UI = 1000.0 / 480.0;
  localparam real CORE_PERIOD = 1000.0 / 90.0;
  localparam int  DWELL = 130;

  // Longest lock time in link_clk cycles, as in the lock-time table of the specification but for
  // this sweep: the sweep, the taps to the centre, a frame search, a word slip with a near search,
  // a deskew and a deframer search whose first block is bad, the search that goes on, a second
  // slip, near search, deskew and deframer search, and nine good blocks
  localparam int  LOCK_CYCLES = 4 + SWEEP_POINTS * (DWELL + 4) + (SWEEP_POINTS - 1) * 2 * POINT_TAPS
                                + 4 + 2 * SWEEP_POINTS * POINT_TAPS
                                + 384 + 16 + 43 + 50 + 43 + 45 + 304 + 16 + 43 + 50 + 43 + 362;
  localparam real LINK_PERIOD = 1000.0 / 120.0;

  // Lane skews in bit times and the clock-to-data offset
  int  skew [LANES] = '{0, 3, 7, 1, 11, 5, 9, 2};
  real clock_offset = 0.3;

  logic             link_clk_pad = 1'b0;
  logic [LANES-1:0] link_data_pad = '0;
  logic             core_clk = 1'b0;
  logic             core_rst = 1'b1;
  logic             link_rst_request = 1'b1;

  logic link_eclk, link_clk, link_rst, word_slip;

  ECLKSYNCB eclk_sync (.ECLKI(link_clk_pad), .STOP(1'b0), .ECLKO(link_eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(link_eclk), .RST(1'b0), .ALIGNWD(word_slip), .CDIVX(link_clk));
  dbf_reset_sync link_reset (.clk(link_clk), .async_rst(link_rst_request), .sync_rst(link_rst));

  logic                   blk_mark, link_bad, link_locked, msg_valid;
  logic [2:0]             blk_index, msg_block;
  logic [4:0]             blk_frame_lsb, msg_frame_lsb;
  logic                   link_in_reset;
  logic [BEAMS-1:0]       fifo_next_valid, fifo_valid, fifo_pop;
  logic [BEAMS-1:0][35:0] fifo_next_data, fifo_data;
  logic [63:0]            msg_data;
  logic [4:0]             link_events;

  logic [LANES-1:0][3:0] nibble;
  logic [LANES-1:0]      delay_load_n, delay_move;
  logic                  delay_direction;

  for (genvar l = 0; l < LANES; l++) begin : capture
    dbf_lane_capture lane_capture (
      .pad(link_data_pad[l]), .eclk(link_eclk), .sclk(link_clk), .rst(link_rst),
      .delay_load_n(delay_load_n[l]), .delay_move(delay_move[l]), .delay_direction(delay_direction),
      .nibble(nibble[l])
    );
  end

  dbf_link_rx #(.SWEEP_POINTS(SWEEP_POINTS), .POINT_TAPS(POINT_TAPS), .DWELL_CYCLES(DWELL)) dut (
    .link_clk(link_clk), .link_rst(link_rst), .nibble(nibble),
    .delay_load_n(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
    .word_slip(word_slip),
    .core_clk(core_clk), .core_rst(core_rst), .core_aligned(1'b0),
    .blk_mark(blk_mark), .blk_index(blk_index), .blk_frame_lsb(blk_frame_lsb),
    .link_bad(link_bad), .link_locked(link_locked),
    .link_in_reset(link_in_reset), .fifo_next_valid(fifo_next_valid), .fifo_next_data(fifo_next_data),
    .fifo_pop(fifo_pop),
    .msg_valid(msg_valid), .msg_data(msg_data), .msg_block(msg_block),
    .msg_frame_lsb(msg_frame_lsb), .msg_ready(1'b1), .link_events(link_events)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Sender
  logic [31:0] words [WORDS];
  logic        sending = 1'b0;
  real         start_time;

  // Stream name, clean or one with sync patterns in the payload
  string stream = "clean";

  initial begin
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= folder given");
    if ($value$plusargs("offset=%f", clock_offset)) $display("clock offset %0.2f ns", clock_offset);
    if ($test$plusargs("reverse")) for (int l = 0; l < LANES; l++) skew[l] = 11 - skew[l];
    void'($value$plusargs("stream=%s", stream));
    $readmemh({vectors, "/link_", stream, ".hex"}, words);
    if ($isunknown(words[WORDS-1])) $fatal(1, "link_%s.hex is missing or short", stream);
  end

  // Forwarded clock, one edge per bit; +stop halts it for 2 us in the middle of the run
  logic clock_running = 1'b1;

  initial begin
    #(100.0 + clock_offset);
    forever begin
      #(UI);
      if (clock_running) link_clk_pad = ~link_clk_pad;
    end
  end

  real stop_time = 0.0;
  real stop_seen = 0.0;

  initial if ($test$plusargs("stop")) begin
    wait (sending);
    #30000;
    clock_running = 1'b0;
    stop_time = $realtime;
    link_rst_request = 1'b1;
    #2000;
    clock_running = 1'b1;
    #200;
    link_rst_request = 1'b0;
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    initial begin
      wait (sending);
      #(skew[l] * UI);
      for (int w = 0; w < WORDS; w++)
        for (int b = 3; b >= 0; b--) begin
          link_data_pad[l] = words[w][4*l + b];
          #(UI);
        end
    end
  end

  // Frame boundaries at the pins of the lane with no skew
  real frame_time [WORDS / 320];

  initial begin
    wait (sending);
    for (int f = 0; f < WORDS / 320; f++) frame_time[f] = $realtime + f * 320 * 4 * UI;
  end

  // Expected beam entries in link order
  logic [35:0] sequence_entry [BEAMS][SEQUENCE];
  int          sequence_count [BEAMS];
  int          next_entry [BEAMS];
  int          popped [BEAMS];
  int          errors = 0;
  int          slips = 0;
  int          marks = 0;
  int          bad_pulses = 0;
  int          messages = 0;
  real         lock_time = 0.0;
  real         relock_time = 0.0;
  real         mark_delay, mark_delay_min = 0.0, mark_delay_max = 0.0;

  initial begin
    string vectors;
    int fd, beam;
    logic [35:0] entry;
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("stream=%s", stream));
    for (int b = 0; b < BEAMS; b++) begin
      sequence_count[b] = 0;
      next_entry[b] = -1;
      popped[b] = 0;
    end
    fd = $fopen({vectors, "/sequence_", stream, ".hex"}, "r");
    if (fd == 0) $fatal(1, "sequence_%s.hex missing", stream);
    while ($fscanf(fd, "%h %h\n", beam, entry) == 2) begin
      sequence_entry[beam][sequence_count[beam]] = entry;
      sequence_count[beam]++;
    end
    $fclose(fd);
  end

  // Head copies as the core keeps them, each of which must equal its FIFO head in every cycle.
  // A head is popped in three cycles out of four at random, so that the next head is also
  // taken into an empty copy and held while the copy waits.
  int head_mismatches = 0;

  for (genvar b = 0; b < BEAMS; b++) begin : head
    logic pop, load, skip;

    always @(posedge core_clk) skip <= $urandom % 4 == 0;

    assign pop         = fifo_valid[b] && !skip;
    assign fifo_pop[b] = pop;
    assign load        = fifo_next_valid[b] && (!fifo_valid[b] || pop);

    always @(posedge core_clk) begin
      if (core_rst || link_bad || link_in_reset) fifo_valid[b] <= 1'b0;
      else if (load)                              fifo_valid[b] <= 1'b1;
      else if (pop)                               fifo_valid[b] <= 1'b0;
      if (load) fifo_data[b] <= fifo_next_data[b];
    end

    always @(posedge core_clk)
      if (fifo_valid[b] !== dut.beam[b].fifo_valid
          || (fifo_valid[b] && fifo_data[b] !== dut.beam[b].fifo_data)) begin
        head_mismatches++;
        if (head_mismatches < 10)
          $display("FAIL %0.1f ns beam %0d: head copy %b %09x, FIFO head %b %09x", $realtime, b,
                   fifo_valid[b], fifo_data[b], dut.beam[b].fifo_valid, dut.beam[b].fifo_data);
      end
  end

  // The first popped entry of a beam must start a block; from there every entry follows in order
  logic [35:0] popped_data [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : unpack
    assign popped_data[b] = fifo_data[b];
  end

  always @(posedge core_clk) if (!core_rst) begin
    for (int b = 0; b < BEAMS; b++) if (fifo_pop[b]) begin
      if (next_entry[b] < 0) begin
        for (int k = 0; k < sequence_count[b] && next_entry[b] < 0; k++)
          if (sequence_entry[b][k] === popped_data[b] && popped_data[b][35]) next_entry[b] = k;
        if (next_entry[b] < 0) begin
          errors++;
          $display("FAIL beam %0d: first entry %09x not found", b, popped_data[b]);
          next_entry[b] = sequence_count[b];
        end
      end
      if (next_entry[b] < sequence_count[b]) begin
        if (popped_data[b] !== sequence_entry[b][next_entry[b]]) begin
          errors++;
          if (errors < 10) $display("FAIL beam %0d entry %0d: %09x, expected %09x", b, next_entry[b],
                                    popped_data[b], sequence_entry[b][next_entry[b]]);
        end
        next_entry[b]++;
      end
      popped[b]++;
    end
    if (blk_mark) begin
      marks++;
      if (blk_index == 3'd0 && marks > 8 && blk_frame_lsb < WORDS / 320) begin
        mark_delay = $realtime - frame_time[blk_frame_lsb];
        if (mark_delay_min == 0.0 || mark_delay < mark_delay_min) mark_delay_min = mark_delay;
        if (mark_delay > mark_delay_max) mark_delay_max = mark_delay;
      end
    end
    if (link_bad) begin
      bad_pulses++;
      if (stop_time > 0.0 && stop_seen == 0.0) stop_seen = $realtime;
      // The stream restarts after a flush, so each beam looks for a block start again
      for (int b = 0; b < BEAMS; b++) next_entry[b] = -1;
    end
    if (msg_valid) messages++;
    if (link_locked && lock_time == 0.0) lock_time = $realtime;
    if (link_locked && stop_seen > 0.0 && relock_time == 0.0) relock_time = $realtime;
  end

  always @(posedge word_slip) slips++;

  // Sweeps started over after the final taps failed, and retrains asked for by the deframer
  int sweep_restarts = 0;
  int retrains = 0;

  // Training states LOAD, HUNT and DESKEW are 0, 8 and 10
  int state_last = 0;

  always @(posedge link_clk) begin
    if (!link_rst && dut.train.state == 0 && (state_last == 8 || state_last == 10)) sweep_restarts++;
    if (!link_rst && dut.retrain) retrains++;
    state_last = dut.train.state;
  end

  // Bad first blocks after training, which make the frame search go on without the places taken
  int trials = 0;

  always @(posedge link_clk) if (dut.trial_failed) trials++;

  // Training trace
  always @(posedge link_clk) if ($test$plusargs("trace")) begin
    if (dut.align_restart) $display("%0.1f ns restart, state %0d, found %b, offsets %b", $realtime, dut.train.state,
                                    dut.found, dut.offset);
    if (dut.retrain) $display("%0.1f ns retrain from the deframer", $realtime);
    if (dut.deskew_done && !dut.link_trained) $display("%0.1f ns deskew done", $realtime);
    if (dut.deskew_error) $display("%0.1f ns deskew error", $realtime);
    if (dut.take) $display("%0.1f ns frame search takes a place", $realtime);
    if (dut.trial_failed) $display("%0.1f ns first block bad, search goes on", $realtime);
    if (dut.boundary_seen != '0 && $test$plusargs("boundaries"))
      $display("%0.1f ns boundary on lanes %b, block 0 %b, headers %h", $realtime, dut.boundary_seen,
               dut.boundary_block0, dut.boundary_header);
  end

  // +lead=X holds the link reset for X ns after the lanes start, which moves the frame search
  // against the frames
  real lead = 0.0;

  initial begin
    void'($value$plusargs("lead=%f", lead));
    #50;
    if (lead == 0.0) link_rst_request = 1'b0;
    #30;
    core_rst = 1'b0;
    #100;
    sending = 1'b1;
    start_time = $realtime;
    if (lead > 0.0) begin
      #(lead);
      link_rst_request = 1'b0;
      start_time = $realtime;
    end
    #(WORDS * 4 * UI - 200 - lead);

    $display("lock at %0.1f us, %0d slips, %0d markers, %0d bad pulses, %0d messages, popped %0d %0d %0d",
             (lock_time - start_time) / 1000.0, slips, marks, bad_pulses, messages, popped[0], popped[1], popped[2]);
    $display("frame boundary at the pins to blk_mark: %0.1f to %0.1f ns", mark_delay_min, mark_delay_max);
    $display("%0d bad first blocks after training", trials);
    if ($test$plusargs("expect_trial") && trials == 0) begin
      errors++;
      $display("FAIL the search took no forged place, so this run does not test going on without it");
    end
    if (lock_time == 0.0) begin
      errors++;
      $display("FAIL no lock");
    end
    if (stop_time > 0.0) begin
      $display("link clock stopped at %0.1f ns, link_bad %0.1f ns later, relock at %0.1f us",
               stop_time, stop_seen - stop_time, (relock_time - start_time) / 1000.0);
      if (stop_seen == 0.0 || stop_seen - stop_time > 100.0) begin
        errors++;
        $display("FAIL stopped clock not reported within 100 ns");
      end
      if (relock_time == 0.0) begin
        errors++;
        $display("FAIL no relock after the clock returned");
      end
    end else if (bad_pulses != 0) begin
      errors++;
      $display("FAIL %0d bad pulses on a clean link", bad_pulses);
    end
    if (lock_time - start_time > LOCK_CYCLES * LINK_PERIOD + 3 * CORE_PERIOD) begin
      errors++;
      $display("FAIL lock later than %0.1f us", (LOCK_CYCLES * LINK_PERIOD + 3 * CORE_PERIOD) / 1000.0);
    end
    if (relock_time > 0.0 && relock_time - stop_time - 2200.0 > LOCK_CYCLES * LINK_PERIOD + 3 * CORE_PERIOD) begin
      errors++;
      $display("FAIL relock later than %0.1f us after the link reset", (LOCK_CYCLES * LINK_PERIOD + 3 * CORE_PERIOD) / 1000.0);
    end
    if (sweep_restarts != 0 || retrains != 0) begin
      errors++;
      $display("FAIL %0d sweeps started over and %0d retrains", sweep_restarts, retrains);
    end
    // Each beam of the streams with sync patterns in the payload sends at least one sample a block
    for (int b = 0; b < 3; b++) if (popped[b] < (stop_time > 0.0 ? 50 : stream == "clean" ? 100 : 80)) begin
      errors++;
      $display("FAIL beam %0d: only %0d entries", b, popped[b]);
    end
    if (head_mismatches != 0) begin
      errors++;
      $display("FAIL %0d cycles with a head copy unlike its FIFO head", head_mismatches);
    end
    if (errors != 0) $fatal(1, "tb_link_rx: %0d errors", errors);
    $display("PASS tb_link_rx");
    $finish;
  end

endmodule
