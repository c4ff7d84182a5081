// TDD blanking in the whole core, every antenna sample against the model's verdict
`timescale 1ns / 1ps

module tb_tdd;

  parameter int    VARIANT = 0;
  parameter string VECTORS = "";

  localparam int BEAMS       = dbf_pkg::beams_of(VARIANT);
  localparam int TAPS        = dbf_pkg::taps_of(VARIANT);
  localparam int START_FRAME = 5;
  localparam int FIFO_DEPTH  = 512;
  localparam int FRAME       = 80;
  localparam int MAX_SAMPLES = 100 * FRAME;

  localparam int TDD_PERIOD = 'h01020, TDD_ON = 'h01021, TDD_OFF = 'h01022, TDD_ENABLE = 'h01023;
  localparam int TDD_COMMIT = 'h01024, TDD_STATE = 'h01025, TDD_FRAME = 'h01026, TDD_POSITION = 'h01027;
  localparam int TDD_ACTIVE_PERIOD = 'h01028, TDD_ACTIVE_ON = 'h01029, TDD_ACTIVE_OFF = 'h0102A;
  localparam logic [1:0] OK = 2'd0, BUSY = 2'd1, BAD_ADDRESS = 2'd2, REFUSED = 2'd3;
  localparam int COMMIT = 1, MUTE = 2, CORE_RESET = 3, REFERENCE_LOSS = 4, REFUSALS = 5, MANAGEMENT_RESET = 6;

  logic core_clk = 1'b0;
  logic clock_running = 1'b1;
  always #5.5 if (clock_running) core_clk = ~core_clk;

  logic        core_rst, cfg_rst;
  logic [1:0]  sample_phase;
  logic        blk_mark;
  logic [2:0]  blk_index;
  logic [4:0]  blk_frame_lsb;
  logic        link_bad, link_locked;
  logic        link_in_reset;
  logic [5:0]  fifo_next_valid;
  logic [5:0][35:0] fifo_next_data;
  logic [5:0]  fifo_pop;
  logic        msg_valid;
  logic [63:0] msg_data;
  logic [2:0]  msg_block;
  logic [4:0]  msg_frame_lsb;
  logic        msg_ready;
  logic        reg_req, reg_we;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic        out_valid;
  logic [7:0][31:0] out_data;
  logic        out_frame_start;
  logic [15:0] out_frame_num;
  logic        out_aligned, out_gate_open;

  dbf_core #(.VARIANT(VARIANT)) dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 40) $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  // Beam ratios inside each variant's rate range, as in the core smoke test
  int ratio_l [0:5];
  int ratio_m [0:5];

  initial begin
    if (VARIANT == 0) begin
      ratio_l = '{1, 1, 4, 1, 2, 1};
      ratio_m = '{3, 10, 15, 5, 7, 4};
    end else begin
      ratio_l = '{1, 4, 16, 1, 1, 1};
      ratio_m = '{3, 5, 125, 2, 2, 2};
    end
  end

  function automatic longint ceil_div(input longint a, input longint b);
    return (a + b - 1) / b;
  endfunction

  function automatic logic [15:0] sample_value(input int b, input int i);
    return 16'(((i % 1500) + 1) * 16 + b);
  endfunction

  // Sample phase and sample count, which a reference loss moves on by whole samples
  int cycle;
  int sample_count;

  always @(posedge core_clk) cycle <= cycle + 1;

  assign sample_phase = 2'(cycle % 3);
  assign sample_count = cycle / 3;

  // Beam FIFOs, emptied by a bad block as the shell does
  logic [35:0] fifo_memory [0:6*FIFO_DEPTH-1];
  int          fifo_write [0:5];
  int          fifo_read  [0:5];

  // The core keeps the head itself and loads it from the word behind it, as from the shell.
  // fifo_read counts the words popped, and head_held mirrors the core's copy of the head.
  logic [5:0] head_held = '0;

  assign link_in_reset = 1'b0;

  for (genvar b = 0; b < 6; b++) begin : g_fifo
    int next_index;
    assign next_index         = fifo_read[b] + int'(head_held[b]);
    assign fifo_next_valid[b] = next_index != fifo_write[b];
    assign fifo_next_data[b]  = fifo_memory[b * FIFO_DEPTH + next_index % FIFO_DEPTH];
  end

  // A bad block empties every FIFO, as the shell does. A core reset clears only the copy
  always @(posedge core_clk) begin
    for (int b = 0; b < 6; b++)
      if (link_bad) begin
        fifo_read[b] <= fifo_write[b];
        head_held[b] <= 1'b0;
      end else if (core_rst) begin
        head_held[b] <= 1'b0;
      end else begin
        if (fifo_pop[b] && head_held[b]) fifo_read[b] <= fifo_read[b] + 1;
        if (fifo_next_valid[b] && (!head_held[b] || fifo_pop[b])) head_held[b] <= 1'b1;
        else if (fifo_pop[b])                                     head_held[b] <= 1'b0;
      end
  end

  task automatic write_block(input int frame_number, input int block);
    int     n;
    longint first, last;
    n = (frame_number - START_FRAME) * 8 + block;
    if (n < 0) return;
    for (int b = 0; b < BEAMS; b++) begin
      first = ceil_div(longint'(10 * n) * ratio_l[b], ratio_m[b]);
      last  = ceil_div(longint'(10 * (n + 1)) * ratio_l[b], ratio_m[b]);
      for (longint i = first; i < last; i++) begin
        fifo_memory[b * FIFO_DEPTH + fifo_write[b] % FIFO_DEPTH] = {i == first, 3'(block), sample_value(b, 32'(i)), 16'd0};
        fifo_write[b]++;
      end
    end
  endtask

  function automatic logic [41:0] frame_phases(input int frame_number);
    logic [41:0] phases;
    longint      first;
    phases = '0;
    if (frame_number >= START_FRAME)
      for (int b = 0; b < BEAMS; b++) begin
        first = ceil_div(longint'(frame_number - START_FRAME) * 80 * ratio_l[b], ratio_m[b]);
        phases[7*b +: 7] = 7'(first * ratio_m[b] - longint'(frame_number - START_FRAME) * 80 * ratio_l[b]);
      end
    return phases;
  endfunction

  task automatic send_message(input logic [63:0] data, input int frame_number, input int block);
    @(negedge core_clk);
    msg_valid     = 1'b1;
    msg_data      = data;
    msg_block     = 3'(block);
    msg_frame_lsb = 5'(frame_number);
    @(negedge core_clk);
    msg_valid = 1'b0;
  endtask

  // Register access, at the falling edge
  task automatic reg_access(input logic write, input int address, input int data,
                            output logic [31:0] result, output logic [1:0] status);
    int cycles;
    @(negedge core_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = 20'(address);
    reg_wdata = data;
    @(negedge core_clk);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= 200) fail($sformatf("no acknowledge for %h", address));
    result = reg_rdata;
    status = reg_status;
  endtask

  task automatic reg_expect(input logic write, input int address, input int data, input logic [1:0] want_status,
                            input logic [31:0] want = '0, input logic [31:0] mask = '0);
    logic [31:0] result;
    logic [1:0]  status;
    reg_access(write, address, data, result, status);
    checks++;
    if (status !== want_status)
      fail($sformatf("%s %h: status %0d, expected %0d", write ? "write" : "read", address, status, want_status));
    else if (((result ^ want) & mask) != 0)
      fail($sformatf("read %h: %h, expected %h under %h", address, result, want, mask));
  endtask

  // Link process: one block every ten samples, from the loading of the banks on
  int   link_frame, link_block;
  logic banks_loaded = 1'b0;

  initial begin
    blk_mark      = 1'b0;
    blk_index     = '0;
    blk_frame_lsb = '0;
    link_bad      = 1'b0;
    link_locked   = 1'b0;
    link_frame    = 0;
    link_block    = 0;
    msg_valid     = 1'b0;
    msg_data      = '0;
    msg_block     = '0;
    msg_frame_lsb = '0;
    for (int b = 0; b < 6; b++) begin
      fifo_write[b] = 0;
      fifo_read[b]  = 0;
    end
    wait (banks_loaded);
    forever begin
      while (!(sample_count % 10 == 0 && sample_phase == 2'd1)) @(negedge core_clk);
      blk_mark      = 1'b1;
      blk_index     = 3'(link_block);
      blk_frame_lsb = 5'(link_frame);
      if (link_frame == 0 && link_block == 0) link_locked = 1'b1;
      @(negedge core_clk);
      blk_mark = 1'b0;
      repeat (5) @(negedge core_clk);
      if (link_block == 0) write_block(link_frame - 1, 7);
      else                 write_block(link_frame, link_block - 1);
      if (link_block == 1)
        send_message({4'd1, 16'(link_frame), 2'b00, frame_phases(link_frame)}, link_frame, 0);
      if (link_block == 7) begin
        link_block = 0;
        link_frame++;
      end else begin
        link_block++;
      end
      @(negedge core_clk);
    end
  end

  // Expected sample of antenna a at signal time s after the start of the stream
  function automatic logic [31:0] expected_sample(input int a, input int s);
    int b, half, index, m, n;
    b     = a % BEAMS;
    m     = ratio_m[b];
    n     = (TAPS * m) % 2 == 1 ? TAPS * m : TAPS * m - 1;
    half  = (n - 1) / 2;
    index = (s * ratio_l[b] + half) / m;
    return {sample_value(b, index), 16'd0};
  endfunction

  // Verdicts of the model: S sent, B blanked, s sent or still zero after a disturbance
  byte verdict [0:MAX_SAMPLES-1];
  int  verdict_count;

  initial begin
    int  file, code;
    byte mark;
    verdict_count = 0;
    file = $fopen({VECTORS, "/verdicts.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no verdicts in %s", VECTORS);
      $finish;
    end
    while (!$feof(file) && verdict_count < MAX_SAMPLES) begin
      code = $fscanf(file, " %c", mark);
      if (code == 1) begin
        verdict[verdict_count] = mark;
        verdict_count++;
      end
    end
    $fclose(file);
  end

  // Every sample of all eight antennas against its verdict
  int   frame_seen = -1;
  int   position = 0;
  int   blanked = 0, sent = 0, relaxed = 0;
  int   current_time = -1;

  // Once the beams have restarted after a core reset, a sent sample is only checked to be nonzero
  // on some antenna, because beams come back one by one
  logic restarted = 1'b0;
  int   restart_differences = 0;

  // After a realignment the upper frame number bits follow from the next frame message, so the
  // first two frame starts are not trusted.
  int    aligned_starts = 0;
  string pattern = "";

  always @(negedge core_clk) begin
    if (out_aligned !== 1'b1 || core_rst) begin
      aligned_starts = 0;
      frame_seen = -1;
      pattern = "";
    end
    if (out_valid === 1'b1) begin
      if (out_frame_start === 1'b1) begin
        if (aligned_starts < 2) aligned_starts++;
        frame_seen = aligned_starts == 2 && banks_loaded ? int'(out_frame_num) : -1;
        position   = 0;
      end
      current_time = frame_seen >= 0 ? frame_seen * FRAME + position : -1;
      if (current_time >= 0 && current_time < verdict_count) begin
        case (verdict[current_time])
          "B": begin
            blanked++;
            for (int a = 0; a < 8; a++)
              if (out_data[a] !== 32'd0)
                fail($sformatf("signal time %0d (frame %0d sample %0d) antenna %0d not blanked: %h", current_time,
                               frame_seen, position, a, out_data[a]));
          end
          "S", "s": begin
            if (restarted && verdict[current_time] == "S" && out_data === '0)
              fail($sformatf("signal time %0d (frame %0d sample %0d) blanked on every antenna", current_time,
                             frame_seen, position));
            if (restarted && verdict[current_time] == "S")
              for (int a = 0; a < 8; a++)
                if (out_data[a] !== expected_sample(a, current_time - START_FRAME * FRAME)) begin
                  if (restart_differences == 0 && $test$plusargs("pattern"))
                    $display("first value after a restart that differs from the stream: signal time %0d antenna %0d %h, stream %h",
                             current_time, a, out_data[a], expected_sample(a, current_time - START_FRAME * FRAME));
                  restart_differences++;
                end
            for (int a = 0; a < 8; a++)
              if (!restarted && out_data[a] !== expected_sample(a, current_time - START_FRAME * FRAME)
                  && !(verdict[current_time] == "s" && out_data[a] === 32'd0))
                fail($sformatf("signal time %0d (frame %0d sample %0d) antenna %0d: %h, expected %h",
                               current_time, frame_seen, position, a, out_data[a],
                               expected_sample(a, current_time - START_FRAME * FRAME)));
            if (verdict[current_time] == "S") sent++;
            else relaxed++;
          end
          default: ;
        endcase
      end
      if ($test$plusargs("pattern") && current_time >= 0) begin
        pattern = {pattern, out_data === '0 ? "." : "1"};
        if (position == FRAME - 1) begin
          $display("frame %0d: %s", frame_seen, pattern);
          pattern = "";
        end
      end
      position++;
    end
  end

  // No unknown output once out of reset
  always @(negedge core_clk)
    if (!core_rst && !cfg_rst && cycle > 60
        && (^{out_valid, out_frame_start, out_aligned, out_gate_open, reg_ack} === 1'bx
            || (out_valid === 1'b1 && ^out_data === 1'bx)))
      fail("unknown core output");

  // Host actions
  task automatic write_schedule(input int period, input int on, input int off, input int enable);
    reg_expect(1'b1, TDD_PERIOD, period, OK);
    reg_expect(1'b1, TDD_ON, on, OK);
    reg_expect(1'b1, TDD_OFF, off, OK);
    reg_expect(1'b1, TDD_ENABLE, enable, OK);
  endtask

  task automatic read_frame(output int frame_number, output int slot);
    logic [31:0] result;
    logic [1:0]  status;
    reg_access(1'b0, TDD_FRAME, 0, result, status);
    frame_number = int'(result[15:0]);
    slot = int'(result[22:16]);
    checks++;
    if (status !== OK) fail($sformatf("TDD_FRAME read: status %0d", status));
  endtask

  task automatic wait_not_pending();
    logic [31:0] result;
    logic [1:0]  status;
    int          tries;
    tries = 0;
    do begin
      reg_access(1'b0, TDD_STATE, 0, result, status);
      tries++;
    end while (result[1] === 1'b1 && tries < 2000);
    if (result[1] === 1'b1) fail("commit still pending");
  endtask

  task automatic commit(input int frame_number, input int period, input int on, input int off, input int enable,
                        input logic settle);
    write_schedule(period, on, off, enable);
    reg_expect(1'b1, TDD_COMMIT, frame_number, OK);
    reg_expect(1'b0, TDD_STATE, 0, OK, 32'h2, 32'h2);
    reg_expect(1'b0, TDD_COMMIT, 0, OK, 32'(frame_number), 32'hFFFF);

    // Shadow writes and a second commit wait for the anchor
    reg_expect(1'b1, TDD_ON, 1, BUSY);
    reg_expect(1'b1, TDD_COMMIT, (frame_number + 1) % 65536, REFUSED);
    reg_expect(1'b0, TDD_ON, 0, OK, 32'(on), 32'hFFFFF);
    if (!settle) return;
    wait_not_pending();
    reg_expect(1'b0, TDD_ACTIVE_PERIOD, 0, OK, 32'(period), 32'hFFFFF);
    reg_expect(1'b0, TDD_ACTIVE_ON, 0, OK, 32'(on), 32'hFFFFF);
    reg_expect(1'b0, TDD_ACTIVE_OFF, 0, OK, 32'(off), 32'hFFFFF);
    reg_expect(1'b0, TDD_STATE, 0, OK, 32'(enable) | 32'h28, enable ? 32'h3F : 32'h37);
  endtask

  // TDD_FRAME early in a frame, so that E cannot move on before a commit that follows
  task automatic read_frame_early(output int frame_number, output int slot);
    do read_frame(frame_number, slot);
    while (slot > 60);
  endtask

  // Refused commits change nothing, and the last sample period of a frame is too late for the next
  int sweep_ok = 0, sweep_refused = 0;

  task automatic refusals();
    logic [31:0] result, state_before;
    logic [1:0]  status;
    int          now, slot, lead, mark;
    write_schedule(40, 5, 25, 0);
    reg_access(1'b0, TDD_STATE, 0, state_before, status);
    read_frame_early(now, slot);
    reg_expect(1'b1, TDD_COMMIT, now, REFUSED);
    reg_expect(1'b1, TDD_COMMIT, (now + 65535) % 65536, REFUSED);
    reg_expect(1'b1, TDD_COMMIT, (now + 32768) % 65536, REFUSED);
    write_schedule(0, 0, 0, 1);
    reg_expect(1'b1, TDD_COMMIT, (now + 3) % 65536, REFUSED);
    write_schedule(40, 40, 5, 1);
    reg_expect(1'b1, TDD_COMMIT, (now + 3) % 65536, REFUSED);
    write_schedule(40, 5, 40, 1);
    reg_expect(1'b1, TDD_COMMIT, (now + 3) % 65536, REFUSED);
    reg_expect(1'b0, TDD_STATE, 0, OK, state_before, 32'h3F);
    reg_expect(1'b0, TDD_ACTIVE_PERIOD, 0, OK, 32'd40, 32'hFFFFF);
    reg_expect(1'b0, TDD_ACTIVE_ON, 0, OK, 32'd5, 32'hFFFFF);
    for (int address = 'h0102B; address <= 'h0102F; address++) reg_expect(1'b0, address, 0, BAD_ADDRESS);

    // With the enable clear the values are not checked
    write_schedule(0, 50, 60, 0);
    read_frame_early(now, slot);
    reg_expect(1'b1, TDD_COMMIT, (now + 2) % 65536, OK);
    wait_not_pending();
    write_schedule(40, 5, 25, 0);

    // A commit for the next frame, taken in each of six core cycles around the last sample period of
    // a frame. TDD_FRAME read at the same offset a frame earlier gives the
    // E and t that the commit meets.
    while (!(out_valid === 1'b1 && out_frame_start === 1'b1)) @(negedge core_clk);
    repeat (3 * FRAME - 9) @(negedge core_clk);
    mark = cycle;
    for (lead = 5; lead >= 0; lead--) begin
      int frame_read, slot_read;
      while (mark + 6 - lead <= cycle) mark = mark + 2 * 3 * FRAME;
      while (cycle != mark + 6 - lead) @(negedge core_clk);
      read_frame(frame_read, slot_read);
      while (cycle != mark + 6 - lead + 3 * FRAME) @(negedge core_clk);
      reg_access(1'b1, TDD_COMMIT, (frame_read + 2) % 65536, result, status);
      checks++;
      if (status !== (slot_read == 79 ? REFUSED : OK))
        fail($sformatf("commit for the next frame with TDD_FRAME at slot %0d a frame before: status %0d",
                       slot_read, status));
      if (status === OK) sweep_ok++;
      else sweep_refused++;
      $display("%0.1f us: commit after TDD_FRAME slot %0d, status %0d", $realtime / 1000.0, slot_read, status);
      wait_not_pending();
      mark = mark + 2 * 3 * FRAME;
    end
    if (sweep_refused == 0 || sweep_ok == 0)
      fail($sformatf("the slot 79 sweep saw %0d accepted and %0d refused", sweep_ok, sweep_refused));
  endtask

  // Core reset with the clock running, or a reference loss that stops it and moves the link on
  task automatic core_reset(input int samples);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (3 * samples) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic reference_loss(input int stop_ns, input int jump);
    logic [31:0] result;
    logic [1:0]  status;
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (30) @(negedge core_clk);
    clock_running = 1'b0;
    #(stop_ns);
    cycle = cycle + 3 * jump;
    clock_running = 1'b1;
    repeat (300) @(negedge core_clk);
    core_rst = 1'b0;

    // The first access after the reset is served
    reg_access(1'b0, TDD_STATE, 0, result, status);
    checks++;
    if (status !== OK) fail($sformatf("first TDD_STATE read after the reset: status %0d", status));
  endtask

  // Plan
  int plan_frame [0:32], plan_block [0:31], plan_action [0:31], plan_argument [0:31][0:4];
  int plan_count;

  initial begin
    int file, code;
    plan_count = 0;
    file = $fopen({VECTORS, "/plan.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no plan in %s", VECTORS);
      $finish;
    end
    while (!$feof(file) && plan_count < 32) begin
      int frame_number, block, action, first, second, third, fourth, fifth;
      code = $fscanf(file, "%d %d %d %d %d %d %d %d\n", frame_number, block, action, first, second, third, fourth,
                     fifth);
      if (code == 8) begin
        plan_frame[plan_count] = frame_number;
        plan_block[plan_count] = block;
        plan_action[plan_count] = action;
        plan_argument[plan_count][0] = first;
        plan_argument[plan_count][1] = second;
        plan_argument[plan_count][2] = third;
        plan_argument[plan_count][3] = fourth;
        plan_argument[plan_count][4] = fifth;
        plan_count++;
      end
    end
    $fclose(file);
  end

  initial begin
    int address, now, slot, steps;
    cycle     = 0;
    cfg_rst   = 1'b1;
    core_rst  = 1'b1;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    repeat (5) @(negedge core_clk);
    cfg_rst  = 1'b0;
    core_rst = 1'b0;

    // Reset values, and no commit before the frame timing is known
    reg_expect(1'b0, TDD_PERIOD, 0, OK, 32'd1, 32'hFFFF_FFFF);
    reg_expect(1'b0, TDD_ON, 0, OK, 32'd0, 32'hFFFF_FFFF);
    reg_expect(1'b0, TDD_OFF, 0, OK, 32'd0, 32'hFFFF_FFFF);
    reg_expect(1'b0, TDD_ENABLE, 0, OK, 32'd0, 32'hFFFF_FFFF);
    reg_expect(1'b0, TDD_COMMIT, 0, OK, 32'd0, 32'hFFFF_FFFF);
    reg_expect(1'b0, TDD_STATE, 0, OK, 32'h40, 32'hFFFF_FFFF);
    reg_expect(1'b0, TDD_ACTIVE_PERIOD, 0, OK, 32'd1, 32'hFFFF_FFFF);
    reg_expect(1'b1, TDD_STATE, 0, REFUSED);
    reg_expect(1'b1, TDD_COMMIT, 3, REFUSED);

    // Zero-order-hold banks and the stream of the core smoke test
    for (int b = 0; b < BEAMS; b++) begin
      for (int n = 0; n < TAPS * ratio_m[b]; n++) begin
        address = 32'h10000 + 32'h2000 * b + n;
        reg_expect(1'b1, address, (n % TAPS == 0) ? 32'h10000 : 0, OK);
      end
      reg_expect(1'b1, 32'h01080 + b, 1, OK);
    end
    banks_loaded = 1'b1;

    wait (link_frame == START_FRAME - 2 && link_block == 3);
    for (int b = 0; b < BEAMS; b++)
      send_message({4'd3, 1'b0, 3'(b), 1'b1, 7'(ratio_l[b]), 8'(ratio_m[b]), 7'd0, 1'b0, 32'd0},
                   link_frame, 3);
    for (int a = 0; a < 8; a++)
      send_message({4'd2, 1'b0, 3'(a % BEAMS), 1'b0, 3'(a), 18'd0, 17'd65535, 17'd0}, link_frame, 3);
    send_message({4'd4, 12'd0, 16'(START_FRAME), 32'd0}, link_frame, 3);

    // TDD_FRAME follows the samples handed over
    wait (link_frame == START_FRAME + 2);
    read_frame(now, slot);
    checks++;
    if (now * FRAME + slot < current_time - 1 || now * FRAME + slot > current_time + 2)
      fail($sformatf("TDD_FRAME %0d/%0d, while signal time %0d is handed over", now, slot, current_time));

    // Icarus runs the first steps only
    if (!$value$plusargs("steps=%d", steps)) steps = plan_count;
    for (int step = 0; step < plan_count && step < steps; step++) begin
      if (link_frame > plan_frame[step] || (link_frame == plan_frame[step] && link_block > plan_block[step]))
        fail($sformatf("plan step %0d at frame %0d came late, at frame %0d", step, plan_frame[step], link_frame));
      wait (link_frame > plan_frame[step] || (link_frame == plan_frame[step] && link_block >= plan_block[step]));
      if (link_frame == plan_frame[step] && link_block == plan_block[step]) @(posedge blk_mark);
      $display("%0.1f us: frame %0d block %0d, action %0d", $realtime / 1000.0, link_frame, link_block,
               plan_action[step]);
      case (plan_action[step])
        COMMIT: commit(plan_argument[step][0], plan_argument[step][1], plan_argument[step][2],
                       plan_argument[step][3], plan_argument[step][4],
                       step + 1 == plan_count || plan_frame[step + 1] > plan_argument[step][0] + 1);
        MUTE: begin
          @(negedge core_clk);
          link_bad = 1'b1;
          @(negedge core_clk);
          link_bad = 1'b0;
        end
        CORE_RESET: begin
          core_reset(plan_argument[step][0]);
          restarted = 1'b1;
          if (step + 1 == plan_count || plan_frame[step + 1] > link_frame + 4) begin
            repeat (3 * 4 * FRAME) @(negedge core_clk);
            reg_expect(1'b0, TDD_STATE, 0, OK, 32'h29, 32'h2D);
          end
        end
        REFERENCE_LOSS: begin
          reference_loss(plan_argument[step][0], plan_argument[step][1]);
          repeat (3 * 4 * FRAME) @(negedge core_clk);
          reg_expect(1'b0, TDD_STATE, 0, OK, 32'h25, 32'h3D);
        end
        REFUSALS: refusals();
        MANAGEMENT_RESET: begin
          reg_expect(1'b1, TDD_ENABLE, 1, OK);
          read_frame(now, slot);
          reg_expect(1'b1, TDD_COMMIT, (now + 32767) % 65536, OK);
          @(negedge core_clk);
          cfg_rst = 1'b1;
          core_rst = 1'b1;
          repeat (30) @(negedge core_clk);
          cfg_rst = 1'b0;
          core_rst = 1'b0;
          reg_expect(1'b0, TDD_STATE, 0, OK, 32'h40, 32'h5F);
          reg_expect(1'b0, TDD_ENABLE, 0, OK, 32'd0, 32'hFFFF_FFFF);
          reg_expect(1'b0, TDD_COMMIT, 0, OK, 32'd0, 32'hFFFF_FFFF);
          reg_expect(1'b0, TDD_ACTIVE_OFF, 0, OK, 32'd0, 32'hFFFF_FFFF);
        end
        default: fail($sformatf("unknown plan action %0d", plan_action[step]));
      endcase
    end

    repeat (3 * 2 * FRAME) @(negedge core_clk);
    if (sent < 5 * FRAME || blanked < 2 * FRAME)
      fail($sformatf("only %0d sent and %0d blanked samples checked", sent, blanked));
    $display("tb_tdd VARIANT=%0d: %0d checks, %0d sent, %0d blanked and %0d settling samples on 8 antennas, slot 79 sweep %0d accepted and %0d refused, %0d errors",
             VARIANT, checks, sent, blanked, relaxed, sweep_ok, sweep_refused, errors);
    $display("antenna samples after the first core reset that differ from the stream formula: %0d", restart_differences);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #3_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
