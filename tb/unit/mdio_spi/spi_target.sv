// SPI target: records what it is sent, answers from a shift register and checks the pin timing
`timescale 1ns / 1ps
module spi_target #(
  parameter string NAME = "target",
  parameter int    CPOL = 0,
  parameter int    CPHA = 0,
  parameter real   SCLK_HIGH_NS = 25.0,
  parameter real   SCLK_LOW_NS = 25.0,
  parameter real   SETUP_NS = 5.0,
  parameter real   HOLD_NS = 5.0,
  parameter real   SELECT_SETUP_NS = 10.0,
  parameter real   SELECT_HOLD_NS = 10.0,
  parameter real   DESELECT_NS = 20.0,
  parameter real   OUTPUT_MIN_NS = 0.0,
  parameter real   OUTPUT_MAX_NS = 20.0
) (
  input  logic        sclk,
  input  logic        mosi,
  input  logic        cs_n,
  input  logic [63:0] response,
  output logic        drive,
  output logic        value
);

  int          errors = 0;
  int          transfers = 0;
  int          bit_count = 0;
  int          last_count = 0;
  logic [63:0] received = '0;
  logic [63:0] last_received = '0;
  logic [63:0] shift = '0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0.1f ns: %s SPI: %s", $realtime, NAME, text);
  endtask

  initial begin
    drive = 1'b0;
    value = 1'b1;
  end

  // The clock seen with its idle level at 0, so leading edges rise
  wire phase_clock = sclk ^ CPOL[0];

  realtime select_time = -1.0e9;
  realtime deselect_time = -1.0e9;
  realtime lead_time = -1.0e9;
  realtime trail_time = -1.0e9;
  realtime mosi_change = -1.0e9;
  realtime sampled_at = -1.0e9;
  int      output_generation = 0;

  // A new bit holds the old one up to the minimum output delay and the wrong one up to the
  // maximum, so a controller that samples early reads a wrong bit.
  task automatic present(input logic next_value);
    automatic int generation = ++output_generation;
    fork
      begin
        #(OUTPUT_MIN_NS);
        if (generation == output_generation && !cs_n) begin
          drive = 1'b1;
          value = ~next_value;
        end
        #(OUTPUT_MAX_NS - OUTPUT_MIN_NS);
        if (generation == output_generation && !cs_n) begin
          drive = 1'b1;
          value = next_value;
        end
      end
    join_none
  endtask

  task automatic sample();
    if ($realtime - mosi_change < SETUP_NS)
      fail($sformatf("MOSI setup %0.1f ns", $realtime - mosi_change));
    if (bit_count < 64) received[63 - bit_count] = mosi;
    bit_count++;
    sampled_at = $realtime;
  endtask

  task automatic shift_out();
    present(shift[63]);
    shift = {shift[62:0], 1'b0};
  endtask

  // Selection
  always @(negedge cs_n) begin
    if (sclk !== CPOL[0]) fail("SCLK not at its idle level when selected");
    if ($realtime - deselect_time < DESELECT_NS)
      fail($sformatf("deselected for only %0.1f ns", $realtime - deselect_time));
    select_time = $realtime;
    bit_count = 0;
    received = '0;
    shift = response;
    if (CPHA == 0) shift_out();
  end

  always @(posedge cs_n) begin
    if ($time > 0) begin
      if (sclk !== CPOL[0]) fail("SCLK not at its idle level when deselected");
      if ($realtime - trail_time < SELECT_HOLD_NS && bit_count > 0)
        fail($sformatf("select hold %0.1f ns", $realtime - trail_time));
      deselect_time = $realtime;
      last_received = received;
      last_count = bit_count;
      transfers++;
    end
    ++output_generation;
    drive = 1'b0;
    value = 1'b1;
  end

  // Clock edges, only while selected
  always @(posedge phase_clock) if (!cs_n) begin
    if (bit_count == 0 && $realtime - select_time < SELECT_SETUP_NS)
      fail($sformatf("select setup %0.1f ns", $realtime - select_time));
    if ($realtime - trail_time < (CPOL == 0 ? SCLK_LOW_NS : SCLK_HIGH_NS) && bit_count > 0)
      fail($sformatf("SCLK %s for %0.1f ns", CPOL == 0 ? "low" : "high", $realtime - trail_time));
    lead_time = $realtime;
    if (CPHA == 0) sample();
    else shift_out();
  end

  always @(negedge phase_clock) if (!cs_n) begin
    if ($realtime - lead_time < (CPOL == 0 ? SCLK_HIGH_NS : SCLK_LOW_NS))
      fail($sformatf("SCLK %s for %0.1f ns", CPOL == 0 ? "high" : "low", $realtime - lead_time));
    trail_time = $realtime;
    if (CPHA == 0) shift_out();
    else sample();
  end

  always @(mosi) begin
    mosi_change = $realtime;
    if (!cs_n && $realtime - sampled_at < HOLD_NS)
      fail($sformatf("MOSI changed %0.1f ns after the sampling edge", $realtime - sampled_at));
  end

endmodule
