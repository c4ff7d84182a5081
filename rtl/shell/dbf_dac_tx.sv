// DAC output interface: crossing from core_clk and the 16 data lanes and frame-clock lane.
// The DAC divider leaves reset at a fixed sample_phase with its edge clock stopped, and the edge
// clock is started two core cycles later, so dac_clk has the same phase against the sample grid
// on every start.
// Samples then pass through a small ring buffer whose write slot (core_clk) and read slot
// (dac_clk) both count output samples from that start, so the crossing has a fixed delay of
// READ_LAG samples and needs no pointer synchronization. Writing starts with the last sample
// period of the hold, and that sample is the first that the lanes send, so every sample the
// crossing takes leaves at its slot and none from before the reset does.
module dbf_dac_tx #(
  parameter int ANTENNAS      = 8,
  parameter int START_SAMPLES = 8,
  parameter int READ_LAG      = 2
) (
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic [1:0]                  sample_phase,
  input  logic                        out_valid,
  input  logic [ANTENNAS-1:0][31:0]   out_data,
  output logic                        divider_rst,
  output logic                        eclk_stop,
  output logic                        running,

  input  logic                        dac_eclk,
  input  logic                        dac_clk,
  output logic [2*ANTENNAS-1:0]       dac_data_pad,
  output logic                        dac_fclk_pad
);

  localparam int SLOT_BITS = 3;
  localparam int LANES     = 2 * ANTENNAS;

  // Start sequence in core_clk
  typedef enum logic [1:0] {HOLD, RELEASE, START, RUN} start_state_t;

  start_state_t   start_state;
  logic [3:0]     start_count;
  logic [SLOT_BITS-1:0] write_slot;
  logic           accepting;

  assign accepting = start_state != HOLD || start_count == 4'(START_SAMPLES - 1);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_state <= HOLD;
      start_count <= '0;
      divider_rst <= 1'b1;
      running     <= 1'b0;
      write_slot  <= SLOT_BITS'(-READ_LAG - 1);
    end else if (sample_phase == 2'd2) begin
      // The divider reset loads a value of the state instead of a constant 0, because a
      // constant input would be packed with a ground LUT outside the shell and escape the
      // shell placement lock
      divider_rst <= start_state == HOLD;

      if (accepting) write_slot <= write_slot + 1'b1;

      case (start_state)
        HOLD: begin
          start_count <= start_count + 1'b1;
          if (start_count == 4'(START_SAMPLES - 1)) start_state <= RELEASE;
        end
        RELEASE: start_state <= START;
        START: begin
          running     <= 1'b1;
          start_state <= RUN;
        end
        RUN: ;
        default: start_state <= HOLD;
      endcase
    end
  end

  // Edge clock release
  // STOP is released on the core_clk edge at the end of sample_phase 1, which the PLL places on
  // a dac_eclk edge (VCO cycle 18 of 24). Clock to out and route then put the release well inside
  // the next edge clock period, whereas the sample_phase 2 edge sits 1.4 ns before a dac_eclk edge
  // and let the release race it. The edge clock now starts one dac_clk period earlier, which the
  // fourth stage of the DAC reset synchronizer takes back.
  always_ff @(posedge core_clk)
    if (core_rst)                                           eclk_stop <= 1'b1;
    else if (start_state == START && sample_phase == 2'd1) eclk_stop <= 1'b0;

  // Ring buffer
  logic [32*ANTENNAS-1:0] ring [1 << SLOT_BITS];

  always_ff @(posedge core_clk)
    if (accepting && out_valid) ring[write_slot] <= out_data;

  // DAC side, released a fixed number of dac_clk edges after the divider starts
  // The serializers take this reset on their asynchronous reset pins
  // verilator lint_off SYNCASYNCNET
  logic                   dac_rst;
  // verilator lint_on SYNCASYNCNET
  logic [1:0]             dac_phase;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [32*ANTENNAS-1:0] current;
  logic [LANES-1:0][3:0]  lane_bits;
  logic [3:0]             frame_bits;

  dbf_reset_sync #(.STAGES(4)) dac_reset (
    .clk(dac_clk), .async_rst(divider_rst), .sync_rst(dac_rst)
  );

  // The first sample is loaded during the reset from the slot written in the last period of the
  // hold, which is written more than a sample period before the edge clock starts
  always_ff @(posedge dac_clk) begin
    if (dac_rst) begin
      dac_phase <= '0;
      read_slot <= SLOT_BITS'(-READ_LAG - 1);
      current   <= ring[read_slot];
    end else begin
      dac_phase <= dac_phase + 1'b1;
      if (dac_phase == 2'd0) read_slot <= read_slot + 1'b1;
      if (dac_phase == 2'd3) current <= ring[read_slot];
    end
  end

  // Four bits per lane per dac_clk cycle, MSB first; the frame clock is high for the first eight
  always_ff @(posedge dac_clk) begin
    if (dac_rst) begin
      lane_bits  <= '0;
      frame_bits <= '0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++) begin
        lane_bits[2*a]   <= current[32*a + 16 + int'({~dac_phase, 2'b00}) +: 4];
        lane_bits[2*a+1] <= current[32*a + int'({~dac_phase, 2'b00}) +: 4];
      end
      frame_bits <= dac_phase[1] ? 4'b0000 : 4'b1111;
    end
  end

  // Serializers, D0 leaves first
  for (genvar l = 0; l < LANES; l++) begin : lane
    ODDRX2F serializer (
      .SCLK(dac_clk),
      .ECLK(dac_eclk),
      .RST(dac_rst),
      .D0(lane_bits[l][3]),
      .D1(lane_bits[l][2]),
      .D2(lane_bits[l][1]),
      .D3(lane_bits[l][0]),
      .Q(dac_data_pad[l])
    );
  end

  ODDRX2F frame_serializer (
    .SCLK(dac_clk),
    .ECLK(dac_eclk),
    .RST(dac_rst),
    .D0(frame_bits[3]),
    .D1(frame_bits[2]),
    .D2(frame_bits[1]),
    .D3(frame_bits[0]),
    .Q(dac_fclk_pad)
  );

endmodule
