// Management port unit testbench, replies checked byte for byte against frames.py
`timescale 1ps / 1ps

module tb_mgmt;

  localparam int SEND = 1, EXPECT = 2, QUIET = 3, CORE_BUSY = 4, RESET = 5, EVENTS = 6;
  localparam int STATUS = 7, SEND_ERROR = 8, PULSES = 9, TX_ENABLE = 10;
  localparam int RESET_AFTER_REQUESTS = 11, RESET_IN_REPLY = 12, CORE_BUSY_AFTER_REQUESTS = 13;
  localparam int CORE_RELEASE_AT_REQUEST = 14, LINK_RESET_EVENTS = 15, END = 255;

  // Clocks, with the receive clock a few hundred ppm off mgmt_clk
  int mgmt_half = 3999;
  int rx_half   = 4001;

  logic mgmt_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;

  initial begin
    if ($value$plusargs("mgmt_half_ps=%d", mgmt_half)) ;
    if ($value$plusargs("rx_half_ps=%d", rx_half)) ;
  end

  always #(mgmt_half) mgmt_clk = !mgmt_clk;
  always #(rx_half) rgmii_rxc = !rgmii_rxc;
  always #5556 core_clk = !core_clk;
  always #4167 link_clk = !link_clk;

  // Unit under test
  logic        mgmt_rst = 1'b1;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        core_busy = 1'b0;
  logic        core_reg_req, core_reg_we;
  logic [19:0] core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_ack = 1'b0;
  logic [31:0] core_reg_rdata = '0;
  logic [1:0]  core_reg_status = '0;
  logic [12:0] status_async = '0;
  logic        link_rst = 1'b0;
  logic [4:0]  link_events = '0;
  logic [3:0]  soft_reset_pulse;
  logic        tx_enable_request;

  // Shell devices on the aux port, all answering bad address as the model expects
  logic        aux_start, aux_write;
  logic [19:0] aux_address;
  logic [31:0] aux_wdata;
  logic        aux_done = 1'b0;
  logic [31:0] aux_rdata = '0;
  logic [1:0]  aux_status = 2'd2;

  always @(posedge mgmt_clk) aux_done <= aux_start;

  dbf_mgmt dut (.*);

  int errors = 0;

  // Receive pins, changed a quarter period after each edge so that every edge is centred
  logic [7:0] rx_bytes [4096];
  int         rx_length = 0;
  int         rx_position = 0;
  int         rx_gap = 0;
  logic       rx_error_frame = 1'b0;
  logic [7:0] rx_current = '0;
  logic       rx_valid = 1'b0;
  logic       rx_error = 1'b0;

  always @(negedge rgmii_rxc) begin
    #(rx_half / 2);
    if (rx_position < rx_length) begin
      rx_current = rx_bytes[rx_position];
      rx_valid   = 1'b1;
      rx_error   = rx_error_frame && rx_position == rx_length / 2;
      rx_position++;
    end else begin
      rx_current = '0;
      rx_valid   = 1'b0;
      rx_error   = 1'b0;
      if (rx_gap > 0) rx_gap--;
    end
    rgmii_rxd    = rx_current[3:0];
    rgmii_rx_ctl = rx_valid;
  end

  always @(posedge rgmii_rxc) begin
    #(rx_half / 2);
    rgmii_rxd    = rx_current[7:4];
    rgmii_rx_ctl = rx_valid ^ rx_error;
  end

  // Transmit pins, sampled 1 ns after each clock edge
  logic [7:0] seen_bytes [1 << 18];
  int         seen_start [1024];
  int         seen_length [1024];
  int         seen_count = 0;
  int         seen_fill = 0;
  int         frame_bytes = 0;
  logic       in_frame = 1'b0;
  logic       frame_reset = 1'b0;
  logic       tx_first_ctl = 1'b0;
  logic [3:0] tx_low = '0;
  int         reply_frames_started = 0;

  always @(posedge rgmii_txc) begin
    #1000;
    tx_first_ctl = rgmii_tx_ctl;
    tx_low       = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    #1000;
    if (tx_first_ctl) begin
      if (!in_frame) begin
        in_frame    = 1'b1;
        frame_reset = mgmt_rst;
        frame_bytes = 0;
        seen_start[seen_count] = seen_fill;
        reply_frames_started++;
      end
      seen_bytes[seen_fill + frame_bytes] = {rgmii_txd, tx_low};
      frame_bytes++;
    end else if (in_frame) begin
      in_frame = 1'b0;
      if (!frame_reset) begin
        seen_length[seen_count] = frame_bytes;
        seen_fill += frame_bytes;
        seen_count++;
      end
    end
    if (in_frame && mgmt_rst) frame_reset = 1'b1;
  end

  // Core register slave
  logic [31:0] core_registers [256];
  logic [31:0] core_memory [4096];
  int          core_requests = 0;
  int          core_violations = 0;
  int          ack_delay = 0;
  logic [31:0] answer_data;
  logic [1:0]  answer_status;
  int          random_state = 1;
  logic        core_busy_command = 1'b0;
  realtime     core_busy_until = 0;
  int          busy_after_requests = 0;
  logic        busy_before = 1'b0;
  logic        release_armed = 1'b0;
  logic        release_check = 1'b0;
  int          first_cycle_accesses = 0;

  initial begin
    for (int i = 0; i < 256; i++) core_registers[i] = '0;
    for (int i = 0; i < 4096; i++) core_memory[i] = '0;
  end

  always @(posedge core_clk) begin
    core_reg_ack <= 1'b0;
    busy_before  <= core_busy;
    if (core_reg_req) begin
      core_requests++;
      if (core_busy) core_violations++;
      if (release_check) begin
        if (busy_before !== 1'b1) begin
          $display("ERROR: access after the core reset did not land in its first cycle");
          errors++;
        end
        first_cycle_accesses++;
        release_check = 1'b0;
      end
      answer_data   = '0;
      answer_status = 2'd0;
      if (core_reg_addr == 20'h01001) begin
        if (core_reg_we) answer_status = 2'd3;
        else             answer_data   = 32'h00120641;
      end else if (core_reg_addr >= 20'h01000 && core_reg_addr < 20'h01100) begin
        if (core_reg_we) core_registers[core_reg_addr[7:0]] = core_reg_wdata;
        else             answer_data = core_registers[core_reg_addr[7:0]];
      end else if (core_reg_addr >= 20'h10000 && core_reg_addr < 20'h11000) begin
        if (core_reg_we) core_memory[core_reg_addr[11:0]] = core_reg_wdata;
        else             answer_data = core_memory[core_reg_addr[11:0]];
      end else begin
        answer_status = 2'd2;
      end
      random_state = (random_state * 1103515245 + 12345) & 32'h7FFFFFFF;
      ack_delay    = 1 + (random_state >> 16) % 4;
      // A core reset that starts right after this request, so it is never acknowledged
      if (busy_after_requests > 0 && core_requests >= busy_after_requests) begin
        busy_after_requests = 0;
        ack_delay           = 0;
        core_busy_until     = $realtime + 2.0e6;
      end
    end else if (ack_delay > 0) begin
      ack_delay--;
      if (core_busy) begin
        ack_delay = 0;
      end else if (ack_delay == 0) begin
        core_reg_ack    <= 1'b1;
        core_reg_rdata  <= answer_data;
        core_reg_status <= answer_status;
      end
    end
  end

  // Reset supervisor stand-in
  int      reset_delay = 0;
  int      reset_hold = 20;
  int      reset_length = 40;
  int      reset_after_requests = 0;
  int      reset_in_reply = 0;
  int      pulse_count [4];

  initial for (int k = 0; k < 4; k++) pulse_count[k] = 0;

  // A released reset ends at the edge where the bridge presents its request
  always @(posedge core_clk) begin
    if (release_armed && dut.fabric.bridge.request_sync[2] != dut.fabric.bridge.request_sync[1]) begin
      release_armed     = 1'b0;
      release_check     = 1'b1;
      core_busy_command = 1'b0;
    end
    core_busy <= core_busy_command || $realtime < core_busy_until;
  end

  always @(posedge mgmt_clk) begin
    for (int k = 0; k < 4; k++)
      if (soft_reset_pulse[k] === 1'b1) pulse_count[k]++;

    if (soft_reset_pulse[1] || soft_reset_pulse[3]) core_busy_until = $realtime + 2.2e6;
    if (soft_reset_pulse[3]) begin
      reset_delay  = 10;
      reset_length = 40;
    end

    if (reset_after_requests > 0 && core_requests >= reset_after_requests) begin
      reset_after_requests = 0;
      reset_hold = 40;
    end

    if (reset_delay > 0) begin
      reset_delay--;
      if (reset_delay == 0) reset_hold = reset_length;
    end

    if (reset_hold > 0) reset_hold--;
    mgmt_rst <= reset_hold > 0;
  end

  always @(posedge in_frame)
    if (reset_in_reply > 0) begin
      reset_delay    = reset_in_reply;
      reset_length   = 40;
      reset_in_reply = 0;
    end

  // Command list
  logic [31:0] script [1 << 20];
  int          pointer = 0;
  int          checked = 0;
  string       script_name;

  task automatic send_frame(input int length, input logic with_error);
    wait (rx_position >= rx_length && rx_gap == 0);
    rx_length = 0;
    for (int i = 0; i < length; i++) rx_bytes[i] = script[pointer + i][7:0];
    pointer        += length;
    rx_error_frame = with_error;
    rx_position    = 0;
    rx_gap         = 12;
    rx_length      = length;
    wait (rx_position >= rx_length && rx_gap == 0);
  endtask

  task automatic expect_frame(input int length);
    int   start, first_bad;
    realtime limit;
    limit = $realtime + 1.0e9;
    while (seen_count <= checked && $realtime < limit) @(posedge mgmt_clk);
    if (seen_count <= checked) begin
      $display("ERROR: reply %0d missing at %0t", checked, $realtime);
      errors++;
      pointer += length;
      return;
    end
    start     = seen_start[checked];
    first_bad = -1;
    if (seen_length[checked] != length + 8)
      first_bad = 0;
    for (int i = 0; i < 8 && first_bad < 0; i++)
      if (seen_bytes[start + i] != (i == 7 ? 8'hD5 : 8'h55)) first_bad = i;
    for (int i = 0; i < length && first_bad < 0; i++)
      if (seen_bytes[start + 8 + i] != script[pointer + i][7:0]) first_bad = 8 + i;
    if (first_bad >= 0) begin
      $display("ERROR: reply %0d differs at byte %0d (length %0d, expected %0d) at %0t",
               checked, first_bad, seen_length[checked], length + 8, $realtime);
      errors++;
    end
    pointer += length;
    checked++;
  endtask

  task automatic quiet(input int microseconds);
    #(longint'(microseconds) * 1000000);
    if (seen_count != checked) begin
      $display("ERROR: %0d unexpected frames before %0t", seen_count - checked, $realtime);
      errors++;
      checked = seen_count;
    end
  endtask

  task automatic pulse_events(input int index, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge link_clk) link_events[index] <= 1'b1;
      @(posedge link_clk) link_events[index] <= 1'b0;
    end
  endtask

  initial begin
    logic [31:0] word;
    int          code;
    int          argument;

    if (!$value$plusargs("script=%s", script_name)) script_name = "script.hex";
    for (int i = 0; i < 4; i++) script[i] = '1;
    $readmemh(script_name, script);
    if (script[0] === 32'hFFFFFFFF || $isunknown(script[0])) $fatal(1, "cannot read %s", script_name);

    @(negedge mgmt_rst);
    repeat (4) @(posedge mgmt_clk);
    if ($isunknown({core_reg_req, rgmii_tx_ctl, rgmii_txd, soft_reset_pulse, tx_enable_request})) begin
      $display("ERROR: unknown control output after reset: %b %b %b %b %b at %0t", core_reg_req, rgmii_tx_ctl,
               rgmii_txd, soft_reset_pulse, tx_enable_request, $realtime);
      errors++;
    end

    forever begin
      word     = script[pointer];
      code     = int'(word[31:24]);
      argument = int'(word[23:0]);
      pointer++;
      case (code)
        SEND:       send_frame(argument, 1'b0);
        SEND_ERROR: send_frame(argument, 1'b1);
        EXPECT:     expect_frame(argument);
        QUIET:      quiet(argument);
        CORE_BUSY:  begin
          core_busy_command = argument[0];
          repeat (4) @(posedge core_clk);
        end
        RESET:
          if (argument >> 8 == 0) begin
            @(posedge mgmt_clk);
            reset_hold = (argument & 255) + 1;
            @(negedge mgmt_rst);
          end else begin
            reset_length = argument & 255;
            reset_delay  = argument >> 8;
          end
        EVENTS:     pulse_events(argument >> 16, argument & 65535);
        STATUS:     status_async = {4'd0, 9'(argument)};
        PULSES: begin
          repeat (100) @(posedge mgmt_clk);
          word = script[pointer];
          pointer++;
          for (int k = 0; k < 4; k++) begin
            if (pulse_count[k] != int'(word[8*k +: 8])) begin
              $display("ERROR: %0d pulses on soft_reset_pulse[%0d], expected %0d", pulse_count[k], k, word[8*k +: 8]);
              errors++;
            end
            pulse_count[k] = 0;
          end
        end
        TX_ENABLE:
          if (tx_enable_request !== argument[0]) begin
            $display("ERROR: tx_enable_request is %b at %0t", tx_enable_request, $realtime);
            errors++;
          end
        RESET_AFTER_REQUESTS: reset_after_requests = core_requests + argument;
        RESET_IN_REPLY:       reset_in_reply = argument;
        CORE_BUSY_AFTER_REQUESTS: busy_after_requests = core_requests + argument;
        CORE_RELEASE_AT_REQUEST: begin
          core_busy_command = 1'b1;
          release_armed     = 1'b1;
          repeat (4) @(posedge core_clk);
        end
        LINK_RESET_EVENTS: begin
          @(posedge link_clk) begin
            link_rst                   <= 1'b1;
            link_events[argument >> 8] <= 1'b1;
          end
          repeat ((argument & 255) - 1) @(posedge link_clk);
          @(posedge link_clk) link_rst <= 1'b0;
          @(posedge link_clk) link_events[argument >> 8] <= 1'b0;
        end
        END: begin
          if (core_violations != 0) begin
            $display("ERROR: %0d core requests while core_busy", core_violations);
            errors++;
          end
          if (first_cycle_accesses == 0) begin
            $display("ERROR: no access landed in the first cycle after a core reset");
            errors++;
          end
          if (errors == 0) $display("PASS: %0d replies checked, %0d core accesses", checked, core_requests);
          else $fatal(1, "FAIL: %0d errors", errors);
          $finish;
        end
        default: $fatal(1, "bad command %h at %0d", word, pointer - 1);
      endcase
    end
  end

  initial begin
    #(64'd20_000_000_000);
    $fatal(1, "FAIL: timeout");
  end

endmodule
