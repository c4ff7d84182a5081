// Deframer against the model's block checks: commits, messages, markers, lock and counters
`timescale 1ns / 1ps
module tb_deframer;

  localparam int BEAMS = 6;
  localparam int WORDS = 1920;
  localparam int MAX_ENTRIES = 2048;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [31:0] word = '0;

  logic [BEAMS-1:0] beam_write, beam_commit, beam_discard;
  logic [35:0]      beam_data;
  logic             msg_write, msg_commit, msg_discard;
  logic [71:0]      msg_data;
  logic             mark, bad, locked, retrain;
  logic [2:0]       mark_index;
  logic [4:0]       mark_frame_lsb;
  logic [4:0]       events;

  always #4.1667 clk = ~clk;

  dbf_deframer #(.BEAMS(BEAMS)) dut (
    .clk(clk), .rst(rst), .enable(1'b1), .resume_early(1'b0), .link_word(word),
    .sync_slot(1'b1),
    .beam_write(beam_write), .beam_data(beam_data), .beam_commit(beam_commit),
    .beam_discard(beam_discard), .beam_full('0),
    .msg_write(msg_write), .msg_data(msg_data), .msg_commit(msg_commit),
    .msg_discard(msg_discard), .msg_full(1'b0),
    .mark(mark), .mark_index(mark_index), .mark_frame_lsb(mark_frame_lsb),
    .bad(bad), .locked(locked), .retrain(retrain), .events(events)
  );

  // Stimulus and expectations
  logic [31:0] words [WORDS];
  logic [35:0] expect_beam [BEAMS][MAX_ENTRIES];
  int          expect_beam_count [BEAMS];
  logic [71:0] expect_message [64];
  int          expect_message_count;
  int          expect_lock [2];
  int          expect_counts [7];

  // What the deframer published
  logic [35:0] pending_beam [BEAMS][64];
  int          pending_beam_count [BEAMS];
  int          seen_beam_count [BEAMS];
  logic [71:0] pending_message [4];
  int          pending_message_count;
  int          seen_message_count;
  int          event_count [5];
  int          bad_pulses;
  int          lock_rises;
  int          errors;
  int          position;
  logic        locked_last;
  logic        monitor_on = 1'b1;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("FAIL at word %0d: %s", position, text);
  endtask

  initial begin
    string vectors;
    int    fd, beam, count;
    logic [35:0] entry;
    logic [71:0] message;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= folder given");
    $readmemh({vectors, "/link_words.hex"}, words);
    if ($isunknown(words[WORDS-1])) $fatal(1, "link_words.hex is missing or short");

    for (int b = 0; b < BEAMS; b++) expect_beam_count[b] = 0;
    fd = $fopen({vectors, "/beam_expect.hex"}, "r");
    if (fd == 0) $fatal(1, "beam_expect.hex missing");
    while ($fscanf(fd, "%h %h\n", beam, entry) == 2) begin
      expect_beam[beam][expect_beam_count[beam]] = entry;
      expect_beam_count[beam]++;
    end
    $fclose(fd);

    expect_message_count = 0;
    fd = $fopen({vectors, "/message_expect.hex"}, "r");
    if (fd == 0) $fatal(1, "message_expect.hex missing");
    while ($fscanf(fd, "%h\n", message) == 1) begin
      expect_message[expect_message_count] = message;
      expect_message_count++;
    end
    $fclose(fd);

    fd = $fopen({vectors, "/lock_expect.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d %d\n", expect_lock[0], expect_lock[1]) != 2) $fatal(1, "lock_expect.txt unreadable");
    $fclose(fd);

    fd = $fopen({vectors, "/count_expect.txt"}, "r");
    count = $fscanf(fd, "%d %d %d %d %d %d %d\n", expect_counts[0], expect_counts[1], expect_counts[2],
                    expect_counts[3], expect_counts[4], expect_counts[5], expect_counts[6]);
    if (fd == 0 || count != 7) $fatal(1, "count_expect.txt unreadable");
    $fclose(fd);
  end

  // Drive one slot per cycle, starting at a frame boundary
  initial begin
    errors = 0;
    position = -1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      word <= words[i];
      position <= i;
    end
    // The last verdict comes two slots after the last word, and the next block's sync check
    // would fail on the idle input after that
    repeat (5) @(posedge clk);
    monitor_on <= 1'b0;
    @(posedge clk);

    // Totals
    for (int b = 0; b < BEAMS; b++)
      if (seen_beam_count[b] != expect_beam_count[b])
        fail($sformatf("beam %0d: %0d entries, expected %0d", b, seen_beam_count[b], expect_beam_count[b]));
    if (seen_message_count != expect_message_count)
      fail($sformatf("%0d messages, expected %0d", seen_message_count, expect_message_count));
    if (event_count[0] != expect_counts[0]) fail($sformatf("bad blocks %0d, expected %0d", event_count[0], expect_counts[0]));
    if (event_count[1] != expect_counts[1]) fail($sformatf("CRC errors %0d, expected %0d", event_count[1], expect_counts[1]));
    if (event_count[2] != expect_counts[2]) fail($sformatf("lock losses %0d, expected %0d", event_count[2], expect_counts[2]));
    if (event_count[3] != expect_counts[3]) fail($sformatf("unknown messages %0d, expected %0d", event_count[3], expect_counts[3]));
    if (event_count[4] != 0) fail("overflow counted without a full FIFO");
    if (bad_pulses != expect_counts[4]) fail($sformatf("bad pulses %0d, expected %0d", bad_pulses, expect_counts[4]));
    if (lock_rises != 2) fail($sformatf("%0d lock rises, expected 2", lock_rises));
    if (retrain) fail("retrain requested");

    if (errors != 0) $fatal(1, "tb_deframer: %0d errors", errors);
    $display("PASS tb_deframer: %0d beam entries, %0d messages, %0d bad blocks",
             seen_beam_count[0] + seen_beam_count[1] + seen_beam_count[2], seen_message_count, event_count[0]);
    $finish;
  end

  // Monitor
  initial begin
    for (int b = 0; b < BEAMS; b++) begin
      pending_beam_count[b] = 0;
      seen_beam_count[b] = 0;
    end
    for (int e = 0; e < 5; e++) event_count[e] = 0;
    pending_message_count = 0;
    seen_message_count = 0;
    bad_pulses = 0;
    lock_rises = 0;
    locked_last = 1'b0;
  end

  always @(posedge clk) if (!rst && monitor_on) begin
    // word at position p is on the input during this cycle
    for (int b = 0; b < BEAMS; b++) begin
      if (beam_write[b]) begin
        pending_beam[b][pending_beam_count[b]] = beam_data;
        pending_beam_count[b]++;
      end
      if (beam_commit[b] && beam_discard[b]) fail("commit and discard together");
      if (beam_commit[b]) begin
        for (int k = 0; k < pending_beam_count[b]; k++) begin
          if (seen_beam_count[b] >= expect_beam_count[b])
            fail($sformatf("beam %0d: extra entry %09x", b, pending_beam[b][k]));
          else if (pending_beam[b][k] !== expect_beam[b][seen_beam_count[b]])
            fail($sformatf("beam %0d entry %0d: %09x, expected %09x", b, seen_beam_count[b],
                           pending_beam[b][k], expect_beam[b][seen_beam_count[b]]));
          seen_beam_count[b]++;
        end
        pending_beam_count[b] = 0;
      end
      if (beam_discard[b]) pending_beam_count[b] = 0;
    end

    if (msg_write) begin
      pending_message[pending_message_count] = msg_data;
      pending_message_count++;
    end
    if (msg_commit) begin
      for (int k = 0; k < pending_message_count; k++) begin
        if (seen_message_count >= expect_message_count)
          fail($sformatf("extra message %018x", pending_message[k]));
        else if (pending_message[k] !== expect_message[seen_message_count])
          fail($sformatf("message %0d: %018x, expected %018x", seen_message_count, pending_message[k],
                         expect_message[seen_message_count]));
        seen_message_count++;
      end
      pending_message_count = 0;
    end
    if (msg_discard) pending_message_count = 0;

    for (int e = 0; e < 5; e++) if (events[e]) event_count[e]++;
    if (bad) begin
      bad_pulses++;
      if ($test$plusargs("trace")) $display("bad pulse at word %0d", position);
    end

    // Markers come three cycles after slot 1 of their block
    if (mark) begin
      if (position % 40 != 4) fail($sformatf("marker at slot %0d", position % 40));
      if (mark_index != 3'((position / 40) % 8)) fail($sformatf("marker index %0d", mark_index));
      if (mark_frame_lsb != 5'(position / 320)) fail($sformatf("marker frame %0d", mark_frame_lsb));
    end

    // Lock rises four cycles after the CRC slot of the ninth good block
    if (locked && !locked_last) begin
      if (lock_rises < 2 && position != 40 * expect_lock[lock_rises] + 43)
        fail($sformatf("lock at word %0d, expected %0d", position, 40 * expect_lock[lock_rises] + 43));
      lock_rises++;
    end
    locked_last = locked;
  end

endmodule
