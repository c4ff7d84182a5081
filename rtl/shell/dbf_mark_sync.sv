// Crossing of the block marker and link status into core_clk.
// The link side toggles a flop for each marker, and a copy of the toggle three link cycles later
// lands a quarter of a core period further on, because four link cycles are three core cycles.
// Both are sampled on both edges of core_clk. The edge that first sees the late copy tells which
// quarter of the core period the toggle lies in, and we register the marker in the chain whose
// sampling edge is at least a quarter period away from it.
module dbf_mark_sync (
  input  logic       link_clk,
  input  logic       link_rst,
  input  logic       link_mark,
  input  logic [2:0] link_index,
  input  logic [4:0] link_frame_lsb,
  input  logic       link_bad,
  input  logic       link_locked,

  input  logic       core_clk,
  input  logic       core_rst,
  output logic       blk_mark,
  output logic [2:0] blk_index,
  output logic [4:0] blk_frame_lsb,
  output logic       link_bad_core,
  output logic       link_locked_core,
  output logic       link_in_reset,

  output logic       mark_chain,
  output logic [1:0] mark_quarter,
  output logic       mark_moved
);

  localparam int STOP_CYCLES  = 6;
  localparam int PAUSE_CYCLES = 3;
  localparam int HOLD_CYCLES  = 31;

  // Link side. The toggle has no reset, because a link reset that cleared it would give the core
  // a marker, which the frame timer compares also while the link is not locked.
  // verilator lint_off PROCASSINIT
  logic       mark_toggle = 1'b0;
  logic [7:0] mark_fields = '0;
  logic [1:0] clock_divider = '0;
  logic [2:0] toggle_delay = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge link_clk) begin
    if (link_mark) begin
      mark_toggle <= ~mark_toggle;
      mark_fields <= {link_index, link_frame_lsb};
    end
  end

  always_ff @(posedge link_clk) clock_divider <= clock_divider + 1'b1;

  // Late copy, 25 ns after the toggle and 2.78 ns later against the core grid, without a reset
  // like the toggle
  always_ff @(posedge link_clk) toggle_delay <= {toggle_delay[1:0], mark_toggle};

  // Samples on both edges
  logic rise_sample, fall_sample, late_rise_sample, late_fall_sample;

  dbf_sample_flop #(.FALLING(1'b0)) rise_sampler (
    .clk(core_clk), .d(mark_toggle), .q(rise_sample)
  );

  dbf_sample_flop #(.FALLING(1'b1)) fall_sampler (
    .clk(core_clk), .d(mark_toggle), .q(fall_sample)
  );

  dbf_sample_flop #(.FALLING(1'b0)) late_rise_sampler (
    .clk(core_clk), .d(toggle_delay[2]), .q(late_rise_sample)
  );

  dbf_sample_flop #(.FALLING(1'b1)) late_fall_sampler (
    .clk(core_clk), .d(toggle_delay[2]), .q(late_fall_sample)
  );

  // Every sample gets a whole core cycle to resolve on its own edge before any logic reads it
  (* async_reg = "true" *) logic rise_resolved, fall_resolved, late_rise_resolved, late_fall_resolved;
  logic fall_held, late_fall_held;
  logic rise_last, fall_last, late_rise_last;

  always_ff @(negedge core_clk) begin
    fall_resolved      <= fall_sample;
    late_fall_resolved <= late_fall_sample;
  end

  always_ff @(posedge core_clk) begin
    rise_resolved      <= rise_sample;
    late_rise_resolved <= late_rise_sample;
    fall_held          <= fall_resolved;
    late_fall_held     <= late_fall_resolved;
    rise_last          <= rise_resolved;
    fall_last          <= fall_held;
    late_rise_last     <= late_rise_resolved;
  end

  // Events of both chains
  // After core edge k, a rise event stands for a toggle between edges k-2 and k-1, and a fall
  // event for one between the falling edges k-2.5 and k-1.5. The chains agree for a toggle in
  // the first half of a core period and the falling chain is one cycle later in the second half.
  logic rise_event, fall_event, first_half;

  assign rise_event = rise_resolved ^ rise_last;
  assign fall_event = fall_held ^ fall_last;
  assign first_half = fall_held ^ rise_last;

  // Quarter of the toggle, from the edge that first sees the late copy
  logic late_event, late_first_falling;

  assign late_event         = late_rise_resolved ^ late_rise_last;
  assign late_first_falling = late_fall_held ^ late_rise_last;

  // Markers held back across a pause
  // The deframer's marker register keeps its value while link_clk is stopped, and the toggle takes
  // it on the first edge after the clock returns. Such a marker, and any other that was in the
  // link pipeline during the pause, would reach the core late, so we drop every marker from a
  // pause or a link reset until HOLD_CYCLES after it, which outlasts the pipeline from the pins.
  logic       marker_open;

  // Chain choice, made on every marker while the link is not locked and kept through the lock.
  // The frame timer aligns on the first marker of a lock, so the choice in use then is the one
  // measured on the markers before it.
  // verilator lint_off PROCASSINIT
  logic       use_falling = 1'b0;
  logic       marker_first_half = 1'b0;
  logic [1:0] quarter = '0;
  logic       phase_moved = 1'b0;
  // verilator lint_on PROCASSINIT
  logic       selected_event;

  always_ff @(posedge core_clk) begin
    if (rise_event) marker_first_half <= first_half;

    if (late_event && marker_open) begin
      quarter <= {!marker_first_half, !late_first_falling};
      if (!link_locked_core) use_falling <= late_first_falling;
    end

    if (!link_locked_core)                                                   phase_moved <= 1'b0;
    else if (late_event && marker_open && late_first_falling != use_falling) phase_moved <= 1'b1;
  end

  assign selected_event = (use_falling ? fall_event : rise_event) && marker_open;

  assign mark_chain   = use_falling;
  assign mark_quarter = quarter;
  assign mark_moved   = phase_moved;

  // The marker fields were registered with the toggle, at least two core cycles before this
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blk_mark      <= 1'b0;
      blk_index     <= '0;
      blk_frame_lsb <= '0;
    end else begin
      blk_mark <= selected_event;
      if (selected_event) {blk_index, blk_frame_lsb} <= mark_fields;
    end
  end

  // Status crossing
  logic bad_pulse;
  logic locked_sync, rst_sync;
  logic divider_msb;
  // verilator lint_off PROCASSINIT
  logic       divider_msb_last = 1'b0;
  logic [2:0] quiet_cycles = '0;
  logic       link_stopped = 1'b0;
  logic [4:0] hold_count = 5'(HOLD_CYCLES);
  // verilator lint_on PROCASSINIT

  dbf_sync_pulse bad_crossing (
    .source_clk(link_clk), .source_pulse(link_bad), .dest_clk(core_clk), .dest_pulse(bad_pulse)
  );

  dbf_sync_bits #(.WIDTH(3), .STAGES(2)) level_crossing (
    .clk(core_clk),
    .async_in({link_locked, link_rst, clock_divider[1]}),
    .sync_out({locked_sync, rst_sync, divider_msb})
  );

  // A link clock that stops for STOP_CYCLES core cycles counts as lost. The watch and the marker
  // hold below run through a core reset, because the chain is chosen again on the markers that
  // come in the reset, and a pause that ends in it must still hold back the markers behind it.
  always_ff @(posedge core_clk) begin
    divider_msb_last <= divider_msb;
    if (divider_msb != divider_msb_last) begin
      quiet_cycles <= '0;
      link_stopped <= 1'b0;
    end else if (quiet_cycles == 3'(STOP_CYCLES)) begin
      link_stopped <= 1'b1;
    end else begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  // The divider's top bit changes every 1.5 core cycles, so it stays unchanged for at most three
  // samples. A fourth means a pause, and every pause of 28 ns or more gives one. A shorter pause
  // delays a marker by less than the one sample that the frame timer allows either way.
  always_ff @(posedge core_clk) begin
    if (rst_sync || link_stopped || quiet_cycles >= 3'(PAUSE_CYCLES)) hold_count <= 5'(HOLD_CYCLES);
    else if (hold_count != '0)                                        hold_count <= hold_count - 1'b1;
  end

  assign marker_open = hold_count == '0;

  // Any fall of the lock as seen here (stopped clock, link reset or lost lock) also counts as bad
  logic locked_next;

  assign locked_next = locked_sync && !link_stopped && !rst_sync;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_bad_core    <= 1'b0;
      link_locked_core <= 1'b0;
      link_in_reset    <= 1'b1;
    end else begin
      link_bad_core    <= bad_pulse || (link_locked_core && !locked_next);
      link_locked_core <= locked_next;
      link_in_reset    <= rst_sync || link_stopped;
    end
  end

endmodule
