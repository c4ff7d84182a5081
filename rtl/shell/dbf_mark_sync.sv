// Crossing of the block marker and link status into core_clk.
// The marker toggles a link-side flop that is sampled on both edges of core_clk. Both chains
// should see a marker exactly every 30 core cycles, and a chain that ever misses that spacing is
// sampling close to its own edge. We use the rising-edge chain unless it has been seen to wander,
// then the falling-edge chain, which registers such a marker on the later of the two candidate
// cycles every time. The chain choice is kept until the link loses lock.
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
  output logic       link_in_reset
);

  localparam int BLOCK_CORE_CYCLES = 30;
  localparam int STOP_CYCLES = 6;

  // Link side
  logic       mark_toggle;
  logic [7:0] mark_fields;
  // verilator lint_off PROCASSINIT
  logic [1:0] clock_divider = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      mark_toggle <= 1'b0;
      mark_fields <= '0;
    end else if (link_mark) begin
      mark_toggle <= ~mark_toggle;
      mark_fields <= {link_index, link_frame_lsb};
    end
  end

  always_ff @(posedge link_clk) clock_divider <= clock_divider + 1'b1;

  // Both edge chains
  (* async_reg = "true" *) logic rise_first, rise_second;
  (* async_reg = "true" *) logic fall_first, fall_second;
  logic rise_last, fall_last;
  logic rise_event, fall_event;

  always_ff @(posedge core_clk) begin
    rise_first  <= mark_toggle;
    rise_second <= rise_first;
    rise_last   <= rise_second;
  end

  always_ff @(negedge core_clk) fall_first <= mark_toggle;

  always_ff @(posedge core_clk) begin
    fall_second <= fall_first;
    fall_last   <= fall_second;
  end

  assign rise_event = rise_second ^ rise_last;
  assign fall_event = fall_second ^ fall_last;

  // Spacing check of each chain
  logic [4:0] block_phase;
  logic [4:0] rise_phase;
  logic       rise_seen;
  logic       rise_wandered;
  logic       locked_sync;
  logic       selected_event;

  always_ff @(posedge core_clk) begin
    if (core_rst || !link_locked_core) begin
      block_phase   <= '0;
      rise_phase    <= '0;
      rise_seen     <= 1'b0;
      rise_wandered <= 1'b0;
    end else begin
      block_phase <= (block_phase == 5'(BLOCK_CORE_CYCLES - 1)) ? '0 : block_phase + 1'b1;
      if (rise_event) begin
        rise_seen  <= 1'b1;
        rise_phase <= block_phase;
        if (rise_seen && rise_phase != block_phase) rise_wandered <= 1'b1;
      end
    end
  end

  assign selected_event  = rise_wandered ? fall_event : rise_event;

  // Marker fields were registered with the toggle and have been stable for over a core cycle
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
  logic rst_sync;
  logic divider_msb, divider_msb_last;
  logic [2:0] quiet_cycles;
  logic       link_stopped;

  dbf_sync_pulse bad_crossing (
    .source_clk(link_clk), .source_pulse(link_bad), .dest_clk(core_clk), .dest_pulse(bad_pulse)
  );

  dbf_sync_bits #(.WIDTH(3), .STAGES(2)) level_crossing (
    .clk(core_clk),
    .async_in({link_locked, link_rst, clock_divider[1]}),
    .sync_out({locked_sync, rst_sync, divider_msb})
  );

  // A link clock that stops for STOP_CYCLES core cycles counts as lost
  always_ff @(posedge core_clk) begin
    divider_msb_last <= divider_msb;
    if (core_rst || divider_msb != divider_msb_last) begin
      quiet_cycles <= '0;
      link_stopped <= 1'b0;
    end else if (quiet_cycles == 3'(STOP_CYCLES)) begin
      link_stopped <= 1'b1;
    end else begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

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
