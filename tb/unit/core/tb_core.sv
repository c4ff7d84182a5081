// Core smoke test: bank load, retune and commit, then every antenna sample
// against a zero-order-hold prototype, which makes the expected value exact.
`timescale 1ns / 1ps

module tb_core;

  parameter int VARIANT = 0;
  parameter int FRAMES  = 12;

  localparam int BEAMS    = dbf_pkg::beams_of(VARIANT);
  localparam int TAPS     = dbf_pkg::taps_of(VARIANT);
  localparam int LATENCY  = dbf_pkg::LATENCY_SAMPLES;
  localparam int SHELL_SAMPLES = 4;
  localparam int START_FRAME   = 5;
  localparam int FIFO_DEPTH    = 512;

  logic core_clk = 1'b0;
  always #5.5 core_clk = ~core_clk;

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

  // Beam ratios inside each variant's rate range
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

  // Input sample i of beam b: a ramp that names the beam and the sample
  function automatic logic [15:0] sample_value(input int b, input int i);
    return 16'(((i % 1500) + 1) * 16 + b);
  endfunction

  // Sample phase and block markers
  int cycle;
  int sample_count;

  always @(posedge core_clk) begin
    if (cfg_rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  assign sample_phase = 2'(cycle % 3);
  assign sample_count = cycle / 3;

  // Beam FIFOs
  logic [35:0] fifo_memory [0:6*FIFO_DEPTH-1];
  int          fifo_write [0:5];
  int          fifo_read  [0:5];
  int          underflows;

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

  // Link side: markers at sample phase 1, block payload committed six cycles later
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

  // Register access
  task automatic reg_access(input logic write, input int address, input int data,
                            output logic [31:0] result, output logic [1:0] status);
    @(negedge core_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = 20'(address);
    reg_wdata = data;
    @(negedge core_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b1) @(negedge core_clk);
    result = reg_rdata;
    status = reg_status;
  endtask

  int errors;
  logic banks_loaded = 1'b0;

  task automatic reg_write(input int address, input int data);
    logic [31:0] result;
    logic [1:0]  status;
    reg_access(1'b1, address, data, result, status);
    if (status != 2'd0) begin
      errors++;
      $display("write %h: status %0d", address, status);
    end
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input logic [1:0] expected_status);
    logic [31:0] result;
    logic [1:0]  status;
    reg_access(1'b0, address, 0, result, status);
    if (status != expected_status || (status == 2'd0 && result !== expected)) begin
      errors++;
      $display("read %h: %h status %0d, expected %h status %0d", address, result, status,
               expected, expected_status);
    end
  endtask

  // Link process: one block every ten samples
  int link_frame, link_block;
  int registration [0:63];

  initial begin
    blk_mark    = 1'b0;
    blk_index   = '0;
    blk_frame_lsb = '0;
    link_bad    = 1'b0;
    link_locked = 1'b0;
    link_frame  = 0;
    link_block  = 0;
    msg_valid   = 1'b0;
    msg_data    = '0;
    msg_block   = '0;
    msg_frame_lsb = '0;
    for (int b = 0; b < 6; b++) begin
      fifo_write[b] = 0;
      fifo_read[b]  = 0;
    end
    for (int f = 0; f < 64; f++) registration[f] = -1;
    wait (banks_loaded);
    forever begin
      while (!(sample_count % 10 == 0 && sample_phase == 2'd1)) @(negedge core_clk);
      blk_mark      = 1'b1;
      blk_index     = 3'(link_block);
      blk_frame_lsb = 5'(link_frame);
      if (link_block == 0 && link_frame < 64) registration[link_frame] = sample_count;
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

  // Expected output of antenna a for signal time s after the start of the stream
  function automatic logic [31:0] expected_sample(input int a, input int s);
    int b, half, index, m, n;
    b     = a % BEAMS;
    m     = ratio_m[b];
    n     = (TAPS * m) % 2 == 1 ? TAPS * m : TAPS * m - 1;
    half  = (n - 1) / 2;
    index = (s * ratio_l[b] + half) / m;
    return {sample_value(b, index), 16'd0};
  endfunction

  // Output check
  int   frame_seen, position, checked, latency_checked;
  logic muted = 1'b0;

  always @(posedge core_clk) if (link_bad) muted <= 1'b1;

  always @(negedge core_clk) begin
    if (out_valid === 1'b1) begin
      if (out_frame_start === 1'b1) begin
        frame_seen = (out_aligned === 1'b1 && banks_loaded) ? int'(out_frame_num) : -1;
        position   = 0;

        // The shell adds SHELL_SAMPLES periods up to the pins
        if (frame_seen >= 0 && frame_seen < 64 && registration[frame_seen] >= 0) begin
          latency_checked++;
          if (sample_count + SHELL_SAMPLES - registration[frame_seen] != LATENCY) begin
            errors++;
            $display("frame %0d leaves the pins %0d periods after its registration, not %0d", frame_seen,
                     sample_count + SHELL_SAMPLES - registration[frame_seen], LATENCY);
          end
        end
      end
      // The frame before the commit still runs on the zeroed bank
      if (frame_seen == START_FRAME - 1) begin
        for (int a = 0; a < 8; a++)
          if (out_data[a] !== 32'd0) begin
            errors++;
            $display("frame %0d sample %0d antenna %0d: got %h before the switch", frame_seen, position, a, out_data[a]);
          end
      end
      if (frame_seen >= START_FRAME && frame_seen < START_FRAME + FRAMES - 7 && !muted) begin
        for (int a = 0; a < 8; a++) begin
          if (out_data[a] !== expected_sample(a, (frame_seen - START_FRAME) * 80 + position)) begin
            errors++;
            if (errors < 12 || (errors % 400) == 0)
              $display("%t frame %0d sample %0d antenna %0d: got %h expected %h", $time, frame_seen, position, a,
                       out_data[a], expected_sample(a, (frame_seen - START_FRAME) * 80 + position));
          end
        end
        checked++;
      end
      position++;
    end
  end

  // The NCO of beam 0 adds the old word up to the sample that carries signal
  // time 0 of the retune frame and the new word from there on
  localparam logic [31:0] NEW_WORD    = 32'h0100_0000;
  localparam int          PIPE_SAMPLES = 13;
  localparam int          NCO_SLOT    = (LATENCY - PIPE_SAMPLES) % 80;
  localparam int          NCO_FRAMES  = (LATENCY - PIPE_SAMPLES) / 80;
  logic [31:0] nco_phase [0:2];
  int          nco_seen;
  logic [31:0] restart_phase [0:2];
  logic [15:0] restart_frame;
  logic [31:0] mixer_phase [0:BEAMS-1];

  for (genvar b = 0; b < BEAMS; b++) begin : g_phase
    assign mixer_phase[b] = dut.g_beam[b].u_mixer.phase;
  end

  always @(negedge core_clk) begin
    if (sample_phase == 2'd0 && out_aligned === 1'b1 && banks_loaded
        && dut.frame == 16'(START_FRAME + 5 + NCO_FRAMES)) begin
      for (int k = 0; k < 3; k++)
        if (int'(dut.slot) == NCO_SLOT - 1 + k) begin
          nco_phase[k] = dut.g_beam[0].u_mixer.phase;
          nco_seen++;
        end
    end
  end

  // No unknown control output or output sample once reset has been out for 20 samples
  int unknowns = 0;

  always @(negedge core_clk) begin
    if (!core_rst && cycle > 60) begin
      if ((^{out_valid, out_frame_start, out_aligned, out_gate_open, msg_ready, fifo_pop, reg_ack} === 1'bx)
          || (out_valid === 1'b1 && ^out_data === 1'bx)) begin
        unknowns++;
        if (unknowns < 4) $display("%t: unknown core output: %b %b %b %b %b %b %b", $time, out_valid, out_frame_start, out_aligned, out_gate_open, msg_ready, fifo_pop, reg_ack);
      end
    end
  end

  // Watchdog
  initial begin
    #(FRAMES * 2000 * 12 + 2_000_000);
    $display("FAIL: timeout");
    $finish;
  end

  initial begin
    int address;
    errors     = 0;
    checked    = 0;
    latency_checked = 0;
    nco_seen   = 0;
    frame_seen = -1;
    position   = 0;
    cfg_rst    = 1'b1;
    core_rst   = 1'b1;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    repeat (5) @(negedge core_clk);
    cfg_rst  = 1'b0;
    core_rst = 1'b0;

    // Build register and reset values
    reg_expect(32'h01001, {8'd0, 8'(TAPS), 8'(BEAMS), (VARIANT == 0) ? 8'h41 : 8'h42}, 2'd0);
    reg_expect(32'h01008, 32'h4000, 2'd0);
    reg_expect(32'h01013, 32'h1, 2'd0);
    reg_expect(32'h01030, 32'h0, 2'd2);

    // Zero-order-hold banks: tap 0 is 1.0 in every phase
    for (int b = 0; b < BEAMS; b++) begin
      for (int n = 0; n < TAPS * ratio_m[b]; n++) begin
        address = 32'h10000 + 32'h2000 * b + n;
        reg_write(address, (n % TAPS == 0) ? 32'h10000 : 0);
      end
      reg_write(32'h01080 + b, 1);
    end
    banks_loaded = 1'b1;

    // Settings for the stream that starts at START_FRAME
    wait (link_frame == START_FRAME - 2 && link_block == 3);
    for (int b = 0; b < BEAMS; b++)
      send_message({4'd3, 1'b0, 3'(b), 1'b1, 7'(ratio_l[b]), 8'(ratio_m[b]), 7'd0, 1'b0, 32'd0},
                   link_frame, 3);
    for (int a = 0; a < 8; a++)
      send_message({4'd2, 1'b0, 3'(a % BEAMS), 1'b0, 3'(a), 18'd0, 17'd65535, 17'd0}, link_frame, 3);
    send_message({4'd4, 12'd0, 16'(START_FRAME), 32'd0}, link_frame, 3);

    // Active bank 0 is now busy for coefficient writes
    wait (link_frame == START_FRAME + 2);
    begin
      logic [31:0] result;
      logic [1:0]  status;
      reg_access(1'b1, 32'h10000, 0, result, status);
      if (status != 2'd1) begin
        errors++;
        $display("write to an active bank answered %0d", status);
      end
    end
    reg_expect(32'h010C0, {17'd0, 7'(ratio_l[0]), 8'(ratio_m[0])}, 2'd0);
    reg_expect(32'h01100 + 16 * 1 + 2 * (1 % BEAMS), 32'h0000ffff, 2'd0);
    reg_expect(32'h01040, 32'h0, 2'd0);

    // Retune beam 0 to a new frequency only, two frames ahead
    wait (link_frame == START_FRAME + 3 && link_block == 2);
    send_message({4'd3, 1'b0, 3'd0, 1'b1, 7'(ratio_l[0]), 8'(ratio_m[0]), 7'd0, 1'b0, NEW_WORD},
                 link_frame, 2);
    send_message({4'd4, 12'd0, 16'(START_FRAME + 5), 32'd0}, link_frame, 2);

    wait (link_frame == START_FRAME + FRAMES - 5);
    if (!out_aligned || !out_gate_open) begin
      errors++;
      $display("aligned %b gate %b", out_aligned, out_gate_open);
    end
    if (nco_seen != 3 || nco_phase[1] != nco_phase[0] || nco_phase[2] - nco_phase[1] != NEW_WORD) begin
      errors++;
      $display("NCO switch: %0d phases seen, %h %h %h", nco_seen, nco_phase[0], nco_phase[1], nco_phase[2]);
    end
    // A commit outside its window is refused and counted
    send_message({4'd4, 12'd0, 16'(link_frame + 3), 32'd0}, link_frame, link_block);
    repeat (10) @(negedge core_clk);
    reg_expect(32'h01040, 32'h1, 2'd0);

    // A bad block shuts every gate at once, and the gates reopen with new data. The pulse is
    // set at a falling edge, so that the next rising edge takes it.
    do @(negedge core_clk); while (sample_phase != 2'd0);
    link_bad = 1'b1;
    @(negedge core_clk);
    link_bad = 1'b0;
    repeat (6) begin
      @(negedge core_clk);
      if (out_valid === 1'b1 && out_data !== '0) begin
        errors++;
        $display("output not muted after a bad block");
      end
    end
    if (out_gate_open !== 1'b0) begin
      errors++;
      $display("gate still open after a bad block");
    end
    repeat (2 * 240) @(negedge core_clk);
    if (out_gate_open !== 1'b1) begin
      errors++;
      $display("gate not reopened two frames after a bad block");
    end

    // A core reset that ends on a cycle of its own. Every NCO is at phase 0 when
    // signal time 0 of the restart frame R enters the mixer, at slot 119 of R,
    // and beam 0 runs on from there with its word.
    core_rst = 1'b1;
    repeat (100 + 7 * VARIANT) @(negedge core_clk);
    core_rst = 1'b0;
    wait (dut.realign === 1'b1);
    wait (dut.realign === 1'b0);
    restart_frame = (dut.slot >= 7'd40) ? dut.frame + 16'd1 : dut.frame;
    for (int k = 0; k < 3; k++) begin
      while (!(sample_phase == 2'd0 && dut.frame[4:0] == restart_frame[4:0] + 5'(NCO_FRAMES)
               && int'(dut.slot) == NCO_SLOT - 1 + k)) @(negedge core_clk);
      restart_phase[k] = dut.g_beam[0].u_mixer.phase;
      if (k == 1)
        for (int b = 1; b < BEAMS; b++)
          if (mixer_phase[b] != 32'd0) begin
            errors++;
            $display("NCO of beam %0d at %h at signal time 0 of the restart frame", b, mixer_phase[b]);
          end
      @(negedge core_clk);
    end
    if (restart_phase[0] != 32'd0 || restart_phase[1] != 32'd0 || restart_phase[2] != NEW_WORD) begin
      errors++;
      $display("NCO after a core reset: %h %h %h around signal time 0 of the restart frame",
               restart_phase[0], restart_phase[1], restart_phase[2]);
    end

    if (unknowns != 0) begin
      errors++;
      $display("%0d cycles with unknown outputs", unknowns);
    end
    if (latency_checked < FRAMES - 4) begin
      errors++;
      $display("latency checked on only %0d frames", latency_checked);
    end
    if (checked < 80 * (FRAMES - 8)) begin
      errors++;
      $display("only %0d samples checked", checked);
    end
    $display("tb_core VARIANT=%0d: %0d samples checked on 8 antennas, latency on %0d frames, %0d errors", VARIANT,
             checked, latency_checked, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
