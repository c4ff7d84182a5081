// Unit testbench of dbf_interp against cases written from the model
`timescale 1ns / 1ps

module tb_interp #(
  parameter int TAPS = 18
);

  localparam int MAX_WORDS   = 8192;
  localparam int MAX_OUTPUTS = 4096;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_COEFS   = 128 * TAPS;
  localparam int FRAME       = 80;

  // Output m leaves at sample phase 0 of period m + LATENCY, counted from
  // the period whose first cycle carries frame_start.
  localparam int LATENCY = 5;

  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic [1:0]  sample_phase = 2'd0;
  logic        frame_start = 1'b0, start = 1'b0, enable = 1'b0, bank = 1'b0, flush = 1'b0;
  logic        resume_hold = 1'b0, purge = 1'b0;
  logic [6:0]  start_phase = '0, ratio_l = '0, phi0 = '0;
  logic [7:0]  ratio_m = '0;
  logic        fifo_valid;
  logic [35:0] fifo_data;
  logic        fifo_pop, fifo_skip;
  logic        coef_we = 1'b0, coef_bank = 1'b0;
  logic [11:0] coef_addr = '0;
  logic [17:0] coef_data = '0;
  logic        coef_ready;
  logic        out_valid, out_running, out_first, underflow, mismatch;
  logic [15:0] out_i, out_q;

  dbf_interp #(.TAPS(TAPS)) dut (.*);

  always #5.556 core_clk = ~core_clk;

  always @(posedge core_clk)
    sample_phase <= (sample_phase == 2'd2) ? 2'd0 : sample_phase + 2'd1;

  // Case files
  string       base;
  int          taps, outputs;
  int          frames, words, flushes;
  int          coefs [2];
  int          frame_row [MAX_FRAMES][7];
  logic [17:0] coef [2][MAX_COEFS];
  logic [35:0] word [MAX_WORDS];
  int          release_at [MAX_WORDS];
  int          flush_from [16], flush_to [16];
  int          reset_at, reset_cycles, skip_from, skip_to;
  logic [31:0] want [MAX_OUTPUTS];
  logic [3:0]  want_flags [MAX_OUTPUTS];

  function automatic int open_file(input string name);
    int file;
    file = $fopen({base, name}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s%s", base, name);
    return file;
  endfunction

  task automatic read_case();
    int          file, fields, m;
    int          row [7];
    logic [35:0] value;
    string       kind;

    file = open_file(".cfg");
    if ($fscanf(file, "%d %d", taps, outputs) != 2)
      $fatal(1, "bad %s.cfg", base);
    $fclose(file);
    if (taps != TAPS)
      $fatal(1, "case has K = %0d, testbench TAPS = %0d", taps, TAPS);

    file = open_file("_frames.txt");
    frames = 0;
    while (frames < MAX_FRAMES) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d\n", row[0], row[1], row[2], row[3], row[4],
                       row[5], row[6]);
      if (fields != 7)
        break;
      for (int n = 0; n < 7; n++)
        frame_row[frames][n] = row[n];
      frames++;
    end
    $fclose(file);

    for (int b = 0; b < 2; b++) begin
      file = b == 0 ? open_file("_bank0.hex") : open_file("_bank1.hex");
      m = 0;
      while (m < MAX_COEFS && $fscanf(file, "%h\n", value) == 1) begin
        coef[b][m] = value[17:0];
        m++;
      end
      coefs[b] = m;
      $fclose(file);
    end

    file = open_file("_in.hex");
    words = 0;
    while (words < MAX_WORDS && $fscanf(file, "%h %d\n", value, m) == 2) begin
      word[words] = value;
      release_at[words++] = m;
    end
    $fclose(file);

    file = open_file("_events.txt");
    flushes = 0;
    reset_at = -1;
    skip_from = -1;
    skip_to = -1;
    while ($fscanf(file, "%s %d %d\n", kind, m, fields) == 3) begin
      if (kind == "flush") begin
        flush_from[flushes] = m;
        flush_to[flushes] = fields;
        flushes++;
      end else if (kind == "reset") begin
        reset_at = m;
        reset_cycles = fields;
      end else if (kind == "skip") begin
        skip_from = m;
        skip_to = fields;
      end else begin
        $fatal(1, "unknown event %s", kind);
      end
    end
    $fclose(file);

    file = open_file("_out.hex");
    m = 0;
    while (m < MAX_OUTPUTS && $fscanf(file, "%h\n", value) == 1)
      want[m++] = value[31:0];
    $fclose(file);
    if (m != outputs)
      $fatal(1, "%s_out.hex has %0d outputs, expected %0d", base, m, outputs);

    // Flags per output: running, first, underflow, mismatch
    file = open_file("_status.txt");
    m = 0;
    while (m < MAX_OUTPUTS && $fscanf(file, "%b\n", value) == 1)
      want_flags[m++] = value[3:0];
    $fclose(file);
    if (m != outputs)
      $fatal(1, "%s_status.txt has %0d lines, expected %0d", base, m, outputs);

    if (frames * FRAME < outputs || words == 0 || coefs[0] != frame_row[0][5] * TAPS)
      $fatal(1, "inconsistent case %s", base);
  endtask

  // FIFO: words enter at the start of the step cycle of their output
  logic [35:0] queue [MAX_WORDS];
  logic [2:0]  previous_block = 3'd7;
  int          head, tail, next_word;
  int          cycle, period;
  logic        running;

  assign fifo_valid = head != tail;
  assign fifo_data  = fifo_valid ? queue[head] : 36'hx;

  // The pop that follows a cycle of flush is given before its word is seen, and
  // the beam FIFO ignores it when the head is empty. Any other pop needs a word.
  // A skip drops every word ahead of the first word that opens a frame, as the
  // read-ahead buffer of the core does, and then every word that arrives until
  // such a word comes.
  logic flush_before = 1'b0;
  logic opens [MAX_WORDS];
  logic skipping = 1'b0;

  always @(posedge core_clk) begin
    flush_before <= flush;
    if (fifo_pop && fifo_skip)
      $fatal(1, "pop and skip in one cycle");
    if (fifo_pop) begin
      if (fifo_valid)
        head <= head + 1;
      else if (!flush_before)
        $fatal(1, "pop from an empty FIFO");
    end
    if (fifo_skip && !(fifo_valid && opens[head])) begin
      int first;
      first = head;
      while (first != tail && !opens[first])
        first++;
      head     <= first;
      skipping <= first == tail;
    end else if (head != tail) begin
      skipping <= 1'b0;
    end
  end

  // Period m + 1 holds the step of output m. Flush is held for whole periods.
  int   reset_left, quiet;
  logic accepted = 1'b1;

  always @(posedge core_clk)
    if (coef_we && coef_ready && !core_rst)
      accepted <= 1'b1;

  task automatic step_cycle();
    int   m;
    logic dropping;
    m = period - 1;
    dropping = skipping;
    if (reset_at >= 0 && m == reset_at) begin
      core_rst   = 1'b1;
      reset_left = reset_cycles;
    end
    flush = 1'b0;
    for (int n = 0; n < flushes; n++)
      if (m >= flush_from[n] && m <= flush_to[n])
        flush = 1'b1;
    while (next_word < words && release_at[next_word] <= m) begin
      if (release_at[next_word] >= 0) begin
        opens[tail] = word[next_word][35] && word[next_word][34:32] < previous_block;
        previous_block = word[next_word][34:32];
        if (dropping && !opens[tail]) begin
          next_word++;
          continue;
        end
        dropping = 1'b0;
        queue[tail++] = word[next_word];
      end
      next_word++;
    end
  endtask

  // Checker
  int received, errors, flag_errors, pulses_wrong;
  int underflow_seen [MAX_OUTPUTS];
  int mismatch_seen [MAX_OUTPUTS];

  function automatic logic skipped(input int m);
    return m >= skip_from && m <= skip_to;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst && ^{fifo_pop, coef_ready, out_valid, out_running, out_first,
                       underflow, mismatch} === 1'bx)
      $fatal(1, "unknown control output after reset");
    if (running) begin
      // A pulse is booked to the output whose step opened this sample period
      if (period >= 1 && period - 1 < outputs) begin
        if (underflow)
          underflow_seen[period - 1]++;
        if (mismatch)
          mismatch_seen[period - 1]++;
      end
      if (quiet == 0 && out_valid != (sample_phase == 2'd0))
        $fatal(1, "out_valid at sample phase %0d", sample_phase);
      if (out_valid && period - LATENCY >= 0 && period - LATENCY < outputs
          && !skipped(period - LATENCY)) begin
        if ({out_i, out_q} !== want[period - LATENCY]) begin
          if (errors < 10)
            $display("output %0d: %04x%04x, want %08x", period - LATENCY, out_i, out_q,
                     want[period - LATENCY]);
          errors++;
        end
        if ({out_running, out_first} !== want_flags[period - LATENCY][3:2]) begin
          if (flag_errors < 10)
            $display("output %0d: running %0d first %0d, want running %0d first %0d",
                     period - LATENCY, out_running, out_first, want_flags[period - LATENCY][3],
                     want_flags[period - LATENCY][2]);
          flag_errors++;
        end
        received++;
      end
    end
  end

  function automatic int pulse_errors();
    int wrong;
    wrong = 0;
    for (int m = 0; m < outputs; m++) begin
      if (skipped(m))
        continue;
      if (underflow_seen[m] != int'(want_flags[m][1])
          || mismatch_seen[m] != int'(want_flags[m][0])) begin
        if (wrong < 10)
          $display("output %0d: %0d underflow and %0d mismatch pulses, want %0d and %0d", m,
                   underflow_seen[m], mismatch_seen[m], want_flags[m][1], want_flags[m][0]);
        wrong++;
      end
    end
    return wrong;
  endfunction

  task automatic load_coefficients();
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < coefs[b]; n++) begin
        @(negedge core_clk);
        while (!coef_ready)
          @(negedge core_clk);
        coef_we   = 1'b1;
        coef_bank = 1'(b);
        coef_addr = 12'(n);
        coef_data = coef[b][n];
        @(negedge core_clk);
        coef_we   = 1'b0;
        coef_addr = 'x;
        coef_data = 'x;
      end
    // Writes past the largest bank must leave both banks alone
    for (int n = 0; n < 2; n++) begin
      @(negedge core_clk);
      while (!coef_ready)
        @(negedge core_clk);
      coef_we   = 1'b1;
      coef_bank = 1'(n);
      coef_addr = n == 0 ? 12'(128 * TAPS) : 12'hfff;
      coef_data = 18'h1ffff;
      @(negedge core_clk);
      coef_we   = 1'b0;
    end
    @(negedge core_clk);
    while (!coef_ready)
      @(negedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", base))
      $fatal(1, "no +case=<path without suffix>");
    read_case();

    head = 0;
    tail = 0;
    next_word = 0;
    running = 1'b0;
    received = 0;
    errors = 0;
    flag_errors = 0;
    for (int m = 0; m < MAX_OUTPUTS; m++) begin
      underflow_seen[m] = 0;
      mismatch_seen[m] = 0;
    end

    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;
    load_coefficients();

    // Align to a sample period and run the frames
    do begin
      @(posedge core_clk);
      #1;
    end while (sample_phase != 2'd0);
    running = 1'b1;
    cycle = 0;
    period = 0;
    quiet = 0;
    reset_left = 0;
    while (period < frames * FRAME + LATENCY + 2) begin
      if (cycle > 0) begin
        @(posedge core_clk);
        #1;
      end
      coef_we = 1'b0;
      if (core_rst) begin
        quiet = 3;
        if (reset_left > 0) begin
          reset_left--;
        end else begin
          // A coefficient write in the first cycle after the reset must be taken
          core_rst  = 1'b0;
          coef_we   = 1'b1;
          coef_bank = 1'b0;
          coef_addr = '0;
          coef_data = coef[0][0];
          accepted  = 1'b0;
        end
      end else if (quiet > 0) begin
        quiet--;
      end
      if (sample_phase == 2'd0) begin
        if (cycle > 0)
          period++;
        step_cycle();
        frame_start = period % FRAME == 0 && period / FRAME < frames;
        if (frame_start) begin
          start       = frame_row[period / FRAME][0] != 0;
          start_phase = 7'(frame_row[period / FRAME][1]);
          bank        = frame_row[period / FRAME][2] != 0;
          enable      = frame_row[period / FRAME][3] != 0;
          ratio_l     = 7'(frame_row[period / FRAME][4]);
          ratio_m     = 8'(frame_row[period / FRAME][5]);
          phi0        = 7'(frame_row[period / FRAME][6]);
        end else begin
          start = 1'b0;
        end
      end else begin
        frame_start = 1'b0;
      end
      cycle++;
    end

    if (received != outputs - (skip_to - skip_from + (skip_from >= 0 ? 1 : 0)))
      $fatal(1, "FAIL: %0d of %0d outputs checked", received, outputs);
    pulses_wrong = pulse_errors();
    if (errors != 0 || flag_errors != 0 || pulses_wrong != 0)
      $fatal(1, "FAIL: of %0d outputs, %0d differ, %0d have wrong flags, %0d wrong pulses", outputs,
             errors, flag_errors, pulses_wrong);
    if (!accepted)
      $fatal(1, "FAIL: coefficient write after the reset was not taken");
    $display("PASS: %s, %0d outputs and their flags match the model", base, outputs);
    $finish;
  end

endmodule
