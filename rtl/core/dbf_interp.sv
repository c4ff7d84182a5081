// Rational polyphase interpolator for one beam
//
// A mod-M phase accumulator steps by L once per output sample. Its carry shifts
// the next FIFO sample into a register delay line, and its value picks the
// coefficient set, so one output takes K taps spread over the three core cycles
// of the sample period. The sum is kept at full width and rounded once.
module dbf_interp #(
  parameter int TAPS = 18
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [1:0]  sample_phase,

  // beam settings, sampled with frame_start
  input  logic        frame_start,
  input  logic        start,
  input  logic [6:0]  start_phase,
  input  logic        enable,
  input  logic [6:0]  ratio_l,
  input  logic [7:0]  ratio_m,
  input  logic [6:0]  phi0,
  input  logic        bank,
  input  logic        flush,
  input  logic        purge,
  input  logic        resume_hold,

  // beam FIFO, first-word fall-through
  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  output logic        fifo_pop,
  output logic        fifo_skip,

  // coefficient load
  input  logic        coef_we,
  input  logic        coef_bank,
  input  logic [11:0] coef_addr,
  input  logic [17:0] coef_data,
  output logic        coef_ready,

  // output sample and stream flags
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_running,
  output logic        out_first,
  output logic        underflow,
  output logic        mismatch
);

  localparam int GROUP     = TAPS / 3;
  localparam int WORDS     = (GROUP + 1) / 2;
  localparam int ACC_WIDTH = 40;
  localparam int PRODUCT_WIDTH = 34;

  if (TAPS % 3 != 0 || GROUP > 8) begin : g_taps_check
    $error("dbf_interp: TAPS must be a multiple of 3 and at most 24");
  end

  logic step, decide;
  assign step   = (sample_phase == 2'd0);
  assign decide = (sample_phase == 2'd1);

  // Settings staged at the frame start
  logic       frame_pending;
  logic       stage_start, stage_enable, stage_bank;
  logic [6:0] stage_l, stage_phi0, stage_ph;
  logic [7:0] stage_m;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_pending <= 1'b0;
      stage_start   <= 1'b0;
      stage_enable  <= 1'b0;
      stage_bank    <= 1'b0;
      stage_l       <= '0;
      stage_m       <= 8'd128;
      stage_phi0    <= '0;
      stage_ph      <= '0;
    end else if (frame_start) begin
      frame_pending <= 1'b1;
      stage_start   <= start;
      stage_enable  <= enable;
      stage_bank    <= bank;
      stage_l       <= ratio_l;
      stage_m       <= (ratio_m == 8'd0) ? 8'd128 : ratio_m;
      stage_phi0    <= phi0;
      stage_ph      <= start_phase;
    end else if (step) begin
      frame_pending <= 1'b0;
    end
  end

  // Derived constants, two register stages behind the staged settings. They
  // settle before the step that applies them because that step comes three
  // cycles after frame_start.
  logic        [8:0]  three_l, three_m;
  logic        [10:0] ten_l;
  logic signed [7:0]  start_offset;
  logic        [8:0]  derived_thresh, derived_step, derived_base;
  logic        [10:0] derived_start_time;
  logic signed [12:0] derived_past_one, derived_past_two;
  logic               derived_carry, derived_start_late;

  always_ff @(posedge core_clk) begin
    three_l      <= {2'b00, stage_l} + {1'b0, stage_l, 1'b0};
    three_m      <= {1'b0, stage_m} + {stage_m, 1'b0};
    ten_l        <= {1'b0, stage_l, 3'b000} + {3'b000, stage_l, 1'b0};
    start_offset <= $signed({1'b0, stage_phi0}) - $signed({1'b0, stage_ph});

    derived_step       <= three_l;
    derived_thresh     <= three_m - three_l;
    derived_past_one   <= 13'(stage_m) - 13'(ten_l);
    derived_past_two   <= 13'(stage_m) - 13'({ten_l, 1'b0});
    derived_start_late <= 11'(stage_ph) >= ten_l;
    derived_start_time <= (11'(stage_ph) >= ten_l) ? 11'(stage_ph) - ten_l : 11'(stage_ph);
    derived_carry      <= !start_offset[7];
    derived_base       <= 9'(start_offset) + 9'({start_offset, 1'b0})
                          + (start_offset[7] ? three_m : 9'd0);
  end

  // Active settings and phase accumulator. The accumulator holds 3p, the
  // coefficient word address of cycle 0, so the carry needs one compare and
  // two adds in parallel.
  logic       apply;
  logic       active_enable, active_bank;
  logic [8:0] active_thresh, active_step;
  logic [7:0] active_m;
  logic signed [12:0] active_past_one, active_past_two;
  logic [8:0] base, base_next;
  logic       carry, carry_next;
  logic       restart;
  logic [8:0] coef_read_addr;

  assign apply = step && frame_pending;

  always_comb begin
    if (apply && stage_start) begin
      base_next  = derived_base;
      carry_next = derived_carry;
    end else if (base >= active_thresh) begin
      base_next  = base - active_thresh;
      carry_next = 1'b1;
    end else begin
      base_next  = base + active_step;
      carry_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active_enable  <= 1'b0;
      active_bank    <= 1'b0;
      active_thresh  <= 9'd384;
      active_step    <= '0;
      active_m       <= 8'd128;
      active_past_one <= '0;
      active_past_two <= '0;
      base            <= '0;
      carry           <= 1'b0;
      restart         <= 1'b0;
      coef_read_addr  <= '0;
    end else begin
      // After a reset or a disable the stream waits for its start, so that
      // it never runs on a grid it does not know.
      if (apply) begin
        active_enable <= stage_enable && (stage_start || active_enable);
        active_bank   <= stage_bank;
        active_thresh <= derived_thresh;
        active_step   <= derived_step;
        active_m      <= stage_m;
        active_past_one <= derived_past_one;
        active_past_two <= derived_past_two;
      end
      if (step) begin
        base           <= base_next;
        carry          <= carry_next;
        restart        <= apply && stage_start;
        coef_read_addr <= base_next;
      end else begin
        coef_read_addr <= coef_read_addr + 9'd1;
      end
    end
  end

  // Block tracker for the next sample to enter. It follows the sender count
  // rule, so the FIFO tags can be checked and a resync can find its block.
  // With M above 10 L the next sample can lie two blocks on, and the block
  // between then carries no sample of the beam. A first sample whose phase is
  // 10 L or more lies in block 1 of its frame.
  logic [10:0] next_time, next_time_sum;
  logic [2:0]  next_block;
  logic        next_first;

  // The next position is formed against this block, the next and the one
  // after with the constants M, M - 10 L and M - 20 L, so a carry takes one add.
  logic signed [12:0] past_start_one, past_start_two, past_staged_one, past_staged_two;
  logic signed [12:0] past_active_one, past_active_two;

  assign next_time_sum   = next_time + 11'(active_m);
  assign past_start_one  = 13'(derived_start_time) + derived_past_one;
  assign past_start_two  = 13'(derived_start_time) + derived_past_two;
  assign past_staged_one = 13'(next_time) + derived_past_one;
  assign past_staged_two = 13'(next_time) + derived_past_two;
  assign past_active_one = 13'(next_time) + active_past_one;
  assign past_active_two = 13'(next_time) + active_past_two;

  // Only the signs of the compares are read, and a sum that is kept fits 11 bits
  logic unused_past;
  assign unused_past = ^{past_start_one[11:0], past_start_two[11:0], past_staged_one[11:0],
                         past_staged_two[11:0], past_active_one[11], past_active_two[11]};

  // The block advance of a decision is compared one cycle early, at the step,
  // from the values that the step itself loads. Nothing else moves next_time
  // or the ratio between the step and the decision, so the compare leaves the
  // path into the block vectors. Each of the three cases has a compare of its
  // own and apply only picks one, because apply comes from the sample phase
  // copy and steered the adder and the compare when they were shared.
  logic advance, advance_start, advance_staged, advance_active;
  logic skip, skip_start, skip_staged, skip_active;

  assign advance_start  = !past_start_one[12];
  assign advance_staged = !past_staged_one[12];
  assign advance_active = !past_active_one[12];
  assign skip_start     = !past_start_two[12];
  assign skip_staged    = !past_staged_two[12];
  assign skip_active    = !past_active_two[12];

  always_ff @(posedge core_clk) begin
    advance <= !apply ? advance_active : stage_start ? advance_start : advance_staged;
    skip    <= !apply ? skip_active : stage_start ? skip_start : skip_staged;
  end

  // The block compares against the FIFO head are kept as vectors indexed by
  // the head's block number and registered with next_block, so the head word
  // only passes a small multiplexer on its way to the pop register.
  function automatic logic [7:0] hit_vector(input logic [2:0] block);
    return 8'd1 << block;
  endfunction

  function automatic logic [7:0] stale_vector(input logic [2:0] block, input logic first);
    logic [2:0] ahead;
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      ahead     = 3'(k) - block;
      result[k] = ahead[2] || (ahead == 3'd0 && !first);
    end
    return result;
  endfunction

  logic [2:0] block_next;
  logic       first_next;
  logic [7:0] block_hit, block_stale;

  always_comb begin
    block_next = next_block;
    first_next = next_first;
    if (apply && stage_start) begin
      block_next = {2'b00, derived_start_late};
      first_next = 1'b1;
    end else if (decide && carry) begin
      if (skip) begin
        block_next = next_block + 3'd2;
        first_next = 1'b1;
      end else if (advance) begin
        block_next = next_block + 3'd1;
        first_next = 1'b1;
      end else begin
        first_next = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      next_time   <= '0;
      next_block  <= '0;
      next_first  <= 1'b1;
      block_hit   <= hit_vector(3'd0);
      block_stale <= stale_vector(3'd0, 1'b1);
    end else begin
      next_block  <= block_next;
      next_first  <= first_next;
      block_hit   <= hit_vector(block_next);
      block_stale <= stale_vector(block_next, first_next);
      if (apply && stage_start)
        next_time <= derived_start_time;
      else if (decide && carry)
        next_time <= skip ? 11'(past_active_two) : advance ? 11'(past_active_one) : next_time_sum;
    end
  end

  // Input decision, once per sample period. A word whose pop or skip is
  // still in flight is not looked at again.
  logic        head_valid, head_start, head_hit, head_stale;
  logic [2:0]  head_block;
  logic        flush_pending, clear, waiting, waiting_next, searching;
  logic        take_first, take_next, drop_search;
  logic        take, drop, lost, wrong;

  assign head_valid = fifo_valid && !fifo_pop && !fifo_skip;
  assign head_start = fifo_data[35];
  assign head_block = fifo_data[34:32];
  assign head_hit   = block_hit[head_block];
  assign head_stale = block_stale[head_block];

  assign clear     = restart || flush_pending || !active_enable;
  assign searching = waiting || clear;

  // Conditions that do not depend on the head word
  assign take_first  = active_enable && carry && next_first
                       && (!searching || (!flush_pending && !resume_hold));
  assign take_next   = active_enable && carry && !next_first && !searching;
  assign drop_search = active_enable && searching && !resume_hold;

  always_comb begin
    take  = head_valid && ((take_first && head_start && head_hit) || (take_next && !head_start));
    drop  = head_valid && drop_search && (!head_start || head_stale);
    lost  = active_enable && !searching && carry && !head_valid;
    wrong = active_enable && !searching && carry && head_valid
            && (next_first ? !(head_start && head_hit) : head_start);
    waiting_next = searching ? !take : (lost || wrong);
  end

  // Stale words are also dropped at sample phase 2. While flush is held a
  // word is dropped in every cycle, which lets the core empty the FIFO of old
  // frames. The pop of the next cycle is given before its word is seen, and
  // the FIFO ignores a pop of an empty head.
  // A new stream needs the first word of its frame at its first decision,
  // and the old stream's unused words of the frame before can still stand
  // ahead of it in any number. At sample phase 2 before the start we
  // therefore ask the read-ahead buffer to skip to the first word that opens
  // a frame, which it does in the next cycle.
  logic restart_pending, early_restart, early_stale, early_drop;

  assign restart_pending = frame_pending && stage_start && stage_enable;
  assign early_restart   = sample_phase == 2'd2 && !resume_hold && restart_pending;
  assign early_stale     = sample_phase == 2'd2 && !resume_hold && !restart_pending
                           && active_enable && (waiting || flush_pending);
  assign early_drop      = head_valid && early_stale && (!head_start || head_stale);

  // Tail of a restart flush. A short flush of a full FIFO can leave the last
  // blocks of the frame before R at its head. We then go on dropping until a
  // word opens a block with a lower index than the last word dropped, which
  // is the first word of a later frame. The flush has always removed block 0
  // of the frame before, so the three-bit tag cannot mistake the frame.
  logic       purging, purge_end;
  logic [2:0] last_block;

  assign purge_end = head_valid && head_start && head_block < last_block;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      purging    <= 1'b0;
      last_block <= 3'd7;
    end else begin
      if (purge)
        purging <= 1'b1;
      else if (purge_end || (apply && stage_start && stage_enable))
        purging <= 1'b0;
      if (fifo_pop && fifo_valid)
        last_block <= head_block;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_pending <= 1'b0;
      waiting       <= 1'b1;
      fifo_pop      <= 1'b0;
      fifo_skip     <= 1'b0;
      underflow     <= 1'b0;
      mismatch      <= 1'b0;
    end else begin
      fifo_pop  <= !early_restart && ((decide && (take || drop)) || early_drop
                                      || (flush && fifo_valid)
                                      || (purging && !purge && head_valid && !purge_end));
      fifo_skip <= early_restart;
      underflow <= decide && lost;
      mismatch  <= decide && wrong;
      if (decide) begin
        flush_pending <= flush;
        waiting       <= waiting_next;
      end else if (flush) begin
        flush_pending <= 1'b1;
      end
    end
  end

  // Delay line, x[0] newest. The decision is registered and the line moves
  // one cycle later, at sample phase 2.
  logic signed [15:0] line_i [TAPS];
  logic signed [15:0] line_q [TAPS];
  logic signed [15:0] new_i, new_q;
  logic               shift, shift_clear;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      shift       <= 1'b0;
      shift_clear <= 1'b0;
      new_i       <= '0;
      new_q       <= '0;
    end else if (decide) begin
      shift       <= carry;
      shift_clear <= clear;
      new_i       <= take ? fifo_data[31:16] : 16'sd0;
      new_q       <= take ? fifo_data[15:0]  : 16'sd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else if (sample_phase == 2'd2) begin
      if (shift) begin
        line_i[0] <= new_i;
        line_q[0] <= new_q;
        for (int k = 1; k < TAPS; k++) begin
          line_i[k] <= shift_clear ? 16'sd0 : line_i[k-1];
          line_q[k] <= shift_clear ? 16'sd0 : line_q[k-1];
        end
      end else if (shift_clear) begin
        for (int k = 0; k < TAPS; k++) begin
          line_i[k] <= '0;
          line_q[k] <= '0;
        end
      end
    end
  end

  // Stream flags, carried along with the sample period
  logic [3:0] first_pipe, running_pipe, enable_pipe;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      first_pipe   <= '0;
      running_pipe <= '0;
      enable_pipe  <= '0;
    end else if (decide) begin
      first_pipe   <= {first_pipe[2:0], searching && take};
      running_pipe <= {running_pipe[2:0], active_enable && !waiting_next};
      enable_pipe  <= {enable_pipe[2:0], active_enable};
    end
  end

  // Coefficient load. The word address is n / GROUP and the position within
  // the word group is n mod GROUP, found by a short restoring division. An
  // address past the largest bank lands in words 384 to 511, which are never
  // read.
  logic [11:0] load_rem;
  logic [8:0]  load_word;
  logic [3:0]  load_count;
  logic        load_busy, load_write, load_bank;
  logic [17:0] load_data;
  logic [12:0] load_trial;

  assign load_trial = {1'b0, load_rem} - 13'(GROUP << load_count);
  assign coef_ready = !load_busy && !load_write;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_busy  <= 1'b0;
      load_write <= 1'b0;
      load_count <= '0;
      load_rem   <= '0;
      load_word  <= '0;
      load_bank  <= 1'b0;
      load_data  <= '0;
    end else if (coef_we && coef_ready) begin
      load_busy  <= 1'b1;
      load_count <= 4'd8;
      load_rem   <= coef_addr;
      load_word  <= '0;
      load_bank  <= coef_bank;
      load_data  <= coef_data;
    end else if (load_busy) begin
      if (!load_trial[12]) begin
        load_rem <= load_trial[11:0];
        load_word[load_count] <= 1'b1;
      end
      if (load_count == 4'd0) begin
        load_busy  <= 1'b0;
        load_write <= 1'b1;
      end
      load_count <= load_count - 4'd1;
    end else begin
      load_write <= 1'b0;
    end
  end

  // Coefficient banks, one set of EBRs per bank, two coefficients per word
  logic [35:0] bank_word [2][WORDS];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      // Writes reach only a bank that is not being used, so a read that meets
      // a write on the same word is never used and needs no bypass logic.
      (* no_rw_check *)
      logic [35:0] memory [512];
      logic [35:0] read_word;
      logic        write_low, write_high;

      assign write_low  = load_write && load_bank == 1'(b) && load_rem[2:0] == 3'(2 * w);
      assign write_high = load_write && load_bank == 1'(b) && load_rem[2:0] == 3'(2 * w + 1);

      always_ff @(posedge core_clk) begin
        if (write_low)
          memory[load_word][17:0] <= load_data;
        if (write_high)
          memory[load_word][35:18] <= load_data;
        read_word <= memory[coef_read_addr];
      end

      assign bank_word[b][w] = read_word;
    end
  end

  // Operands for cycle c of a sample: taps x[c*GROUP + j]. The EBR output
  // is registered before the bank select because its clock-to-out alone
  // takes most of a 120 MHz cycle.
  logic [35:0]        coef_word [2][WORDS];
  logic               operand_bank;
  logic signed [17:0] tap_i [GROUP];
  logic signed [17:0] tap_q [GROUP];

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < WORDS; w++)
        coef_word[b][w] <= bank_word[b][w];
    if (sample_phase == 2'd2)
      operand_bank <= active_bank;
  end

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      case (sample_phase)
        2'd0: begin
          tap_i[j] = 18'(line_i[j]);
          tap_q[j] = 18'(line_q[j]);
        end
        2'd1: begin
          tap_i[j] = 18'(line_i[GROUP + j]);
          tap_q[j] = 18'(line_q[GROUP + j]);
        end
        default: begin
          tap_i[j] = 18'(line_i[2 * GROUP + j]);
          tap_q[j] = 18'(line_q[2 * GROUP + j]);
        end
      endcase
    end
  end

  // Products. Tap, coefficient and product registers are the DSP block's
  // own, so the I and Q multipliers of a tap need not sit next to each other.
  // The product is registered once more in the fabric so that the route from
  // the DSP site to the adder tree gets a cycle of its own.
  logic signed [35:0]              product_i [GROUP];
  logic signed [35:0]              product_q [GROUP];
  logic signed [PRODUCT_WIDTH-1:0] product_far_i [GROUP];
  logic signed [PRODUCT_WIDTH-1:0] product_far_q [GROUP];

  for (genvar j = 0; j < GROUP; j++) begin : g_tap
    logic signed [17:0] coefficient;

    assign coefficient = coef_word[operand_bank][j / 2][18 * (j % 2) +: 18];

    dbf_mult18 u_mult_i (
      .clk (core_clk),
      .a   (coefficient),
      .b   (tap_i[j]),
      .p   (product_i[j])
    );

    dbf_mult18 u_mult_q (
      .clk (core_clk),
      .a   (coefficient),
      .b   (tap_q[j]),
      .p   (product_q[j])
    );
  end

  // An 18 by 16 bit product fits PRODUCT_WIDTH, so the top bits only repeat the sign
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < GROUP; j++) begin
      product_far_i[j] <= product_i[j][PRODUCT_WIDTH-1:0];
      product_far_q[j] <= product_q[j][PRODUCT_WIDTH-1:0];
    end
  end

  // Adder tree, padded to eight terms. The last level is folded into the
  // accumulator to make room for the second product register.
  logic signed [ACC_WIDTH-1:0] term_i [8], term_q [8];
  logic signed [ACC_WIDTH-1:0] level1_i [4], level1_q [4];
  logic signed [ACC_WIDTH-1:0] level2_i [2], level2_q [2];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      term_i[n] = '0;
      term_q[n] = '0;
    end
    for (int n = 0; n < GROUP; n++) begin
      term_i[n] = ACC_WIDTH'(product_far_i[n]);
      term_q[n] = ACC_WIDTH'(product_far_q[n]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      level1_i[n] <= term_i[2 * n] + term_i[2 * n + 1];
      level1_q[n] <= term_q[2 * n] + term_q[2 * n + 1];
    end
    for (int n = 0; n < 2; n++) begin
      level2_i[n] <= level1_i[2 * n] + level1_i[2 * n + 1];
      level2_q[n] <= level1_q[2 * n] + level1_q[2 * n + 1];
    end
  end

  // Accumulate three cycles, rounding constant in the first
  localparam logic signed [ACC_WIDTH-1:0] HALF = ACC_WIDTH'(1) <<< 15;

  logic signed [ACC_WIDTH-1:0] sum_i, sum_q;

  always_ff @(posedge core_clk) begin
    if (sample_phase == 2'd2) begin
      sum_i <= HALF + level2_i[0] + level2_i[1];
      sum_q <= HALF + level2_q[0] + level2_q[1];
    end else begin
      sum_i <= sum_i + level2_i[0] + level2_i[1];
      sum_q <= sum_q + level2_q[0] + level2_q[1];
    end
  end

  // Round and saturate
  function automatic logic signed [15:0] saturate(input logic signed [ACC_WIDTH-17:0] value);
    if (value > 32767)
      return 16'sh7fff;
    else if (value < -32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid   <= 1'b0;
      out_i       <= '0;
      out_q       <= '0;
      out_first   <= 1'b0;
      out_running <= 1'b0;
    end else begin
      out_valid <= (sample_phase == 2'd2);
      // A disabled beam reads as zero even if its bank was never loaded
      if (sample_phase == 2'd2) begin
        out_i       <= enable_pipe[3] ? saturate(sum_i[ACC_WIDTH-1:16]) : '0;
        out_q       <= enable_pipe[3] ? saturate(sum_q[ACC_WIDTH-1:16]) : '0;
        out_first   <= first_pipe[3];
        out_running <= running_pipe[3];
      end
    end
  end

endmodule
