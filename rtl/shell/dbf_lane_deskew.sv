// Word deskew of the aligned lanes and assembly of the 32-bit slot.
// On start, the first lane sync pulse opens a window of MAX_SKEW cycles, and each lane records
// when its own pulse arrives. Every lane is then delayed to match the latest one. A lane that
// does not report inside the window is a deskew error. The slot count then marks every word that
// holds the second sync slot, so the deframer takes no sync pair from elsewhere in the block.
module dbf_lane_deskew #(
  parameter int LANES    = 8,
  parameter int MAX_SKEW = 8
) (
  input  logic                  clk,
  input  logic                  rst,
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
  logic [SKEW_BITS-1:0] latest;
  logic [LANES-1:0]     pulse;
  logic [5:0]           slot;

  // Delay lines, with the sync pulses registered alongside
  always_ff @(posedge clk) begin
    pulse <= sync_pulse;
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
    end else if (measuring) begin
      if (window_open || pulse != '0) begin
        window_open <= 1'b1;
        elapsed     <= elapsed + 1'b1;
        // Arrivals only grow, so the last one seen is the latest
        for (int l = 0; l < LANES; l++) begin
          if (pulse[l] && !arrived[l]) begin
            arrived[l] <= 1'b1;
            arrival[l] <= elapsed[SKEW_BITS-1:0];
            latest     <= elapsed[SKEW_BITS-1:0];
          end
        end
      end
      if (arrived == '1) begin
        measuring <= 1'b0;
        done      <= 1'b1;
        // The latest lane's second sync nibble was in the word a cycle ago, so the count runs
        // two ahead
        slot      <= 6'd2;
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
