`timescale 1ns / 1ps
// Link FIFO under block commits, restarts and flushes, with synchronizers that resolve at random
module tb_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9,
  parameter int MIN_WORDS = 3,
  parameter int MAX_WORDS = 8
);

  localparam int  DEPTH = 1 << ADDR_BITS;
  localparam int  TAG_BITS = WIDTH / 2;
  localparam int  MAX_TAGS = 1 << 17;
  localparam int  BLOCK_SLOTS = 40;
  localparam int  PAYLOAD_FIRST = 7;
  localparam int  PAYLOAD_SLOTS = 32;
  localparam real CORE_NS = 1000.0 / 90.0;
  localparam real HOLD_NS = 0.269;
  localparam real LINK_NS = 1000.0 / 120.0;

  // Bounds checked on the read side. A word that finds the staged register empty enters it
  // on the fourth core edge after its commit has reached the synchronizer (the route skew and
  // the hold time after the commit), and no later than RESTART_CYCLES edges after the last
  // cycle of a restart, its hold included. A word that is not staged at all is reported after
  // IDLE_NS.
  // A restart drops every word committed DROP_NS or more before its last request cycle and
  // keeps every word committed KEEP_NS or more after it. The FIFO may hold a restart
  // EXTRA_CYCLES past the request.
  localparam int  COMMIT_CYCLES = 4;
  localparam int  RESTART_CYCLES = 2;
  localparam real IDLE_NS = 6.0 * CORE_NS;
  localparam real DROP_NS = 4.0 * CORE_NS;
  localparam real KEEP_NS = CORE_NS;
  localparam int  EXTRA_CYCLES = 2;

  // The full flag may lag the read pointer by this many link_clk cycles
  localparam int  FULL_LAG = 12;

  // Run settings
  int  seed = 1;
  int  blocks = 3000;
  real link_ppm;
  real link_phase;

  function automatic int unsigned hash(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    // A slow drift sweeps the link phase over many core periods in one run
    link_ppm = real'(60 + hash(seed * 3 + 1) % 200);
    if (hash(seed * 5 + 2) % 2 == 1) link_ppm = -link_ppm;
    link_phase = CORE_NS * real'(hash(seed * 7 + 3) % 1000) / 1000.0;
    void'($value$plusargs("link_ppm=%f", link_ppm));
    void'($value$plusargs("link_phase_ns=%f", link_phase));
  end

  // Random streams, one per clock so that both simulators draw the same sequence
  int unsigned link_state;
  int unsigned core_state;

  initial begin
    link_state = hash(seed ^ 32'h1234567) | 1;
    core_state = hash(seed ^ 32'h7654321) | 1;
  end

  function automatic int unsigned link_random();
    link_state = link_state ^ (link_state << 13);
    link_state = link_state ^ (link_state >> 17);
    link_state = link_state ^ (link_state << 5);
    return link_state;
  endfunction

  function automatic int unsigned core_random();
    core_state = core_state ^ (core_state << 13);
    core_state = core_state ^ (core_state >> 17);
    core_state = core_state ^ (core_state << 5);
    return core_state;
  endfunction

  // Clocks, each edge placed from time zero so that rounding does not accumulate
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin : core_clock
    longint half;
    half = 0;
    forever begin
      half++;
      #(real'(half) * CORE_NS / 2.0 - $realtime);
      core_clk = !core_clk;
    end
  end

  initial begin : link_clock
    longint half;
    real    period;
    #0.001;
    period = LINK_NS / (1.0 + link_ppm * 1.0e-6);
    half = 0;
    forever begin
      half++;
      #(link_phase + real'(half) * period / 2.0 - $realtime);
      link_clk = !link_clk;
    end
  end

  // Device
  logic             write_rst = 1'b1;
  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_commit = 1'b0;
  logic             write_discard = 1'b0;
  logic             write_full;
  logic             read_rst = 1'b1;
  logic             read_flush;
  logic             read_pop;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_next_valid;
  logic [WIDTH-1:0] read_next_data;

  dbf_async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (
    .write_clk(link_clk),
    .write_rst(write_rst),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_commit(write_commit),
    .write_discard(write_discard),
    .write_full(write_full),
    .read_clk(core_clk),
    .read_rst(read_rst),
    .read_flush(read_flush),
    .read_pop(read_pop),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_next_valid(read_next_valid),
    .read_next_data(read_next_data)
  );

  // Results
  int failures = 0;
  int failure_lines = 0;

  task automatic fail(input string what);
    failures++;
    if (failure_lines < 20) $display("FAIL  %0.3f ns: %s", $realtime, what);
    failure_lines++;
  endtask

  // Scoreboard, indexed by tag. Tags are given out in write order and never reused.
  localparam int UNWRITTEN = 0, PENDING = 1, COMMITTED = 2, DROPPED = 3;

  int  tag_state [MAX_TAGS];
  real tag_commit_time [MAX_TAGS];
  int  tag_position [MAX_TAGS];
  int  tag_epoch [MAX_TAGS];
  bit  tag_block_first [MAX_TAGS];
  int  tag_order [MAX_TAGS];
  int  committed_tags [MAX_TAGS];
  int  committed_count = 0;
  real last_commit_time = -1.0e9;

  function automatic logic [WIDTH-1:0] word_of(input int tag);
    logic [TAG_BITS-1:0] value;
    value = TAG_BITS'(tag);
    return {~value, value};
  endfunction

  function automatic bit word_ok(input logic [WIDTH-1:0] word);
    return ^word !== 1'bx && word[WIDTH-1:TAG_BITS] === ~word[TAG_BITS-1:0]
           && word[TAG_BITS-1:0] < TAG_BITS'(MAX_TAGS);
  endfunction

  function automatic int tag_of(input logic [WIDTH-1:0] word);
    return int'(word[TAG_BITS-1:0]);
  endfunction

  // Link side: one block of MIN_WORDS to MAX_WORDS words per 40 slots, written in its payload
  // slots and committed or discarded in slot 1 of the next block, as the deframer does
  localparam logic [ADDR_BITS:0] POINTER_ONE = 1;

  int               next_tag = 0;
  int               epoch = 0;
  int               slot = 0;
  int               block_count = 0;
  int               block_words = 0;
  int               block_start = 0;
  bit               block_bad = 1'b0;
  bit               block_overflowed = 1'b0;
  bit               verdict_due = 1'b0;
  bit               verdict_good = 1'b0;
  int               pending_tags [$];
  logic [ADDR_BITS:0] write_position = '0;
  logic [ADDR_BITS:0] commit_position = '0;
  int               quiet = 0;
  int               link_reset_left = 0;
  bit               writing = 1'b0;
  bit               finished = 1'b0;
  int               link_resets = 0;
  int               blocks_discarded_full = 0;
  int               bad_blocks = 0;

  // Read pointer as far as the read side has certainly moved it, for the full check
  logic [ADDR_BITS:0] read_position_low = '0;
  logic [ADDR_BITS:0] read_position_history [FULL_LAG];
  int               false_full = 0;
  int               true_full = 0;

  initial for (int i = 0; i < FULL_LAG; i++) read_position_history[i] = '0;

  bit     stalling = 1'b0;
  longint link_cycle = 0;

  always @(posedge link_clk) begin : link_side
    logic [ADDR_BITS:0] level_bound;
    int                 tag;
    link_cycle++;

    // Full flag against the read pointer of FULL_LAG cycles ago, which the flag has seen,
    // and the write pointer before this edge
    level_bound = write_position - read_position_history[FULL_LAG-1];
    for (int i = FULL_LAG - 1; i > 0; i--) read_position_history[i] = read_position_history[i-1];
    read_position_history[0] = read_position_low;
    if (writing && !write_rst) begin
      if (write_full !== 1'b0 && write_full !== 1'b1) fail("write_full unknown");
      else if (write_full && level_bound < (ADDR_BITS + 1)'(DEPTH)) begin
        false_full++;
        fail($sformatf("false full: at most %0d words in the FIFO", level_bound));
      end else if (write_full) true_full++;
    end

    // What the FIFO took at this edge
    if (write_commit) begin
      while (pending_tags.size() > 0) begin
        tag = pending_tags.pop_front();
        tag_state[tag] = COMMITTED;
        tag_commit_time[tag] = $realtime;
        tag_order[tag] = committed_count;
        committed_tags[committed_count] = tag;
        committed_count++;
      end
      commit_position = write_position;
      last_commit_time = $realtime;
    end
    if (write_discard) begin
      while (pending_tags.size() > 0) tag_state[pending_tags.pop_front()] = DROPPED;
      write_position = commit_position;
    end
    if (write_enable && !write_rst) begin
      if (write_full === 1'b0) begin
        tag = tag_of(write_data);
        tag_state[tag] = PENDING;
        tag_position[tag] = int'(write_position);
        tag_epoch[tag] = epoch;
        tag_block_first[tag] = pending_tags.size() == 0;
        pending_tags.push_back(tag);
        write_position = write_position + POINTER_ONE;
      end else begin
        block_overflowed = 1'b1;
      end
    end

    // Link reset, with training behind it, at a random slot about every 150 blocks
    write_commit  <= 1'b0;
    write_discard <= 1'b0;
    write_enable  <= 1'b0;
    if (link_reset_left > 0) begin
      link_reset_left--;
      if (link_reset_left == 0) begin
        write_rst <= 1'b0;
        quiet = 120 + int'(link_random() % 80);
      end
    end else if (write_rst) begin
      if (link_cycle == 16) begin
        write_rst <= 1'b0;
        quiet = 60;
      end
    end else if (!finished && writing && !stalling && link_random() % 6000 == 0) begin
      write_rst <= 1'b1;
      link_reset_left = 8 + int'(link_random() % 32);
      link_resets++;
      writing = 1'b0;
      while (pending_tags.size() > 0) tag_state[pending_tags.pop_front()] = DROPPED;
      write_position = '0;
      commit_position = '0;
      verdict_due = 1'b0;
      block_overflowed = 1'b0;
      epoch++;
    end else if (!writing) begin
      if (quiet > 0) quiet--;
      else if (!finished) begin
        writing = 1'b1;
        slot = 0;
        read_position_low = '0;
        for (int i = 0; i < FULL_LAG; i++) read_position_history[i] = '0;
      end
    end

    // Blocks
    if (writing && !write_rst && link_reset_left == 0) begin
      if (slot == 0) begin
        block_words = MIN_WORDS + int'(link_random() % (MAX_WORDS - MIN_WORDS + 1));
        block_start = PAYLOAD_FIRST + int'(link_random() % (PAYLOAD_SLOTS - block_words + 1));
        block_bad = link_random() % 16 == 0;
      end
      if (slot == 1 && verdict_due) begin
        if (verdict_good) write_commit <= 1'b1;
        else write_discard <= 1'b1;
        verdict_due = 1'b0;
      end
      if (slot >= block_start && slot < block_start + block_words) begin
        write_enable <= 1'b1;
        write_data <= word_of(next_tag);
        next_tag++;
        if (next_tag >= MAX_TAGS) $fatal(1, "more than %0d words, shorten the run", MAX_TAGS);
      end
      if (slot == BLOCK_SLOTS - 1) begin
        verdict_due = 1'b1;
        verdict_good = !block_bad && !block_overflowed;
        if (block_bad) bad_blocks++;
        if (block_overflowed) blocks_discarded_full++;
        block_overflowed = 1'b0;
        block_count++;
        if (block_count >= blocks) finished = 1'b1;
      end
      slot = (slot == BLOCK_SLOTS - 1) ? 0 : slot + 1;
      if (finished && slot == 2) writing = 1'b0;
    end
  end

  // The link reset reaches the read side as a flush, through two flip-flops and a register
  logic [2:0] link_in_reset = '1;

  always @(posedge core_clk) link_in_reset <= {link_in_reset[1:0], write_rst};

  // Core side: restart requests, a reader with random stalls, and the checks
  logic flush_pulse = 1'b0;
  logic pop_wanted = 1'b0;

  assign read_flush = flush_pulse || link_in_reset[2];
  assign read_pop   = pop_wanted && read_valid;

  longint core_cycle = 0;
  longint restart_first = -1;
  longint restart_last = -1;
  bit     restart_is_reset = 1'b0;
  longint stall_until = -1;
  int     stalls = 0;
  bit     core_started = 1'b0;
  bit     draining = 1'b0;

  real    last_request_time = -1.0e9;
  real    last_restart_time = -1.0e9;
  bit     restart_since_take = 1'b1;
  bit     restart_since_fetch = 1'b1;
  int     last_taken_order = -1;
  int     last_fetched_order = -1;
  bit     previous_staged = 1'b0;
  bit     previous_advance = 1'b0;

  int     takes = 0;
  int     fetches = 0;
  int     restarts = 0;
  int     resets = 0;
  int     flushes = 0;
  int     restarts_mixed = 0;
  int     extra_run = 0;
  int     extra_most = 0;
  real    latency_most = 0.0;
  bit     request_run = 1'b0;
  bit     run_met_mixed = 1'b0;

  // Word at the head taken by the reader
  task automatic check_take(input logic [WIDTH-1:0] word);
    int tag, order;
    takes++;
    if (!word_ok(word)) begin
      fail($sformatf("word 0x%h is no word that was written", word));
      return;
    end
    tag = tag_of(word);
    if (tag_state[tag] != COMMITTED) begin
      fail($sformatf("word %0d handed out but not committed (%s)", tag,
                     tag_state[tag] == PENDING ? "written, commit pending" :
                     tag_state[tag] == DROPPED ? "discarded" : "never written"));
      return;
    end
    order = tag_order[tag];
    if (order <= last_taken_order) begin
      fail($sformatf("stale word %0d, committed at %0.3f ns, after word %0d", tag,
                     tag_commit_time[tag], committed_tags[last_taken_order]));
      return;
    end
    if (!restart_since_take) begin
      if (order != last_taken_order + 1)
        fail($sformatf("word %0d follows word %0d, %0d committed words skipped without a restart", tag,
                       committed_tags[last_taken_order], order - last_taken_order - 1));
    end else begin
      if (!tag_block_first[tag])
        fail($sformatf("first word after a restart, %0d, is inside a block", tag));
      if (tag_commit_time[tag] < last_request_time - DROP_NS)
        fail($sformatf("word %0d committed at %0.3f ns survived the restart that ended at %0.3f ns",
                       tag, tag_commit_time[tag], last_request_time));
      if (order > last_taken_order + 1
          && tag_commit_time[committed_tags[order-1]] >= last_request_time + KEEP_NS)
        fail($sformatf("word %0d committed at %0.3f ns dropped by the restart that ended at %0.3f ns",
                       committed_tags[order-1], tag_commit_time[committed_tags[order-1]], last_request_time));
    end
    last_taken_order = order;
    restart_since_take = 1'b0;
  endtask

  // Word that entered the staged register at the last edge
  task automatic note_fetch(input logic [WIDTH-1:0] word);
    int  tag;
    real fetch_time, latency, due;
    fetches++;
    if (!word_ok(word)) return;
    tag = tag_of(word);
    if (tag_state[tag] != COMMITTED || tag_epoch[tag] != epoch) return;
    if (tag_order[tag] <= last_fetched_order) return;

    // Staged in time when the register was free
    fetch_time = $realtime - CORE_NS;
    latency = fetch_time - tag_commit_time[tag];
    due = tag_commit_time[tag] + dut.commit_pointer_sync.skew + HOLD_NS + real'(COMMIT_CYCLES) * CORE_NS;
    if (last_restart_time + real'(RESTART_CYCLES) * CORE_NS > due)
      due = last_restart_time + real'(RESTART_CYCLES) * CORE_NS;
    if (!previous_staged && fetch_time > due + 0.01)
      fail($sformatf("word %0d committed at %0.3f ns staged at %0.3f ns, %0.3f ns late", tag,
                     tag_commit_time[tag], fetch_time, fetch_time - due));
    if (!previous_staged && !restart_since_fetch && latency > latency_most) latency_most = latency;
    last_fetched_order = tag_order[tag];
    restart_since_fetch = 1'b0;
    read_position_low = (ADDR_BITS + 1)'(tag_position[tag]) + POINTER_ONE;
  endtask

  // Oldest committed word that the FIFO must stage next
  function automatic int waiting_order();
    int order;
    order = last_fetched_order + 1;
    if (restart_since_fetch)
      while (order < committed_count && tag_commit_time[committed_tags[order]] < last_request_time + KEEP_NS)
        order++;
    return order;
  endfunction

  bit     mixed_last = 1'b0;
  longint stall_at [2];

  initial begin
    stall_at[0] = longint'(blocks) * 10;
    stall_at[1] = longint'(blocks) * 20;
  end

  always @(posedge core_clk) begin : core_side
    bit     request, staged;
    int     order;
    longint next_commit_cycle, end_cycle, length;
    int     kind;
    core_cycle++;
    request = read_rst || read_flush;
    staged = read_next_valid === 1'b1;

    // Values before this edge, so the cycle that ends here
    if (core_started) begin
      if (read_valid && read_pop) check_take(read_data);
      if (staged && (!previous_staged || previous_advance)) note_fetch(read_next_data);

      // Staged within its bound
      order = waiting_order();
      if (!staged && !request && !draining && order < committed_count
          && tag_commit_time[committed_tags[order]] <= $realtime - CORE_NS - IDLE_NS
          && last_request_time <= $realtime - CORE_NS - IDLE_NS
          && tag_epoch[committed_tags[order]] == epoch)
        fail($sformatf("word %0d committed at %0.3f ns not staged", committed_tags[order],
                       tag_commit_time[committed_tags[order]]));

      // Restart held past its request
      if (dut.restart === 1'b1 && !request) begin
        extra_run++;
        if (extra_run > extra_most) extra_most = extra_run;
        if (extra_run == EXTRA_CYCLES + 1)
          fail($sformatf("restart held more than %0d cycles past its request", EXTRA_CYCLES));
      end else begin
        extra_run = 0;
      end

      // Restarts whose last cycle had a mixed commit sample in the synchronizer or behind it
      if (request || dut.restart === 1'b1) begin
        if (!request_run) restarts++;
        request_run = 1'b1;
        if (request) run_met_mixed = dut.commit_pointer_sync.out_mixed || mixed_last;
      end else begin
        if (request_run && run_met_mixed) restarts_mixed++;
        request_run = 1'b0;
      end
    end
    mixed_last = dut.commit_pointer_sync.out_mixed;

    if (dut.restart === 1'b1) last_restart_time = $realtime;
    if (request) begin
      last_request_time = $realtime;
      restart_since_take = 1'b1;
      restart_since_fetch = 1'b1;
    end
    previous_staged = staged;
    previous_advance = staged && (!read_valid || read_pop);

    // Reader
    if (core_cycle > stall_until) pop_wanted <= core_random() % 4 != 0;
    else pop_wanted <= 1'b0;

    // Power-up reset
    if (core_cycle == 40) begin
      read_rst <= 1'b0;
      core_started = 1'b1;
    end

    // Restarts, swept against the commits. The commit after the last one comes 30 core
    // cycles later, and half of the requests end in the cycles in which it reaches the read
    // side, one to five cycles after it.
    flush_pulse <= 1'b0;
    if (core_cycle >= restart_first && core_cycle <= restart_last) begin
      if (restart_is_reset) read_rst <= 1'b1;
      else flush_pulse <= 1'b1;
    end else if (core_cycle > 40) begin
      read_rst <= 1'b0;
    end
    if (core_started && !finished && core_cycle > restart_last + 2 && core_cycle > stall_until
        && last_commit_time > 0.0 && core_random() % 16 == 0) begin
      next_commit_cycle = core_cycle
                          + longint'((last_commit_time + 30.0 * CORE_NS - $realtime) / CORE_NS);
      if (core_random() % 2 == 0) end_cycle = next_commit_cycle + 1 + longint'(core_random() % 5);
      else end_cycle = next_commit_cycle + longint'(core_random() % 30) - 15;
      kind = int'(core_random() % 4);
      if (kind < 2) length = 1;
      else if (kind == 2) length = 2 + longint'(core_random() % 3);
      else length = 2 + longint'(core_random() % 40);
      while (end_cycle - length < core_cycle + 1) end_cycle += 30;
      restart_first = end_cycle - length + 1;
      restart_last = end_cycle;
      restart_is_reset = kind == 3;
      if (restart_is_reset) resets++;
      else flushes++;
    end

    // Two stalls long enough to fill the FIFO, with no restart or link reset while they last
    if (core_started && !finished && stalls < 2 && core_cycle >= stall_at[stalls]
        && core_cycle > restart_last + 2) begin
      stall_until = core_cycle + longint'((DEPTH / MIN_WORDS + 20) * 30);
      restart_last = stall_until;
      restart_first = stall_until + 1;
      stalls++;
    end
    stalling = core_cycle <= stall_until;
  end

  // End of the run
  initial begin
    wait (finished);
    repeat (400) @(posedge core_clk);
    draining = 1'b1;
    repeat (10) @(posedge core_clk);

    if (last_taken_order != committed_count - 1
        && tag_commit_time[committed_tags[committed_count-1]] >= last_request_time + KEEP_NS)
      fail($sformatf("%0d committed words never handed out at the end", committed_count - 1 - last_taken_order));

    // Checks that must have had something to check
    if (takes < 1000) fail($sformatf("only %0d words taken", takes));
    if (restarts < 50) fail($sformatf("only %0d restarts", restarts));
    if (restarts_mixed == 0) fail("no restart loaded its pointer near a mixed commit sample");
    if (dut.read_pointer_sync.mixed == 0) fail("no mixed read pointer sample on the write side");
    if (true_full == 0) fail("the FIFO never filled");

    $display("info seed %0d, link %0.1f ppm from %0.3f ns, skew %0.2f ns", seed, link_ppm, link_phase,
             dut.commit_pointer_sync.skew);
    $display("info %0d blocks (%0d bad, %0d discarded on full), %0d link resets, %0d words committed, %0d taken",
             block_count, bad_blocks, blocks_discarded_full, link_resets, committed_count, takes);
    $display("info %0d restarts (%0d core resets, %0d flushes, and the link resets), %0d near a mixed commit sample",
             restarts, resets, flushes, restarts_mixed);
    $display("info mixed samples: commit pointer %0d, read pointer %0d",
             dut.commit_pointer_sync.mixed, dut.read_pointer_sync.mixed);
    $display("info longest commit to staged %0.1f ns, restart held at most %0d cycles past its request",
             latency_most, extra_most);
    $display("info full flag %0d cycles with the FIFO full, %0d false", true_full, false_full);
    if (failures == 0) $display("PASS tb_fifo %0d-word FIFO, seed %0d", DEPTH, seed);
    else $display("FAIL tb_fifo %0d-word FIFO, seed %0d: %0d failures", DEPTH, seed, failures);
    $finish;
  end

endmodule
