// Register bridge testbench: answers with core_clk running, stopped and restarted
`timescale 1ps / 1ps

module tb_bridge;

  import dbf_pkg::REG_OK, dbf_pkg::REG_BUSY;

  localparam int MGMT_HALF = 4000;
  localparam int CORE_HALF = 5556;
  localparam int ANSWER_LIMIT = 4000;

  // The mgmt side gives up 32 cycles after the start once it sees the core reset, two
  // synchronizer cycles after the reset rises, and the answer register adds one
  localparam int BUSY_CYCLES = 36;
  localparam int AT_ONCE_CYCLES = 2;

  localparam int EXPECT_OK = 0, EXPECT_BUSY = 1;

  // Clocks. core_clk stops low and starts again at any phase against mgmt_clk.
  logic mgmt_clk = 1'b0;
  logic core_clk = 1'b0;
  bit   core_running = 1'b1;

  always #(MGMT_HALF) mgmt_clk = !mgmt_clk;

  always begin
    #(CORE_HALF);
    if (core_running || core_clk) core_clk = !core_clk;
  end

  int mgmt_cycle = 0;
  always @(posedge mgmt_clk) mgmt_cycle++;

  // Unit under test
  logic        mgmt_rst = 1'b1;
  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [19:0] address = '0;
  logic [31:0] wdata = '0;
  logic        done;
  logic [31:0] rdata;
  logic [1:0]  status;
  logic        core_busy = 1'b1;
  logic        core_reg_req, core_reg_we;
  logic [19:0] core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_ack = 1'b0;
  logic [31:0] core_reg_rdata = '0;
  logic [1:0]  core_reg_status = '0;

  dbf_mgmt_bridge dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, text);
  endtask

  // Core register slave. It takes a request only outside its reset, answers after
  // ack_delay cycles, and drops an access that a reset cuts off.
  typedef struct packed {
    logic        we;
    logic [19:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        cut;
  } access_t;

  // Icarus keeps no queue of structures, so the queue holds their bits
  logic [$bits(access_t)-1:0] taken[$];
  logic [31:0] memory [1024];
  bit          core_pending = 1'b0;
  logic [31:0] pending_rdata = '0;
  int          ack_delay = 0;
  int          ack_count = 0;
  int          core_requests = 0;

  initial for (int i = 0; i < 1024; i++) memory[i] = 32'h5A000000 | 32'(i * 7919);

  always @(posedge core_clk) begin
    access_t entry;
    core_reg_ack <= 1'b0;
    if (core_reg_req) begin
      if (core_busy) fail("request presented to the core in reset");
      if (core_pending) fail("request presented while the previous one is unanswered");
      entry.we      = core_reg_we;
      entry.address = core_reg_addr;
      entry.wdata   = core_reg_wdata;
      entry.rdata   = core_reg_we ? 32'h0 : memory[core_reg_addr[9:0]];
      entry.cut     = 1'b0;
      if (core_reg_we) memory[core_reg_addr[9:0]] = core_reg_wdata;
      taken.push_back(entry);
      pending_rdata = entry.rdata;
      core_requests++;
      core_pending = 1'b1;
      ack_count = ack_delay;
    end else if (core_pending && !core_busy) begin
      if (ack_count == 0) begin
        core_reg_ack    <= 1'b1;
        core_reg_rdata  <= pending_rdata;
        core_reg_status <= REG_OK;
        core_pending = 1'b0;
      end else begin
        ack_count--;
      end
    end
  end

  always @(posedge core_busy)
    if (core_pending && taken.size() > 0) begin
      access_t entry;
      entry = access_t'(taken[taken.size() - 1]);
      entry.cut = 1'b1;
      taken[taken.size() - 1] = entry;
      core_pending = 1'b0;
    end

  // Answers are counted on every falling mgmt_clk edge, so an answer without a
  // request, such as the late answer of an abandoned access, shows as an extra one
  int starts = 0;
  int answers = 0;
  always @(negedge mgmt_clk) if (done === 1'b1) answers++;
  always @(negedge mgmt_clk) if (!mgmt_rst && ($isunknown(done) || $isunknown(status))) fail("unknown answer");

  // One access from the mgmt side, its answer held to the core slave and its time, in
  // mgmt_clk cycles from the edge that takes the start to the edge that gives done, to a limit
  int ok_answers = 0;
  int busy_answers = 0;
  int last_answer_cycle = 0;

  task automatic access(input bit is_write, input logic [19:0] where, input logic [31:0] data, input int wanted,
                        input int limit_cycles);
    int taken_at;
    int answered_at;
    access_t entry;
    @(negedge mgmt_clk);
    start   = 1'b1;
    write   = is_write;
    address = where;
    wdata   = data;
    starts++;
    @(negedge mgmt_clk);
    start = 1'b0;
    taken_at = mgmt_cycle;
    while (done !== 1'b1 && mgmt_cycle - taken_at < ANSWER_LIMIT) @(negedge mgmt_clk);
    answered_at = mgmt_cycle;
    last_answer_cycle = answered_at;
    if (done !== 1'b1) begin
      fail($sformatf("no answer to the access at %05h within %0d cycles", where, ANSWER_LIMIT));
      return;
    end

    if (limit_cycles > 0 && answered_at - taken_at > limit_cycles)
      fail($sformatf("access at %05h answered %0d cycles after its start, limit %0d", where,
                     answered_at - taken_at, limit_cycles));
    if (wanted == EXPECT_OK && status != REG_OK) fail($sformatf("access at %05h answered %0d, not OK", where, status));
    if (wanted == EXPECT_BUSY && status != REG_BUSY)
      fail($sformatf("access at %05h answered %0d, not busy", where, status));

    if (status == REG_OK) begin
      ok_answers++;
      if (taken.size() == 0) begin
        fail($sformatf("OK answer at %05h without a core access", where));
      end else begin
        entry = access_t'(taken.pop_front());
        if (entry.cut || entry.we != is_write || entry.address != where || (is_write && entry.wdata != data))
          fail($sformatf("OK answer at %05h for another core access (%05h)", where, entry.address));
        if (!is_write && rdata != entry.rdata)
          fail($sformatf("read at %05h returned %08h, core gave %08h", where, rdata, entry.rdata));
      end
    end else if (status == REG_BUSY) begin
      busy_answers++;
      if (rdata != 32'h0) fail("busy answer with read data");
      // Only an access that a core reset cut off may have reached the core
      if (taken.size() > 0) begin
        entry = access_t'(taken.pop_front());
        if (!entry.cut || entry.address != where)
          fail($sformatf("busy answer at %05h for a core access that was not cut off", where));
      end
    end else begin
      fail($sformatf("access at %05h answered status %0d", where, status));
    end
  endtask

  // Reads and writes of random words in the core's 1024-word space
  task automatic random_access(input int wanted, input int limit_cycles);
    access(1'($urandom_range(1)), 20'h01000 | 20'($urandom_range(1023)), $urandom, wanted, limit_cycles);
  endtask

  task automatic mgmt_cycles(input int count);
    repeat (count) @(negedge mgmt_clk);
  endtask

  // Core reset released on a core_clk edge, as the reset synchronizers do
  task automatic release_core_reset;
    @(posedge core_clk);
    #(200);
    core_busy = 1'b0;
  endtask

  int busy_seen_cycle = 0;
  always @(posedge core_busy) busy_seen_cycle = mgmt_cycle + 1;

  // The reference stops, the supervisor resets the core some time later, and
  // accesses go out before, during and after the stop. The core clock comes back,
  // the reset is held for a while and released, and the port serves the core again.
  task automatic reference_loss(input bit access_in_core, input bit access_before_reset,
                                input bit management_reset);
    int detect_ps, outage_ps, held_cycles;
    detect_ps   = 100000 + int'($urandom_range(300000));
    outage_ps   = 2000000 + int'($urandom_range(18000000));
    held_cycles = 8 + int'($urandom_range(200));

    if (access_in_core) begin
      // The core holds the access unanswered when its clock stops
      ack_delay = 1000;
      fork
        begin
          random_access(EXPECT_BUSY, 0);
        end
        begin
          wait (core_pending);
          @(negedge core_clk);
          core_running = 1'b0;
          #(detect_ps);
          core_busy = 1'b1;
        end
      join
      if (mgmt_cycle - busy_seen_cycle > BUSY_CYCLES) fail("busy answer late after the core reset");
      ack_delay = 0;
    end else if (access_before_reset) begin
      // An access between the stop and the reset waits for the reset
      @(negedge core_clk);
      core_running = 1'b0;
      fork
        random_access(EXPECT_BUSY, 0);
        begin
          #(detect_ps);
          core_busy = 1'b1;
        end
      join
      if (last_answer_cycle < busy_seen_cycle) fail("busy answer before the core reset");
      if (mgmt_cycle - busy_seen_cycle > BUSY_CYCLES) fail("busy answer late after the core reset");
    end else begin
      @(negedge core_clk);
      core_running = 1'b0;
      #(detect_ps);
      core_busy = 1'b1;
      mgmt_cycles(4);
      random_access(EXPECT_BUSY, BUSY_CYCLES);
    end

    if (management_reset) begin
      mgmt_cycles($urandom_range(1, 20));
      mgmt_rst = 1'b1;
      mgmt_cycles(4);
      mgmt_rst = 1'b0;
      mgmt_cycles(2);
      random_access(EXPECT_BUSY, BUSY_CYCLES);
    end

    // Every later core access answers busy at once while the clock is away
    repeat ($urandom_range(1, 6)) begin
      mgmt_cycles($urandom_range(1, 300));
      random_access(EXPECT_BUSY, AT_ONCE_CYCLES);
    end
    #(outage_ps);

    // Clock back with the core still in reset, then released
    core_running = 1'b1;
    fork
      begin
        repeat (held_cycles) @(posedge core_clk);
        release_core_reset();
      end
      begin
        mgmt_cycles($urandom_range(0, 3));
        random_access(EXPECT_BUSY, BUSY_CYCLES);
      end
    join

    // Past the release and the synchronizers the core is served again
    repeat (8) @(posedge core_clk);
    mgmt_cycles(3);
    repeat ($urandom_range(1, 4)) random_access(EXPECT_OK, 0);
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));

    // Power-on: both resets, the core clock running
    mgmt_cycles(8);
    mgmt_rst = 1'b0;
    mgmt_cycles(4);
    random_access(EXPECT_BUSY, BUSY_CYCLES);
    release_core_reset();
    repeat (8) @(posedge core_clk);

    // Normal accesses, then one whose acknowledge takes far longer than the busy wait
    repeat (40) begin
      ack_delay = $urandom_range(5);
      random_access(EXPECT_OK, 0);
    end
    ack_delay = 80;
    random_access(EXPECT_OK, 0);
    ack_delay = 0;

    // Core reset with core_clk running: the core side answers busy
    core_busy = 1'b1;
    mgmt_cycles(2);
    repeat (5) random_access(EXPECT_BUSY, BUSY_CYCLES);
    release_core_reset();
    repeat (8) @(posedge core_clk);
    random_access(EXPECT_OK, 0);

    // core_clk stopped without a reset, as before the supervisor sees the loss:
    // the access waits and is served when the clock returns
    @(negedge core_clk);
    core_running = 1'b0;
    fork
      random_access(EXPECT_OK, 0);
      begin
        mgmt_cycles(400);
        if (answers != starts - 1) fail("access answered while core_clk was stopped outside a reset");
        core_running = 1'b1;
      end
    join

    // Reference losses in every order of stop, reset, access and management reset
    for (int round = 0; round < 24; round++) begin
      case (round % 4)
        0: reference_loss(1'b0, 1'b0, 1'b0);
        1: reference_loss(1'b1, 1'b0, 1'b0);
        2: reference_loss(1'b0, 1'b1, 1'b0);
        default: reference_loss(1'b0, 1'b0, 1'b1);
      endcase
    end

    // No answer without a request afterwards
    mgmt_cycles(2000);
    if (answers != starts) fail($sformatf("%0d answers for %0d accesses", answers, starts));
    if (taken.size() != 0) fail($sformatf("%0d core accesses never answered", taken.size()));

    if (errors == 0)
      $display("PASS: %0d accesses, %0d OK, %0d busy, %0d reached the core", starts, ok_answers, busy_answers,
               core_requests);
    else
      $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2000000000);
    $fatal(1, "FAIL: timeout");
  end

endmodule
