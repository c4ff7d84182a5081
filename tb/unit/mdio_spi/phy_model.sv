// Clause 22 PHY: register file and management-interface timing as the PHY sees its pins
`timescale 1ns / 1ps
module phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1,

  // Assumed figures of a typical gigabit PHY data sheet, equal to the IEEE 802.3 clause 22.3.4
  // limits: MDC period, high and low time, MDIO setup and hold at the PHY, and the PHY's MDIO
  // output delay after the rising MDC edge (minimum and maximum).
  parameter real MDC_PERIOD_NS = 400.0,
  parameter real MDC_HIGH_NS = 160.0,
  parameter real MDC_LOW_NS = 160.0,
  parameter real SETUP_NS = 10.0,
  parameter real HOLD_NS = 10.0,
  parameter real OUTPUT_MIN_NS = 0.0,
  parameter real OUTPUT_MAX_NS = 300.0
) (
  input  logic reset_n,
  input  logic mdc,
  input  logic mdio,
  input  logic host_drive,
  output logic drive,
  output logic value
);

  // Register file
  localparam logic [15:0] ID1 = 16'h0022;
  localparam logic [15:0] ID2 = 16'h1622;
  localparam logic [31:0] READ_ONLY = 32'h0000_800E;

  logic [15:0] registers [32];

  task automatic reset_registers();
    for (int r = 0; r < 32; r++) registers[r] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h7949;
    registers[2] = ID1;
    registers[3] = ID2;
    registers[4] = 16'h01E1;
    registers[9] = 16'h0300;
    registers[15] = 16'h3000;
  endtask

  initial reset_registers();

  // Counters for the testbench
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int          frames = 0;
  int          preamble = 0;
  logic [4:0]  last_register = '0;
  logic [15:0] last_data = '0;
  logic        last_was_read = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0.1f ns: PHY: %s", $realtime, text);
  endtask

  // MDC widths
  realtime mdc_rise = -1.0e9;
  realtime mdc_fall = -1.0e9;

  always @(posedge mdc) begin
    if ($realtime - mdc_fall < MDC_LOW_NS)
      fail($sformatf("MDC low for %0.1f ns", $realtime - mdc_fall));
    if ($realtime - mdc_rise < MDC_PERIOD_NS)
      fail($sformatf("MDC period %0.1f ns", $realtime - mdc_rise));
    mdc_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - mdc_rise < MDC_HIGH_NS)
      fail($sformatf("MDC high for %0.1f ns", $realtime - mdc_rise));
    mdc_fall = $realtime;
  end

  // Setup and hold of the bits the PHY samples
  realtime mdio_change = -1.0e9;
  realtime sampled_at = -1.0e9;

  always @(mdio) begin
    mdio_change = $realtime;
    if ($realtime - sampled_at < HOLD_NS)
      fail($sformatf("MDIO changed %0.1f ns after the MDC edge that sampled it", $realtime - sampled_at));
  end

  // Frame decoder, one step per rising MDC edge
  typedef enum logic [2:0] {PREAMBLE, START, OPCODE, PHY_ADDRESS, REG_ADDRESS, TURNAROUND, DATA} field_t;

  field_t      field = PREAMBLE;
  int          ones = 0;
  int          bit_count = 0;
  logic        is_read = 1'b0;
  logic [1:0]  opcode = '0;
  logic [4:0]  phy_address = '0;
  logic [4:0]  register_address = '0;
  logic [15:0] shift = '0;
  logic        answering = 1'b0;
  int          skip = 0;
  int          answer_bit = 0;
  logic [15:0] answer = '0;

  initial begin
    drive = 1'b0;
    value = 1'b1;
  end

  task automatic sample(output logic bit_value);
    if ($realtime - mdio_change < SETUP_NS)
      fail($sformatf("MDIO setup %0.1f ns before MDC", $realtime - mdio_change));
    if (!host_drive)
      fail($sformatf("controller not driving MDIO in %s", field.name()));
    bit_value = mdio;
    sampled_at = $realtime;
  endtask

  // A driven bit holds the previous value up to the minimum output delay and the wrong value up
  // to the maximum, so a controller that samples early reads a wrong bit.
  int generation = 0;

  task automatic present(input logic next_drive, input logic next_value);
    automatic int mine = generation;
    fork
      begin
        #(OUTPUT_MIN_NS);
        if (next_drive && mine == generation) begin
          drive = 1'b1;
          value = ~next_value;
        end
        #(OUTPUT_MAX_NS - OUTPUT_MIN_NS);
        if (mine == generation) begin
          drive = next_drive;
          value = next_drive ? next_value : 1'b1;
        end
      end
    join_none
  endtask

  always @(negedge reset_n) begin
    generation++;
    reset_registers();
    field = PREAMBLE;
    ones = 0;
    skip = 0;
    answering = 1'b0;
    drive = 1'b0;
    value = 1'b1;
  end

  always @(posedge mdc) if (reset_n) begin
    logic b;

    // Another PHY's answer, then our own: turnaround 0 and 16 data bits, then release
    if (skip > 0) begin
      skip--;
    end else if (answering) begin
      if (host_drive) fail("controller drives MDIO while the PHY answers");
      if (answer_bit == 0) present(1'b1, 1'b0);
      else if (answer_bit <= 16) present(1'b1, answer[16 - answer_bit]);
      else begin
        present(1'b0, 1'b1);
        answering = 1'b0;
        reads++;
      end
      answer_bit++;
    end else begin
      case (field)
        PREAMBLE: begin
          // The pull-up gives ones while the line is released, so only a driven zero ends it
          if (host_drive) sample(b);
          else b = mdio;
          if (b === 1'b1) ones++;
          else begin
            if (ones < 32) fail($sformatf("start after %0d preamble bits", ones));
            else begin
              field = START;
              preamble = ones;
              frames++;
            end
            ones = 0;
          end
        end
        START: begin
          sample(b);
          if (b !== 1'b1) begin
            fail("start field is not 01");
            field = PREAMBLE;
          end else begin
            field = OPCODE;
            bit_count = 0;
          end
          ones = 0;
        end
        OPCODE: begin
          sample(b);
          opcode = {opcode[0], b};
          if (++bit_count == 2) begin
            if (opcode != 2'b10 && opcode != 2'b01) begin
              fail($sformatf("opcode %b", opcode));
              field = PREAMBLE;
            end else begin
              is_read = opcode == 2'b10;
              field = PHY_ADDRESS;
              bit_count = 0;
            end
          end
        end
        PHY_ADDRESS: begin
          sample(b);
          phy_address = {phy_address[3:0], b};
          if (++bit_count == 5) begin
            field = REG_ADDRESS;
            bit_count = 0;
          end
        end
        REG_ADDRESS: begin
          sample(b);
          register_address = {register_address[3:0], b};
          if (++bit_count == 5) begin
            field = TURNAROUND;
            bit_count = 0;
          end
        end
        TURNAROUND: begin
          if (is_read) begin
            // First turnaround bit: the controller has let go and the PHY starts next edge
            if (host_drive) fail("controller still drives MDIO in the first turnaround bit");
            field = PREAMBLE;
            skip = 17;
            if (phy_address == ADDRESS) begin
              skip = 0;
              answering = 1'b1;
              answer = registers[register_address];
              answer_bit = 0;
              last_register = register_address;
              last_data = answer;
              last_was_read = 1'b1;
              present(1'b1, 1'b0);
              answer_bit = 1;
            end
          end else begin
            sample(b);
            if (b !== (bit_count == 0 ? 1'b1 : 1'b0)) fail("write turnaround is not 10");
            if (++bit_count == 2) begin
              field = DATA;
              bit_count = 0;
            end
          end
        end
        DATA: begin
          sample(b);
          shift = {shift[14:0], b};
          if (++bit_count == 16) begin
            if (phy_address == ADDRESS) begin
              if (!READ_ONLY[register_address]) registers[register_address] = shift;
              last_register = register_address;
              last_data = shift;
              last_was_read = 1'b0;
              writes++;
            end
            field = PREAMBLE;
          end
        end
        default: field = PREAMBLE;
      endcase
    end
  end

endmodule
