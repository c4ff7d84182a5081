// Calibration capture against a core stand-in whose samples name their antenna, frame and signal time
`timescale 1ns / 1ps
module tb_capture;

  localparam logic [19:0] CONTROL = 20'h00020;
  localparam logic [19:0] START = 20'h00021;
  localparam logic [19:0] STATUS = 20'h00022;
  localparam logic [19:0] FIRST = 20'h00023;
  localparam logic [19:0] DATA = 20'h20000;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] BAD_ADDRESS = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  localparam int SAMPLES = 3072;
  localparam int FRAME = 80;
  localparam int ARMED = 0, RUNNING = 1, COMPLETE = 2, ABORTED = 3, IN_RESET = 4, ELIGIBLE = 5;

  // Frame numbers start just below the 16-bit wrap
  localparam int FIRST_FRAME = 16'hFFF6;
  localparam int SWEEP = 16;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_clock_on = 1'b1;

  always #(1000.0 / 180.0) core_clk = core_clock_on ? ~core_clk : 1'b0;
  always #4.0 mgmt_clk = ~mgmt_clk;

  logic write_rst = 1'b1;
  logic mgmt_rst = 1'b1;

  // Core stand-in: one sample per three cycles at phase 2, signal time running on through resets.
  // The frame message of F + 1 is taken 36 samples before the frame start of F, as in slot 12 of
  // F + 1 in the core, and a block marker comes 3 samples into every block. number_error is
  // added to the core's frame numbers until a frame message is taken, and messages_lost drops
  // that many frame messages.
  logic             out_valid = 1'b0;
  logic [7:0][31:0] out_data = '0;
  logic             out_frame_start = 1'b0;
  logic [15:0]      out_frame_num = '0;
  logic             out_aligned = 1'b0;
  logic             core_running = 1'b0;
  logic             link_up = 1'b1;
  logic             link_locked = 1'b0;
  logic             blk_mark = 1'b0;
  logic             msg_valid = 1'b0;
  logic [3:0]       msg_type = '0;
  logic [15:0]      msg_frame = '0;
  int               number_error = 0;
  int               messages_lost = 0;
  longint           shut_from = -1;
  longint           shut_to = -1;
  int               phase = 0;
  longint           sample = 0;
  int               aligned_after = 0;

  function automatic logic [31:0] sample_word(input int antenna, input longint time_index);
    int frame_number, slot;
    if (time_index >= shut_from && time_index < shut_to) return 32'd0;
    frame_number = int'((FIRST_FRAME + time_index / FRAME) % 65536);
    slot = int'(time_index % FRAME);
    return {4'(antenna), 12'(frame_number), 8'(slot) ^ 8'hA5, 8'(slot)};
  endfunction

  function automatic longint frame_time(input int frame_number);
    return longint'(((frame_number - FIRST_FRAME) % 65536 + 65536) % 65536) * FRAME;
  endfunction

  always @(posedge core_clk) begin
    phase <= (phase + 1) % 3;
    out_valid <= 1'b0;
    out_frame_start <= 1'b0;
    msg_valid <= 1'b0;
    blk_mark <= 1'b0;
    if (phase == 1) begin
      if (core_running) begin
        out_valid <= 1'b1;
        out_frame_start <= sample % FRAME == 0;
        out_frame_num <= 16'((FIRST_FRAME + sample / FRAME + number_error) % 65536);
        for (int a = 0; a < 8; a++) out_data[a] <= sample_word(a, sample);
        if (aligned_after > 0) aligned_after <= aligned_after - 1;
        out_aligned <= aligned_after <= 1;
      end else begin
        out_aligned <= 1'b0;
      end

      blk_mark <= core_running && link_up && sample % 10 == 3;

      // Messages, a weight message whose frame field would pass for a frame message included
      if (core_running && link_up && sample % FRAME == 20) begin
        msg_valid <= 1'b1;
        msg_type <= 4'd2;
        msg_frame <= 16'((FIRST_FRAME + sample / FRAME + number_error + 2) % 65536);
      end
      if (core_running && link_up && sample % FRAME == 44) begin
        if (messages_lost > 0) begin
          messages_lost <= messages_lost - 1;
        end else begin
          msg_valid <= 1'b1;
          msg_type <= 4'd1;
          msg_frame <= 16'((FIRST_FRAME + sample / FRAME + 2) % 65536);
          number_error <= 0;
        end
      end
    end
    if (phase == 2) sample <= sample + 1;
  end

  // Device bus, driven and read at the falling edge
  logic        bus_start = 1'b0;
  logic        bus_write = 1'b0;
  logic [19:0] bus_address = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_status;
  logic        waiting = 1'b0;
  logic        answered;

  dbf_capture dut (
    .core_clk(core_clk), .write_rst(write_rst),
    .out_valid(out_valid), .out_data(out_data), .out_frame_start(out_frame_start),
    .out_frame_num(out_frame_num), .out_aligned(out_aligned),
    .link_locked(link_locked), .blk_mark(blk_mark), .msg_valid(msg_valid), .msg_ready(core_running),
    .msg_type(msg_type), .msg_frame(msg_frame),
    .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
    .bus_start(bus_start), .bus_write(bus_write), .bus_address(bus_address), .bus_wdata(bus_wdata),
    .bus_done(bus_done), .bus_rdata(bus_rdata), .bus_status(bus_status)
  );

  int errors = 0;
  int checks = 0;

  task automatic step(input string name);
    $display("%0.1f us: %s", $realtime / 1000.0, name);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors < 40) $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  always @(negedge mgmt_clk) begin
    if (bus_done === 1'b1 && !waiting) fail("answer without a request");
    if (!mgmt_rst && ^{bus_done, bus_status} === 1'bx) fail("unknown answer");
  end

  // An access that meets a management reset is left without an answer (status x)
  task automatic access(input logic is_write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [1:0] status);
    int cycles;
    @(negedge mgmt_clk);
    if (bus_done === 1'b1) fail("done in the start cycle");
    bus_start = 1'b1;
    bus_write = is_write;
    bus_address = address;
    bus_wdata = data;
    waiting = 1'b1;
    cycles = 0;
    status = 2'bxx;
    rdata = 'x;
    answered = 1'b0;
    do begin
      @(negedge mgmt_clk);
      bus_start = 1'b0;
      cycles++;
    end while (bus_done !== 1'b1 && !mgmt_rst && cycles < 2000);
    if (bus_done === 1'b1) begin
      rdata = bus_rdata;
      status = bus_status;
      answered = 1'b1;
    end else if (!mgmt_rst) begin
      fail($sformatf("no answer to %h", address));
    end
    @(negedge mgmt_clk);
    waiting = 1'b0;
    if (bus_done === 1'b1) fail("done longer than one cycle");
  endtask

  task automatic expect_access(input logic is_write, input logic [19:0] address, input logic [31:0] data,
                               input logic [1:0] want_status, input logic [31:0] want_data = '0,
                               input logic [31:0] mask = '0);
    logic [31:0] rdata;
    logic [1:0]  status;
    access(is_write, address, data, rdata, status);
    checks++;
    if (status !== want_status)
      fail($sformatf("%s %h: status %0d, expected %0d", is_write ? "write" : "read", address, status, want_status));
    else if (((rdata ^ want_data) & mask) != 0)
      fail($sformatf("read %h: %h, expected %h under %h", address, rdata, want_data, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] status;
    access(1'b0, STATUS, 0, value, status);
    if (status !== OK) fail($sformatf("CAPTURE_STATUS read: status %0d", status));
  endtask

  task automatic expect_state(input logic [3:0] state, input string what);
    logic [31:0] value;
    read_status(value);
    checks++;
    if (value[3:0] !== state) fail($sformatf("%s: CAPTURE_STATUS[3:0] %b, expected %b", what, value[3:0], state));
  endtask

  // Frame number of the last frame start, once frame starts are eligible
  task automatic current_frame(output int frame_number);
    logic [31:0] value;
    realtime started;
    started = $realtime;
    do read_status(value);
    while (!value[ELIGIBLE] && $realtime - started < 40_000.0);
    if (!value[ELIGIBLE]) fail("frame number not eligible");
    frame_number = int'(value[31:16]);
  endtask

  task automatic arm(input int frame_number, input int offset, input logic [1:0] want = OK);
    expect_access(1'b1, START, {9'd0, 7'(offset), 16'(frame_number)}, OK);
    expect_access(1'b1, CONTROL, 32'd1, want);
  endtask

  task automatic wait_complete(input int limit_us = 200);
    logic [31:0] value;
    realtime started;
    started = $realtime;
    do read_status(value);
    while (value[COMPLETE] !== 1'b1 && value[ABORTED] !== 1'b1 && $realtime - started < limit_us * 1000.0);
    checks++;
    if (value[3:0] !== 4'b0100) fail($sformatf("capture did not complete: status %h", value));
  endtask

  // Expected word of captured sample n for a capture of frame F at offset s
  function automatic logic [31:0] expected_word(input int antenna, input int frame_number, input int offset,
                                                input int n);
    return sample_word(antenna, frame_time(frame_number) + offset + n);
  endfunction

  task automatic check_data(input int frame_number, input int offset, input logic full = 1'b0);
    int          points [$];
    logic [31:0] rdata;
    logic [1:0]  status;
    int          bad;
    expect_access(1'b0, FIRST, 0, OK, {9'd0, 7'(offset), 16'(frame_number)}, 32'h007F_FFFF);
    if (full) for (int n = 0; n < SAMPLES; n++) points.push_back(n);
    else points = '{0, 1, 2, 79, 80, 511, 512, 1023, 1024, 1025, 2047, 2048, 3070, 3071};
    bad = 0;
    for (int a = 0; a < 8; a++)
      foreach (points[k]) begin
        access(1'b0, DATA + 20'(a * 'h1000 + points[k]), 0, rdata, status);
        checks++;
        if (status !== OK || rdata !== expected_word(a, frame_number, offset, points[k])) begin
          bad++;
          if (bad < 6)
            fail($sformatf("CAPTURE_DATA[%0d][%0d]: %h status %0d, expected %h", a, points[k], rdata, status,
                           expected_word(a, frame_number, offset, points[k])));
        end
      end
    if (bad >= 6) fail($sformatf("%0d data words wrong in all", bad));
  endtask

  // Core-side and management resets
  task automatic core_reset(input int cycles, input logic stop_core);
    @(negedge core_clk);
    write_rst = 1'b1;
    if (stop_core) core_running = 1'b0;
    repeat (cycles) @(negedge core_clk);
    write_rst = 1'b0;
    if (stop_core) begin
      core_running = 1'b1;
      aligned_after = 3 * FRAME;
    end
  endtask

  // Trigger time of a frame as the stand-in hands it over
  task automatic wait_frame_start(input int frame_number);
    if (sample > frame_time(frame_number)) fail($sformatf("frame %h has passed already", frame_number));
    while (!(out_valid && out_frame_start && out_frame_num == 16'(frame_number))) @(posedge core_clk);
  endtask

  // Lock lost for two frames and regained 5 samples before a frame start. The realign on the
  // first marker after the lock, 3 samples after that start, adds number_error to the core's
  // frame numbers, as a new link timing with other upper frame bits would, and the next `lost`
  // frame messages are dropped. A frame message taken just before the lock returns makes the
  // start before the realign look right.
  task automatic relock(input longint first, input int error, input int lost);
    while (sample < first + 30) @(negedge core_clk);
    link_locked = 1'b0;
    link_up = 1'b0;
    while (sample < first + 2 * FRAME + 40) @(negedge core_clk);
    link_up = 1'b1;
    while (sample < first + 2 * FRAME + 75) @(negedge core_clk);
    link_locked = 1'b1;
    while (sample < first + 3 * FRAME + 3) @(negedge core_clk);
    number_error = error;
    messages_lost = lost;
  endtask

  logic [31:0] value, rdata;
  logic [1:0]  status;
  int          frame_now, target, other, outcome_ok, outcome_busy;
  longint      first;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_capture.vcd");
      $dumpvars(0, tb_capture);
    end

    // Power-on: nothing readable, registers at zero, write side in reset
    step("Power-on");
    repeat (10) @(negedge mgmt_clk);
    mgmt_rst = 1'b0;
    repeat (10) @(negedge mgmt_clk);
    expect_access(1'b0, STATUS, 0, OK, 32'h0000_0010, 32'hFFFF_FFFF);
    expect_access(1'b1, CONTROL, 32'd1, BUSY);
    expect_state(4'b0000, "arm during the write-side reset");
    core_running = 1'b1;
    link_locked = 1'b1;
    aligned_after = 2 * FRAME + 20;
    repeat (20) @(negedge core_clk);
    write_rst = 1'b0;
    repeat (20) @(negedge mgmt_clk);
    expect_access(1'b0, STATUS, 0, OK, 32'h0, 32'h0000_FFFF);
    expect_access(1'b0, FIRST, 0, OK, 32'h0, 32'hFFFF_FFFF);
    expect_access(1'b0, START, 0, OK, 32'h0, 32'hFFFF_FFFF);
    expect_access(1'b0, CONTROL, 0, OK, 32'h0, 32'hFFFF_FFFF);
    expect_access(1'b0, DATA, 0, REFUSED);
    expect_access(1'b0, DATA + 20'h7BFF, 0, REFUSED);

    step("Addresses");
    expect_access(1'b1, STATUS, 0, BAD_ADDRESS);
    expect_access(1'b1, FIRST, 0, BAD_ADDRESS);
    expect_access(1'b1, DATA + 20'h0005, 0, BAD_ADDRESS);
    for (int a = 'h24; a <= 'h2F; a++) expect_access(1'b0, 20'(a), 0, BAD_ADDRESS);
    expect_access(1'b0, DATA + 20'h0C00, 0, BAD_ADDRESS);
    expect_access(1'b0, DATA + 20'h0FFF, 0, BAD_ADDRESS);
    expect_access(1'b0, DATA + 20'h8000, 0, BAD_ADDRESS);
    expect_access(1'b0, DATA + 20'hFC00, 0, BAD_ADDRESS);
    expect_access(1'b1, START, 32'h0050_0010, REFUSED);
    expect_access(1'b0, START, 0, OK, 32'h0, 32'hFFFF_FFFF);
    expect_access(1'b1, START, 32'h004F_FFFF, OK);
    expect_access(1'b0, START, 0, OK, 32'h004F_FFFF, 32'hFFFF_FFFF);

    // Armed before the frame number is eligible: the first two frame starts after alignment
    // are ignored, so a capture of the first one waits a whole frame-number wrap
    step("Armed before the frame number is eligible");
    wait (out_aligned);
    arm((FIRST_FRAME + int'(sample / FRAME) + 1) % 65536, 0);
    expect_state(4'b0001, "armed before eligible");
    expect_access(1'b0, DATA, 0, BUSY);
    repeat (3 * 3 * FRAME) @(negedge core_clk);
    read_status(value);
    checks++;
    if (value[3:0] !== 4'b0001 || !value[ELIGIBLE]) fail($sformatf("early frame start triggered: %h", value));
    expect_access(1'b1, CONTROL, 32'd2, OK);
    expect_state(4'b0000, "cancel");
    expect_access(1'b0, DATA, 0, REFUSED);
    expect_access(1'b1, CONTROL, 32'd2, OK);
    expect_access(1'b1, CONTROL, 32'd0, OK);
    expect_state(4'b0000, "cancel with nothing armed");

    // A capture across the frame-number wrap, read in full
    step("A capture across the frame-number wrap");
    current_frame(frame_now);
    target = (frame_now + 3) % 65536;
    arm(target, 37);
    expect_state(4'b0001, "armed");
    wait_frame_start(target);
    repeat (40 * 3) @(posedge core_clk);
    expect_state(4'b0010, "running");
    expect_access(1'b0, DATA, 0, BUSY);
    wait_complete();
    check_data(target, 37, 1'b1);

    // Offsets 0 and 79, with a link outage inside the capture that records zeros
    step("Offsets 0 and 79");
    current_frame(frame_now);
    target = (frame_now + 2) % 65536;
    shut_from = frame_time(target) + 400;
    shut_to = frame_time(target) + 700;
    arm(target, 0);
    wait_complete();
    check_data(target, 0);
    for (int n = 390; n < 710; n += 10) begin
      access(1'b0, DATA + 20'h3000 + 20'(n), 0, rdata, status);
      checks++;
      if (status !== OK || rdata !== expected_word(3, target, 0, n)
          || (rdata == 0) != (n >= 400 && n < 700))
        fail($sformatf("word %0d around the outage: %h", n, rdata));
    end

    current_frame(frame_now);
    target = (frame_now + 2) % 65536;
    arm(target, 79);
    wait_complete();
    check_data(target, 79);

    // Arm while armed: the later fields win and the earlier arm never triggers
    step("Arm while armed");
    current_frame(frame_now);
    arm((frame_now + 2) % 65536, 10);
    arm((frame_now + 4) % 65536, 20);
    wait_complete();
    check_data((frame_now + 4) % 65536, 20);

    step("Arm, cancel and CAPTURE_START while a capture runs");
    current_frame(frame_now);
    target = (frame_now + 2) % 65536;
    arm(target, 5);
    wait_frame_start(target);
    repeat (3 * 100) @(posedge core_clk);
    expect_access(1'b1, START, 32'h0003_1234, OK);
    expect_access(1'b1, CONTROL, 32'd1, BUSY);
    expect_access(1'b1, CONTROL, 32'd2, BUSY);
    expect_access(1'b0, START, 0, OK, 32'h0003_1234, 32'hFFFF_FFFF);
    expect_state(4'b0010, "running after a refused arm");
    wait_complete();
    check_data(target, 5);

    // Arm during a readout: reads before the arm return the old capture, reads after it are
    // busy until the new capture completes
    step("Arm during a readout");
    check_data(target, 5);
    current_frame(frame_now);
    arm((frame_now + 2) % 65536, 50);
    expect_access(1'b0, DATA + 20'h1000, 0, BUSY);
    expect_access(1'b0, FIRST, 0, OK, {9'd0, 7'd5, 16'(target)}, 32'h007F_FFFF);
    wait_complete();
    check_data((frame_now + 2) % 65536, 50);
    target = (frame_now + 2) % 65536;

    // Management reset in the middle of a read, then a status read in the first cycle after it
    step("Management reset in the middle of a read");
    fork
      access(1'b0, DATA + 20'h2100, 0, rdata, status);
      begin
        @(posedge bus_start);
        repeat (3) @(negedge mgmt_clk);
        mgmt_rst = 1'b1;
      end
    join
    checks++;
    if (answered) fail($sformatf("a read cut by the management reset was answered %0d", status));
    repeat (8) @(negedge mgmt_clk);
    mgmt_rst = 1'b0;
    bus_start = 1'b1;
    bus_write = 1'b0;
    bus_address = STATUS;
    waiting = 1'b1;
    @(negedge mgmt_clk);
    bus_start = 1'b0;
    while (bus_done !== 1'b1) @(negedge mgmt_clk);
    checks++;
    if (bus_status !== OK || bus_rdata[3:0] !== 4'b0100)
      fail($sformatf("first status read after the management reset: %h status %0d", bus_rdata, bus_status));
    @(negedge mgmt_clk);
    waiting = 1'b0;
    check_data(target, 50);

    step("A management reset alone leaves an armed capture to trigger and complete");
    current_frame(frame_now);
    arm((frame_now + 3) % 65536, 1);
    @(negedge mgmt_clk);
    mgmt_rst = 1'b1;
    repeat (30) @(negedge mgmt_clk);
    mgmt_rst = 1'b0;
    wait_complete();
    check_data((frame_now + 3) % 65536, 1);
    target = (frame_now + 3) % 65536;

    // Core reset with the core stopped: an armed capture is aborted, a complete one stays
    // readable during and after the reset, and commands are busy meanwhile
    step("Core reset with the core stopped");
    current_frame(frame_now);
    expect_access(1'b1, START, {9'd0, 7'd9, 16'((frame_now + 30) % 65536)}, OK);
    fork
      core_reset(3000, 1'b1);
      begin
        repeat (40) @(negedge mgmt_clk);
        expect_access(1'b0, STATUS, 0, OK, 32'h0000_0014, 32'h0000_001F);
        expect_access(1'b1, CONTROL, 32'd1, BUSY);
        expect_access(1'b0, DATA + 20'h0001, 0, OK, expected_word(0, target, 1, 1), 32'hFFFF_FFFF);
      end
    join
    repeat (20) @(negedge mgmt_clk);
    check_data(target, 1);

    current_frame(frame_now);
    arm((frame_now + 5) % 65536, 2);
    core_reset(500, 1'b1);
    repeat (20) @(negedge mgmt_clk);
    expect_state(4'b1000, "abort of an armed capture");
    expect_access(1'b0, DATA, 0, REFUSED);

    // DAC reset alone with the core running: a running capture is aborted
    step("DAC reset alone with the core running");
    wait (out_aligned);
    repeat (3 * 3 * FRAME) @(negedge core_clk);
    current_frame(frame_now);
    target = (frame_now + 2) % 65536;
    arm(target, 30);
    expect_state(4'b0001, "armed after the abort");
    wait_frame_start(target);
    repeat (3 * 1000) @(posedge core_clk);
    core_reset(200, 1'b0);
    repeat (20) @(negedge mgmt_clk);
    expect_state(4'b1000, "abort of a running capture");
    expect_access(1'b0, DATA, 0, REFUSED);

    // An arm in the first cycle after the write-side reset ends is answered, and its answer
    // agrees with the status
    step("An arm in the first cycle after the write-side reset ends is answered");
    current_frame(frame_now);
    expect_access(1'b1, START, {9'd0, 7'd3, 16'((frame_now + 4) % 65536)}, OK);
    fork
      core_reset(100, 1'b0);
      begin
        @(negedge write_rst);
        access(1'b1, CONTROL, 32'd1, rdata, status);
      end
    join
    read_status(value);
    checks++;
    if (!((status === OK && value[3:0] === 4'b0001) || (status === BUSY && value[3:0] === 4'b1000)))
      fail($sformatf("arm as the reset ends: status %0d, CAPTURE_STATUS %h", status, value));
    if (status === OK) begin
      wait_complete();
      check_data((frame_now + 4) % 65536, 3);
    end

    // Cancel and arm swept across the trigger in steps of one mgmt_clk cycle: each reply must
    // agree with what happened
    step("Cancel and arm swept across the trigger in steps of one mgmt_clk cycle");
    outcome_ok = 0;
    outcome_busy = 0;
    for (int trial = 0; trial < 2 * SWEEP; trial++) begin
      current_frame(frame_now);
      target = (frame_now + 3) % 65536;
      other = (target + 2) % 65536;
      arm(target, 0);
      expect_access(1'b1, START, {9'd0, 7'd4, 16'(other)}, OK);
      wait_frame_start((target + 65535) % 65536);
      repeat (3 * FRAME - 9) @(posedge core_clk);
      repeat (trial / 2) @(negedge mgmt_clk);
      if (trial % 2 == 0) begin
        access(1'b1, CONTROL, 32'd2, rdata, status);
        read_status(value);
        checks++;
        if (status === OK && value[3:0] === 4'b0000) outcome_ok++;
        else if (status === BUSY && value[3:0] === 4'b0010) outcome_busy++;
        else fail($sformatf("cancel near the trigger: status %0d, CAPTURE_STATUS %h", status, value));
        if (status === BUSY) begin
          wait_complete();
          check_data(target, 0);
        end
      end else begin
        access(1'b1, CONTROL, 32'd1, rdata, status);
        checks++;
        if (status === OK) outcome_ok++;
        else if (status === BUSY) outcome_busy++;
        else fail($sformatf("arm near the trigger: status %0d", status));
        wait_complete();
        check_data(status === OK ? other : target, status === OK ? 4 : 0);
      end
    end
    if (outcome_ok == 0 || outcome_busy == 0)
      fail($sformatf("the sweep saw %0d OK and %0d busy answers, not both", outcome_ok, outcome_busy));

    // Armed for a frame that has passed: stays armed
    step("Armed for a frame that has passed");
    current_frame(frame_now);
    arm((frame_now + 65535) % 65536, 0);
    repeat (3 * 3 * FRAME) @(negedge core_clk);
    expect_state(4'b0001, "armed for a past frame");
    expect_access(1'b1, CONTROL, 32'd2, OK);

    // Alignment lost for a while: the first two trusted frame starts after it returns are
    // ignored and the third triggers. A start is not trusted when no frame message taken while
    // aligned has confirmed its number, because the message was lost or came before the
    // alignment.
    step("Alignment lost for a while");
    for (int trial = 0; trial < 4; trial++) begin
      while (sample % FRAME != 10) @(negedge core_clk);
      @(negedge core_clk);
      aligned_after = trial == 2 ? FRAME + 40 : FRAME;
      target = (FIRST_FRAME + int'(sample / FRAME) + (trial == 0 ? 3 : 4)) % 65536;
      while (sample % FRAME != 50) @(negedge core_clk);
      if (trial == 1) messages_lost = 1;
      arm(target, 0);
      repeat (3 * FRAME * 4) @(negedge core_clk);
      if (trial < 3) begin
        expect_state(4'b0001, "armed for the second trusted frame start after alignment");
        expect_access(1'b1, CONTROL, 32'd2, OK);
      end else begin
        wait_complete();
        check_data(target, 0);
      end
    end

    // Frame messages lost once the numbers are checked: frame starts stay eligible
    step("Frame messages lost once the numbers are checked");
    current_frame(frame_now);
    target = (frame_now + 3) % 65536;
    messages_lost = 4;
    arm(target, 11);
    wait_complete();
    check_data(target, 11);

    // Relock with other upper frame bits. The three starts before the frame message corrects the
    // core carry wrong numbers, and an arm for the first of them must not trigger.
    step("Relock with another frame timing");
    current_frame(frame_now);
    first = (sample / FRAME + 1) * FRAME;
    target = (FIRST_FRAME + int'(first / FRAME) + 4 + 16'h2000) % 65536;
    arm(target, 0);
    relock(first, 16'h2000, 3);
    while (sample < first + 8 * FRAME) @(negedge core_clk);
    read_status(value);
    checks++;
    if (value[3:0] !== 4'b0001 || !value[ELIGIBLE])
      fail($sformatf("relock: a frame start with a wrong number triggered, CAPTURE_STATUS %h", value));
    expect_access(1'b1, CONTROL, 32'd2, OK);

    // The same relock with an arm for the first start after the correction
    current_frame(frame_now);
    first = (sample / FRAME + 1) * FRAME;
    target = (FIRST_FRAME + int'(first / FRAME) + 7) % 65536;
    arm(target, 13);
    relock(first, 16'h2000, 3);
    wait_complete();
    check_data(target, 13);

    // DAC reset alone ending 8 samples before frame F, with the arm for F sent 48 ns later and
    // answered before F
    step("DAC reset alone ending just before the armed frame");
    current_frame(frame_now);
    target = (frame_now + 3) % 65536;
    expect_access(1'b1, START, {9'd0, 7'd7, 16'(target)}, OK);
    while (sample < frame_time(target) - 28) @(negedge core_clk);
    core_reset(60, 1'b0);
    repeat (6) @(negedge mgmt_clk);
    access(1'b1, CONTROL, 32'd1, rdata, status);
    checks++;
    if (status !== OK || sample >= frame_time(target))
      fail($sformatf("arm after the DAC reset: status %0d at sample %0d of frame %h", status,
                     sample - frame_time(target), target));
    wait_complete();
    check_data(target, 7);

    // Core reset while core_clk is stopped: the reset still shows and commands are busy
    step("Core reset while core_clk is stopped");
    @(negedge core_clk);
    core_clock_on = 1'b0;
    core_running = 1'b0;
    #50;
    write_rst = 1'b1;
    repeat (40) @(negedge mgmt_clk);
    expect_access(1'b0, STATUS, 0, OK, 32'h0000_0010, 32'h0000_0010);
    expect_access(1'b1, CONTROL, 32'd1, BUSY);
    core_clock_on = 1'b1;
    repeat (300) @(negedge core_clk);
    write_rst = 1'b0;
    core_running = 1'b1;
    aligned_after = 3 * FRAME;
    current_frame(frame_now);
    target = (frame_now + 2) % 65536;
    arm(target, 0);
    wait_complete();
    check_data(target, 0);

    $display("tb_capture: %0d checks, %0d errors, cancel and arm sweep %0d OK and %0d busy", checks, errors,
             outcome_ok, outcome_busy);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
