// Word deskew of the aligned lanes and assembly of the 32-bit slot.
// In the frame search every lane reports each place that looks like a frame boundary, and we take
// the places where all lanes report one within MAX_SKEW cycles and the nibbles behind them form a
// header that fits the block. On start, the first lane sync pulse after MAX_SKEW quiet cycles
// opens a window of MAX_SKEW cycles, and each lane records when its own pulse arrives. Every lane
// is then delayed to match the latest one. A lane that does not report inside the window is a
// deskew error. The slot count then marks every word that holds the second sync slot, so the
// deframer takes no sync pair from elsewhere in the block.
module dbf_lane_deskew #(
  parameter int LANES    = 8,
  parameter int MAX_SKEW = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  search_restart,
  input  logic                  search_resume,
  input  logic                  search,
  input  logic [LANES-1:0]      boundary_seen,
  input  logic [LANES-1:0]      boundary_block0,
  input  logic [LANES-1:0][3:0] boundary_header,
  input  logic [LANES-1:0]      boundary_excluded,
  output logic                  take,
  output logic [LANES-1:0][3:0] take_age,
  input  logic                  start,
  input  logic [LANES-1:0][3:0] aligned,
  input  logic [LANES-1:0]      sync_pulse,
  output logic                  done,
  output logic                  error,
  output logic [4*LANES-1:0]    word,
  output logic                  sync_slot
);

  localparam int BLOCK_SLOTS = 40;
  localparam int SKEW_BITS = $clog2(MAX_SKEW);

  logic [3:0]           history [LANES][MAX_SKEW];
  logic [SKEW_BITS-1:0] arrival [LANES];
  logic [SKEW_BITS-1:0] delay   [LANES];
  logic [LANES-1:0]     arrived;
  logic [SKEW_BITS:0]   elapsed;
  logic                 measuring;
  logic                 window_open;
  logic [SKEW_BITS:0]   quiet;
  logic                 quiet_done;
  logic                 pulse_any;
  logic [SKEW_BITS-1:0] latest;
  logic [LANES-1:0]     pulse, pulse_seen;
  logic [5:0]           slot;

  // Frame search across the lanes
  // Lane 7 carries the block index and lanes 0 to 5 the beam counts, so a place is entered for a
  // lane only if that nibble fits a boundary of its kind, block 0 just passed or block 1. A kind
  // is taken when every lane holds an entry of it, with each lane's oldest entry, unless every
  // lane's entry is its place of the set that gave no good block. The
  // lanes start to report in the middle of any group, so nothing is taken until the reports of
  // their first MAX_SKEW cycles have left the window, because these could join the rest of one
  // group to another. The count covers the history refill, those cycles, the window and the two
  // registers in front of the decision.
  localparam int OBSERVE_START  = 2 * BLOCK_SLOTS + 2 * MAX_SKEW + 2;
  localparam int OBSERVE_RESUME = 2 * MAX_SKEW + 2;

  logic [MAX_SKEW-1:0] recent_kind [2][LANES];
  logic [MAX_SKEW-1:0] recent_excluded [LANES];
  logic [LANES-1:0]    header_fits;
  logic [LANES-1:0]    entry_kind [2];
  logic [6:0]          observe_count;
  logic                searching, taken;

  // Per lane and kind: present, and the oldest and newest entries with their age
  logic [LANES-1:0]    present [2];
  logic [2:0]          oldest_age [2][LANES];
  logic [LANES-1:0]    oldest_excluded [2];

  for (genvar l = 0; l < LANES; l++) begin : fit
    // Lane 6 holds frame number bits, and lane 7 one more, which no check uses
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0] header;
    // verilator lint_on UNUSEDSIGNAL

    assign header = boundary_header[l];

    if (l == 7) begin : index_lane
      assign header_fits[l] = header[3:1] == {2'b00, !boundary_block0[l]};
    end else if (l < 6) begin : count_lane
      assign header_fits[l] = header <= 4'd8;
    end else begin : frame_lane
      assign header_fits[l] = 1'b1;
    end

    assign entry_kind[0][l] = boundary_seen[l] && header_fits[l] && boundary_block0[l];
    assign entry_kind[1][l] = boundary_seen[l] && header_fits[l] && !boundary_block0[l];
  end

  assign searching = search && !taken && !search_restart && !search_resume;

  always_ff @(posedge clk) begin
    if (search_restart)     observe_count <= 7'(OBSERVE_START);
    else if (search_resume) observe_count <= 7'(OBSERVE_RESUME);
    else if (observe_count != '0) observe_count <= observe_count - 1'b1;
  end

  // Entries are only added while searching. Old ones shift out of the window before the count
  // above lets a search take anything, so the windows need no clear.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int kind = 0; kind < 2; kind++)
        recent_kind[kind][l] <= {recent_kind[kind][l][MAX_SKEW-2:0], entry_kind[kind][l] && searching};
      recent_excluded[l] <= {recent_excluded[l][MAX_SKEW-2:0], boundary_excluded[l]};
    end
  end

  function automatic logic [2:0] oldest_of(input logic [MAX_SKEW-1:0] entries);
    oldest_of = '0;
    for (int k = 0; k < MAX_SKEW; k++) if (entries[k]) oldest_of = 3'(k);
  endfunction

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int l = 0; l < LANES; l++) begin
        present[kind][l]         <= searching && recent_kind[kind][l] != '0;
        oldest_age[kind][l]      <= oldest_of(recent_kind[kind][l]);
        oldest_excluded[kind][l] <= recent_excluded[l][oldest_of(recent_kind[kind][l])];
      end
    end
  end

  // Decision on the registered summaries. A set is refused when every lane's entry is its place
  // of the set that gave no good block. The verdicts are registered once more, with the ages,
  // before the take.
  logic [1:0] oldest_ok;
  logic [2:0] oldest_age_seen [2][LANES];

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      oldest_ok[kind] <= present[kind] == '1 && oldest_excluded[kind] != '1;
      for (int l = 0; l < LANES; l++) begin
        oldest_age_seen[kind][l] <= oldest_age[kind][l];
      end
    end
  end

  // The lane reads the entry four cycles after it was made. The ages are loaded every cycle and
  // used only with the take.
  always_ff @(posedge clk) begin
    take <= 1'b0;
    if (rst || search_restart || search_resume) begin
      taken <= 1'b0;
    end else if (searching && observe_count == '0 && oldest_ok != '0) begin
      take  <= 1'b1;
      taken <= 1'b1;
    end

    for (int l = 0; l < LANES; l++) begin
      take_age[l] <= 4'(oldest_ok[0] ? oldest_age_seen[0][l] : oldest_age_seen[1][l]) + 4'd4;
    end
  end

  // Delay lines, with the sync pulses registered alongside, twice so that their OR has a
  // register of its own
  always_ff @(posedge clk) begin
    pulse      <= sync_pulse;
    pulse_seen <= pulse;
    pulse_any  <= pulse != '0;
    for (int l = 0; l < LANES; l++) begin
      history[l][0] <= aligned[l];
      for (int d = 1; d < MAX_SKEW; d++) history[l][d] <= history[l][d-1];
    end
  end

  // Arrival measurement and slot count
  always_ff @(posedge clk) begin
    error <= 1'b0;
    slot  <= (slot == 6'(BLOCK_SLOTS - 1)) ? '0 : slot + 1'b1;
    if (rst) begin
      measuring   <= 1'b0;
      window_open <= 1'b0;
      done        <= 1'b0;
      arrived     <= '0;
      elapsed     <= '0;
      latest      <= '0;
      slot        <= '0;
      for (int l = 0; l < LANES; l++) begin
        arrival[l] <= '0;
        delay[l]   <= '0;
      end
    end else if (start) begin
      measuring   <= 1'b1;
      window_open <= 1'b0;
      done        <= 1'b0;
      arrived     <= '0;
      elapsed     <= '0;
      quiet       <= '0;
      quiet_done  <= 1'b0;
    end else if (measuring) begin
      // The window opens only after MAX_SKEW cycles without a pulse, so that a start in the middle
      // of the lanes' pulses waits for the next block instead of failing
      if (!window_open && !quiet_done) begin
        quiet      <= pulse_any ? '0 : quiet + 1'b1;
        quiet_done <= !pulse_any && quiet == (SKEW_BITS + 1)'(MAX_SKEW - 1);
      end

      if (window_open || (pulse_any && quiet_done)) begin
        window_open <= 1'b1;
        elapsed     <= elapsed + 1'b1;
        // Arrivals only grow, so the last one seen is the latest
        for (int l = 0; l < LANES; l++) begin
          if (pulse_seen[l] && !arrived[l]) begin
            arrived[l] <= 1'b1;
            arrival[l] <= elapsed[SKEW_BITS-1:0];
            latest     <= elapsed[SKEW_BITS-1:0];
          end
        end
      end
      if (arrived == '1) begin
        measuring <= 1'b0;
        done      <= 1'b1;
        // The latest lane's second sync nibble was in the word two cycles ago, so the count runs
        // three ahead
        slot      <= 6'd3;
        for (int l = 0; l < LANES; l++) delay[l] <= latest - arrival[l];
      end else if (elapsed == (SKEW_BITS + 1)'(MAX_SKEW)) begin
        measuring <= 1'b0;
        error     <= 1'b1;
      end
    end
  end

  assign sync_slot = slot == '0;

  // Slot assembly, lane l carries bits 4l+3 down to 4l
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) word[4*l +: 4] <= history[l][delay[l]];
  end

endmodule
