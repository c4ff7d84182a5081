// MDIO and SPI controllers with their I/O registers, against two PHYs and two SPI targets
`timescale 1ns / 1ps
module tb_mdio_spi;

  localparam int MDIO = 0;
  localparam int SPI = 1;
  localparam real CYCLE_NS = 8.0;

  localparam logic [19:0] MDIO_COMMAND = 20'h00030;
  localparam logic [19:0] MDIO_STATUS = 20'h00031;
  localparam logic [19:0] SPI_CONTROL = 20'h00038;
  localparam logic [19:0] SPI_DATA = 20'h00039;
  localparam logic [19:0] SPI_STATUS = 20'h0003A;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] BAD_ADDRESS = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  // Design figures of the specification
  localparam real MDC_HALF_NS = 400.0;
  localparam real MDIO_BUSY_NS = 52000.0;
  localparam real SPI_HALF_NS = 80.0;

  logic mgmt_clk = 1'b0;
  logic mgmt_rst = 1'b1;

  always #(CYCLE_NS / 2) mgmt_clk = ~mgmt_clk;

  // Device buses
  logic [1:0]       bus_start = '0;
  logic [1:0]       bus_write = '0;
  logic [19:0]      bus_address [2];
  logic [31:0]      bus_wdata [2];
  logic [1:0]       bus_done;
  logic [31:0]      bus_rdata [2];
  logic [1:0]       bus_status [2];

  initial
    for (int u = 0; u < 2; u++) begin
      bus_address[u] = '0;
      bus_wdata[u] = '0;
    end

  // Controllers and their pins
  logic mdc, mdio_out, mdio_release, mdio_in;
  logic sclk, mosi, miso;
  logic [1:0] cs_n;
  logic phy_starting = 1'b0;
  dbf_mdio mdio_unit (
    .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
    .start(bus_start[MDIO]), .write(bus_write[MDIO]), .address(bus_address[MDIO]), .wdata(bus_wdata[MDIO]),
    .done(bus_done[MDIO]), .rdata(bus_rdata[MDIO]), .status(bus_status[MDIO]),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_release(mdio_release), .mdio_in(mdio_in),
    .phy_starting(phy_starting)
  );

  dbf_spi spi_unit (
    .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
    .start(bus_start[SPI]), .write(bus_write[SPI]), .address(bus_address[SPI]), .wdata(bus_wdata[SPI]),
    .done(bus_done[SPI]), .rdata(bus_rdata[SPI]), .status(bus_status[SPI]),
    .sclk(sclk), .mosi(mosi), .cs_n(cs_n), .miso(miso)
  );

  wire  phy_mdio;
  logic phy_mdc, spi_sclk, spi_mosi, dac_spi_cs_n, clk_spi_cs_n, spi_miso;

  dbf_control_pins pins (
    .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_release(mdio_release), .mdio_in(mdio_in),
    .sclk(sclk), .mosi(mosi), .cs_n(cs_n), .miso(miso),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .spi_sclk(spi_sclk), .spi_mosi(spi_mosi),
    .dac_spi_cs_n(dac_spi_cs_n), .clk_spi_cs_n(clk_spi_cs_n), .spi_miso(spi_miso)
  );

  // PHYs: address 1 answers as late as IEEE 802.3 allows, address 18 at once
  logic phy_reset_n = 1'b1;
  logic slow_drive, slow_value, fast_drive, fast_value;
  wire  host_drive = pins.mdio_pad.T === 1'b0;

  pullup (phy_mdio);
  assign phy_mdio = slow_drive ? slow_value : 1'bz;
  assign phy_mdio = fast_drive ? fast_value : 1'bz;

  phy_model #(.ADDRESS(5'd1), .OUTPUT_MIN_NS(0.0), .OUTPUT_MAX_NS(300.0)) slow_phy (
    .reset_n(phy_reset_n), .mdc(phy_mdc), .mdio(phy_mdio), .host_drive(host_drive),
    .drive(slow_drive), .value(slow_value)
  );

  phy_model #(.ADDRESS(5'd18), .OUTPUT_MIN_NS(0.0), .OUTPUT_MAX_NS(0.0)) fast_phy (
    .reset_n(phy_reset_n), .mdc(phy_mdc), .mdio(phy_mdio), .host_drive(host_drive),
    .drive(fast_drive), .value(fast_value)
  );

  // SPI targets with the assumed figures of the timing budget
  logic [63:0] dac_response = '0;
  logic [63:0] clock_response = '0;
  logic        dac_drive, dac_value, clock_drive, clock_value;
  logic        miso_quiet = 1'b0;

  spi_target #(.NAME("DAC"), .SCLK_HIGH_NS(40.0), .SCLK_LOW_NS(40.0), .SETUP_NS(10.0), .HOLD_NS(10.0),
               .SELECT_SETUP_NS(20.0), .SELECT_HOLD_NS(20.0), .DESELECT_NS(50.0),
               .OUTPUT_MIN_NS(0.0), .OUTPUT_MAX_NS(25.0)) dac (
    .sclk(spi_sclk), .mosi(spi_mosi), .cs_n(dac_spi_cs_n), .response(dac_response),
    .drive(dac_drive), .value(dac_value)
  );

  spi_target #(.NAME("clock chip"), .SCLK_HIGH_NS(40.0), .SCLK_LOW_NS(40.0), .SETUP_NS(10.0), .HOLD_NS(10.0),
               .SELECT_SETUP_NS(20.0), .SELECT_HOLD_NS(20.0), .DESELECT_NS(50.0),
               .OUTPUT_MIN_NS(0.0), .OUTPUT_MAX_NS(25.0)) clock_chip (
    .sclk(spi_sclk), .mosi(spi_mosi), .cs_n(clk_spi_cs_n), .response(clock_response),
    .drive(clock_drive), .value(clock_value)
  );

  // MISO with its pull-up
  assign spi_miso = miso_quiet ? 1'b1 : dac_drive ? dac_value : clock_drive ? clock_value : 1'b1;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  // Bus contention
  always @(host_drive, slow_drive, fast_drive) #0.01
    if (int'(host_drive) + int'(slow_drive) + int'(fast_drive) > 1)
      fail($sformatf("MDIO driven by %0d at once", int'(host_drive) + int'(slow_drive) + int'(fast_drive)));

  always @(dac_drive, clock_drive) #0.01
    if (dac_drive && clock_drive) fail("both SPI targets drive MISO");

  always @(negedge dac_spi_cs_n, negedge clk_spi_cs_n) #0.01
    if (!dac_spi_cs_n && !clk_spi_cs_n) fail("both chip selects low");

  // Device bus: done is a one-cycle answer, never in the start cycle and never unasked
  logic [1:0] waiting = '0;

  for (genvar u = 0; u < 2; u++) begin : g_bus_check
    always @(negedge mgmt_clk) begin
      if (bus_done[u] === 1'b1 && !waiting[u]) fail($sformatf("unit %0d answers without a request", u));
      if (^{bus_done[u], bus_status[u]} === 1'bx && !mgmt_rst) fail($sformatf("unit %0d answer unknown", u));
    end
  end

  // Requests are driven and answers taken at the falling edge
  task automatic access(input int unit, input logic is_write, input logic [19:0] address,
                        input logic [31:0] data, output logic [31:0] rdata, output logic [1:0] status);
    int cycles;
    @(negedge mgmt_clk);
    if (bus_done[unit] === 1'b1) fail("done in the start cycle");
    bus_start[unit] = 1'b1;
    bus_write[unit] = is_write;
    bus_address[unit] = address;
    bus_wdata[unit] = data;
    waiting[unit] = 1'b1;
    cycles = 0;
    do begin
      @(negedge mgmt_clk);
      bus_start[unit] = 1'b0;
      cycles++;
    end while (bus_done[unit] !== 1'b1 && cycles < 1000);
    if (cycles >= 1000) fail($sformatf("unit %0d: no answer to %h", unit, address));
    rdata = bus_rdata[unit];
    status = bus_status[unit];
    @(negedge mgmt_clk);
    waiting[unit] = 1'b0;
    if (bus_done[unit] === 1'b1) fail("done longer than one cycle");
  endtask

  task automatic expect_access(input int unit, input logic is_write, input logic [19:0] address,
                               input logic [31:0] data, input logic [1:0] want_status,
                               input logic [31:0] want_data = '0, input logic [31:0] mask = '0);
    logic [31:0] rdata;
    logic [1:0]  status;
    access(unit, is_write, address, data, rdata, status);
    checks++;
    if (status !== want_status)
      fail($sformatf("%s %h: status %0d, expected %0d", is_write ? "write" : "read", address, status,
                     want_status));
    else if (((rdata ^ want_data) & mask) != 0)
      fail($sformatf("read %h: %h, expected %h under %h", address, rdata, want_data, mask));
  endtask

  // MDC at the pin
  realtime mdc_rise = 0.0, mdc_fall = 0.0;
  int      mdc_edges = 0;
  int      mdc_width_errors = 0;
  logic    frame_running = 1'b0;

  int      frame_edges = 0;

  always @(posedge phy_mdc) begin
    if (frame_running && frame_edges > 0 && $realtime - mdc_fall != MDC_HALF_NS) mdc_width_errors++;
    mdc_rise = $realtime;
    mdc_edges++;
    frame_edges++;
  end

  always @(negedge phy_mdc) begin
    if ($realtime - mdc_rise != MDC_HALF_NS) mdc_width_errors++;
    mdc_fall = $realtime;
  end

  // One MDIO transaction: start it, follow busy to its end, check the frame timing and status
  task automatic mdio_transaction(input logic read, input logic [4:0] phy, input logic [4:0] register,
                                  input logic [15:0] data, output logic [17:0] result);
    logic [31:0] command, rdata;
    logic [1:0]  status;
    realtime     answered, first_rise;
    int          edges_before;
    command = {5'd0, read, phy, register, data};
    edges_before = mdc_edges;
    mdc_width_errors = 0;
    frame_edges = 0;
    frame_running = 1'b1;
    access(MDIO, 1'b1, MDIO_COMMAND, command, rdata, status);
    answered = $realtime;
    if (status !== OK) fail($sformatf("MDIO command %h: status %0d", command, status));

    fork
      begin
        @(posedge phy_mdc);
        first_rise = $realtime;
      end
    join_none

    // Busy follows the command, and the data comes with the fall of busy
    do access(MDIO, 1'b0, MDIO_STATUS, 0, rdata, status);
    while (rdata[16] === 1'b1 && $realtime - answered < 2 * MDIO_BUSY_NS);
    checks++;
    if ($realtime - answered < MDIO_BUSY_NS || $realtime - answered > MDIO_BUSY_NS + 10 * CYCLE_NS)
      fail($sformatf("MDIO busy for %0.1f ns, not %0.1f", $realtime - answered, MDIO_BUSY_NS));
    if (first_rise - answered < MDC_HALF_NS - CYCLE_NS || first_rise - answered > MDC_HALF_NS + 3 * CYCLE_NS)
      fail($sformatf("first MDC rise %0.1f ns after the answer", first_rise - answered));
    if (mdc_edges - edges_before != 64) fail($sformatf("%0d MDC cycles in a frame", mdc_edges - edges_before));
    if (mdc_width_errors != 0) fail($sformatf("%0d MDC half periods other than 400 ns", mdc_width_errors));
    if (phy_mdc !== 1'b0 || !pins.mdio_pad.T) fail("MDC not low or MDIO not released after the frame");
    frame_running = 1'b0;
    result = rdata[17:0];

    // The command reads back
    expect_access(MDIO, 1'b0, MDIO_COMMAND, 0, OK, command, 32'h07FF_FFFF);
  endtask

  task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] want,
                           input logic absent = 1'b0);
    logic [17:0] result;
    mdio_transaction(1'b1, phy, register, 16'h0000, result);
    checks++;
    if (result !== {absent, 1'b0, want})
      fail($sformatf("MDIO read of PHY %0d register %0d: status %h, expected %h", phy, register, result,
                     {absent, 1'b0, want}));
  endtask

  task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] data);
    logic [17:0] previous, result;
    logic [31:0] rdata;
    logic [1:0]  status;
    access(MDIO, 1'b0, MDIO_STATUS, 0, rdata, status);
    previous = rdata[17:0];
    mdio_transaction(1'b0, phy, register, data, result);
    checks++;
    if (result !== previous) fail($sformatf("MDIO write changed the status from %h to %h", previous, result));
  endtask

  // SPI timing at the pins
  realtime select_fall = 0.0, select_rise = -1.0e9, sclk_rise = 0.0, sclk_fall = 0.0;
  int      sclk_rises = 0;
  int      spi_timing_errors = 0;

  always @(negedge dac_spi_cs_n, negedge clk_spi_cs_n) begin
    select_fall = $realtime;
    sclk_rises = 0;
    if ($realtime - select_rise < SPI_HALF_NS) spi_timing_errors++;
  end

  always @(posedge dac_spi_cs_n, posedge clk_spi_cs_n) if ($realtime > 0) begin
    select_rise = $realtime;
    if (sclk_rises > 0 && $realtime - sclk_rise != 2 * SPI_HALF_NS) spi_timing_errors++;
    #0.01 if (spi_mosi !== 1'b0) spi_timing_errors++;
  end

  always @(posedge spi_sclk) begin
    if (sclk_rises == 0 && $realtime - select_fall != SPI_HALF_NS) spi_timing_errors++;
    if (sclk_rises > 0 && $realtime - sclk_fall != SPI_HALF_NS) spi_timing_errors++;
    if (dac_spi_cs_n && clk_spi_cs_n) spi_timing_errors++;
    sclk_rise = $realtime;
    sclk_rises++;
  end

  always @(negedge spi_sclk) begin
    if ($realtime - sclk_rise != SPI_HALF_NS) spi_timing_errors++;
    sclk_fall = $realtime;
  end

  always @(spi_mosi) if (dac_spi_cs_n && clk_spi_cs_n && $realtime > 0) #0.01
    if (dac_spi_cs_n && clk_spi_cs_n && spi_mosi !== 1'b0) spi_timing_errors++;

  // One SPI transfer of n bits to a target, answered from `response`
  task automatic spi_transfer(input logic target, input int n, input logic [31:0] data,
                              input logic [63:0] response, input logic check_answer = 1'b1);
    logic [31:0] rdata, sent, answer;
    logic [1:0]  status;
    realtime     answered;
    int          transfers_before;
    int          other_before;
    spi_timing_errors = 0;
    if (target) clock_response = response;
    else        dac_response = response;
    transfers_before = target ? clock_chip.transfers : dac.transfers;
    other_before = target ? dac.transfers : clock_chip.transfers;
    expect_access(SPI, 1'b1, SPI_CONTROL, {18'd0, 6'(n), 7'd0, target}, OK);
    expect_access(SPI, 1'b0, SPI_CONTROL, 0, OK, {18'd0, 6'(n), 7'd0, target}, 32'hFFFF_FFFF);
    access(SPI, 1'b1, SPI_DATA, data, rdata, status);
    answered = $realtime;
    if (status !== OK) fail($sformatf("SPI_DATA write: status %0d", status));
    do access(SPI, 1'b0, SPI_STATUS, 0, rdata, status);
    while (rdata[0] === 1'b1 && $realtime - answered < 100_000.0);
    checks++;
    if ($realtime - answered < (2 * n + 2) * SPI_HALF_NS
        || $realtime - answered > (2 * n + 2) * SPI_HALF_NS + 10 * CYCLE_NS)
      fail($sformatf("SPI busy for %0.1f ns with n = %0d, not %0.1f", $realtime - answered, n,
                     (2 * n + 2) * SPI_HALF_NS));
    if (spi_timing_errors != 0) fail($sformatf("%0d SPI edges off the 80 ns grid", spi_timing_errors));

    // What the target took and what came back
    sent = target ? clock_chip.last_received[63:32] : dac.last_received[63:32];
    if ((target ? clock_chip.transfers : dac.transfers) != transfers_before + 1)
      fail("no transfer seen at the target");
    if ((target ? dac.transfers : clock_chip.transfers) != other_before)
      fail("the other target was selected");
    if ((target ? clock_chip.last_count : dac.last_count) != n)
      fail($sformatf("target saw %0d clocks, not %0d", target ? clock_chip.last_count : dac.last_count, n));
    if ((sent ^ data) & ~(32'hFFFF_FFFF >> n))
      fail($sformatf("target received %h, sent %h over %0d bits", sent, data, n));
    answer = 32'(response[63:32] >> (32 - n));
    if (check_answer) expect_access(SPI, 1'b0, SPI_DATA, 0, OK, answer, 32'hFFFF_FFFF);
  endtask

  // Stimulus
  logic [31:0] rdata;
  logic [1:0]  status;
  logic [17:0] result;
  int          edges_before;
  realtime     released;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_mdio_spi.vcd");
      $dumpvars(0, tb_mdio_spi);
    end

    // Idle pins during and after reset
    #1;
    repeat (4) @(posedge mgmt_clk);
    if (phy_mdc !== 1'b0 || pins.mdio_pad.T !== 1'b1 || spi_sclk !== 1'b0 || spi_mosi !== 1'b0
        || dac_spi_cs_n !== 1'b1 || clk_spi_cs_n !== 1'b1)
      fail("pins not idle in reset");
    @(negedge mgmt_clk);
    mgmt_rst = 1'b0;

    // Reset values and addresses
    expect_access(MDIO, 1'b0, MDIO_COMMAND, 0, OK, 0, 32'hFFFF_FFFF);
    expect_access(MDIO, 1'b0, MDIO_STATUS, 0, OK, 0, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_CONTROL, 0, OK, 32'h0000_1800, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_DATA, 0, OK, 0, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_STATUS, 0, OK, 0, 32'hFFFF_FFFF);
    expect_access(MDIO, 1'b1, MDIO_STATUS, 32'h1234, BAD_ADDRESS);
    expect_access(SPI, 1'b1, SPI_STATUS, 32'h1, BAD_ADDRESS);
    for (int a = 'h32; a <= 'h37; a++) expect_access(MDIO, 1'b0, 20'(a), 0, BAD_ADDRESS);
    for (int a = 'h3B; a <= 'h3F; a++) expect_access(SPI, 1'b0, 20'(a), 0, BAD_ADDRESS);
    expect_access(MDIO, 1'b0, 20'h10030, 0, BAD_ADDRESS);
    expect_access(SPI, 1'b0, 20'h10038, 0, BAD_ADDRESS);

    // MDIO reads of both PHYs, a write read back, a read-only register and an absent PHY
    mdio_read(5'd1, 5'd2, 16'h0022);
    if (slow_phy.preamble != 32) fail($sformatf("preamble of %0d bits", slow_phy.preamble));
    mdio_read(5'd18, 5'd3, 16'h1622);
    mdio_read(5'd1, 5'd1, 16'h7949);
    mdio_write(5'd1, 5'd4, 16'h0DE1);
    if (slow_phy.writes != 1 || slow_phy.last_data != 16'h0DE1 || fast_phy.writes != 0)
      fail("write not taken by PHY 1 alone");
    mdio_read(5'd1, 5'd4, 16'h0DE1);
    mdio_write(5'd18, 5'd9, 16'hA5C3);
    mdio_read(5'd18, 5'd9, 16'hA5C3);
    mdio_read(5'd1, 5'd9, 16'h0300);
    mdio_write(5'd18, 5'd2, 16'hFFFF);
    mdio_read(5'd18, 5'd2, 16'h0022);
    mdio_read(5'd7, 5'd0, 16'hFFFF, 1'b1);
    mdio_read(5'd1, 5'd0, 16'h1140);

    // Requests that meet a running MDIO transaction
    expect_access(MDIO, 1'b1, MDIO_COMMAND, 32'h0422_0000, OK);
    expect_access(MDIO, 1'b0, MDIO_STATUS, 0, OK, {14'd0, 2'b01, 16'h1140}, 32'h0003_FFFF);
    expect_access(MDIO, 1'b1, MDIO_COMMAND, 32'h0042_BEEF, BUSY);
    expect_access(MDIO, 1'b0, MDIO_COMMAND, 0, OK, 32'h0422_0000, 32'hFFFF_FFFF);
    do access(MDIO, 1'b0, MDIO_STATUS, 0, rdata, status);
    while (rdata[16] === 1'b1);
    checks++;
    if (rdata[17:0] !== {2'b00, 16'h0022}) fail($sformatf("read after a refused command: %h", rdata));
    if (slow_phy.writes != 1) fail("the busy command reached the PHY");

    // SPI: a 24-bit register write to the DAC, the read format, every length on both targets
    spi_transfer(1'b0, 24, 32'h0123_5A00, 64'hC3A5_F00F_1234_5678);
    spi_transfer(1'b0, 24, 32'h8123_0000, 64'h0000_5A00_0000_0000);
    expect_access(SPI, 1'b0, SPI_DATA, 0, OK, 32'h0000_005A, 32'hFFFF_FFFF);
    for (int n = 1; n <= 32; n++)
      spi_transfer(1'(n % 2), n, $urandom, {$urandom, $urandom});
    spi_transfer(1'b1, 32, 32'hFFFF_FFFF, 64'hFFFF_FFFF_0000_0000);
    spi_transfer(1'b0, 32, 32'h8000_0001, 64'h8000_0001_0000_0000);

    // A target that leaves MISO alone reads as ones
    miso_quiet = 1'b1;
    spi_transfer(1'b1, 12, 32'h5550_0000, 64'hFFF0_0000_0000_0000);
    miso_quiet = 1'b0;

    // Length limits
    expect_access(SPI, 1'b1, SPI_CONTROL, 32'h0000_1001, OK);
    expect_access(SPI, 1'b1, SPI_CONTROL, 32'h0000_0000, REFUSED);
    expect_access(SPI, 1'b1, SPI_CONTROL, 32'h0000_2101, REFUSED);
    expect_access(SPI, 1'b1, SPI_CONTROL, 32'h0000_3F00, REFUSED);
    expect_access(SPI, 1'b0, SPI_CONTROL, 0, OK, 32'h0000_1001, 32'hFFFF_FFFF);

    // Requests that meet a running SPI transfer
    clock_response = 64'h0123_4567_89AB_CDEF;
    expect_access(SPI, 1'b1, SPI_DATA, 32'hF0F0_1234, OK);
    expect_access(SPI, 1'b1, SPI_DATA, 32'h0F0F_0000, BUSY);
    expect_access(SPI, 1'b1, SPI_CONTROL, 32'h0000_0800, BUSY);
    expect_access(SPI, 1'b0, SPI_DATA, 0, BUSY, 0, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_CONTROL, 0, OK, 32'h0000_1001, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_STATUS, 0, OK, 1, 32'hFFFF_FFFF);
    do access(SPI, 1'b0, SPI_STATUS, 0, rdata, status);
    while (rdata[0] === 1'b1);
    expect_access(SPI, 1'b0, SPI_DATA, 0, OK, 32'h0000_0123, 32'hFFFF_FFFF);
    checks++;
    if (clock_chip.last_received[63:48] !== 16'hF0F0 || clock_chip.last_count != 16)
      fail("busy write reached the clock chip");

    // MDIO and SPI side by side
    fork
      mdio_read(5'd18, 5'd3, 16'h1622);
      begin
        repeat (300) @(posedge mgmt_clk);
        spi_transfer(1'b0, 16, 32'hBEEF_0000, 64'h7E57_0000_0000_0000);
        spi_transfer(1'b1, 8, 32'h3C00_0000, 64'hA500_0000_0000_0000);
      end
    join

    // Management reset in the middle of an MDIO read and an SPI transfer, with the PHY reset
    // as CONTROL[3] does
    expect_access(MDIO, 1'b1, MDIO_COMMAND, 32'h0422_0000, OK);
    wait (slow_phy.answering);
    repeat (3) @(posedge phy_mdc);
    expect_access(SPI, 1'b1, SPI_CONTROL, 32'h0000_1800, OK);
    expect_access(SPI, 1'b1, SPI_DATA, 32'h0123_5A00, OK);
    repeat (9) @(posedge spi_sclk);
    #20;
    mgmt_rst = 1'b1;
    phy_reset_n = 1'b0;
    phy_starting = 1'b1;
    #0.5;
    checks++;
    if (phy_mdc !== 1'b0 || pins.mdio_pad.T !== 1'b1 || spi_sclk !== 1'b0 || spi_mosi !== 1'b0
        || dac_spi_cs_n !== 1'b1 || clk_spi_cs_n !== 1'b1)
      fail("pins not idle at once in a management reset");
    checks++;
    if (dac.last_count != 9) fail($sformatf("cut transfer: DAC saw %0d clocks, not 9", dac.last_count));
    repeat (20) @(posedge mgmt_clk);
    phy_reset_n = 1'b1;
    @(posedge mgmt_clk);
    mgmt_rst <= 1'b0;

    // First access right after the reset: reset values, then a full transaction
    expect_access(MDIO, 1'b0, MDIO_COMMAND, 0, OK, 0, 32'hFFFF_FFFF);
    expect_access(MDIO, 1'b0, MDIO_STATUS, 0, OK, 0, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_CONTROL, 0, OK, 32'h0000_1800, 32'hFFFF_FFFF);
    expect_access(SPI, 1'b0, SPI_DATA, 0, OK, 0, 32'hFFFF_FFFF);

    // A command written while the PHY is in reset or starting is held, busy, until the wait ends
    edges_before = mdc_edges;
    expect_access(MDIO, 1'b1, MDIO_COMMAND, 32'h0422_0000, OK);
    expect_access(MDIO, 1'b0, MDIO_STATUS, 0, OK, 32'h0001_0000, 32'h0003_FFFF);
    expect_access(MDIO, 1'b1, MDIO_COMMAND, 32'h0042_BEEF, BUSY);
    expect_access(MDIO, 1'b0, MDIO_COMMAND, 0, OK, 32'h0422_0000, 32'hFFFF_FFFF);
    repeat (200) @(posedge mgmt_clk);
    phy_reset_n = 1'b1;
    repeat (200) @(posedge mgmt_clk);
    checks++;
    if (mdc_edges != edges_before || pins.mdio_pad.T !== 1'b1) fail("held command reached the pins");
    @(negedge mgmt_clk);
    phy_starting = 1'b0;
    released = $realtime;
    @(posedge phy_mdc);
    checks++;
    if ($realtime - released < MDC_HALF_NS || $realtime - released > MDC_HALF_NS + 3 * CYCLE_NS)
      fail($sformatf("held command: first MDC rise %0.1f ns after the wait", $realtime - released));
    do access(MDIO, 1'b0, MDIO_STATUS, 0, rdata, status);
    while (rdata[16] === 1'b1);
    checks++;
    if (rdata[17:0] !== {2'b00, 16'h0022}) fail($sformatf("held read: status %h", rdata));
    if (mdc_edges - edges_before != 64) fail($sformatf("%0d MDC cycles in the held frame", mdc_edges - edges_before));

    mdio_read(5'd1, 5'd2, 16'h0022);
    spi_transfer(1'b0, 24, 32'h0123_5A00, 64'h0000_0000_0000_0000);

    // A command in the first cycle after a reset ends
    @(negedge mgmt_clk);
    mgmt_rst = 1'b1;
    repeat (5) @(negedge mgmt_clk);
    mgmt_rst = 1'b0;
    bus_start[SPI] = 1'b1;
    bus_write[SPI] = 1'b1;
    bus_address[SPI] = SPI_DATA;
    bus_wdata[SPI] = 32'hA5A5_0000;
    waiting[SPI] = 1'b1;
    @(negedge mgmt_clk);
    bus_start[SPI] = 1'b0;
    while (bus_done[SPI] !== 1'b1) @(negedge mgmt_clk);
    checks++;
    if (bus_status[SPI] !== OK) fail($sformatf("first SPI_DATA write after a reset: status %0d", bus_status[SPI]));
    @(negedge mgmt_clk);
    waiting[SPI] = 1'b0;
    do access(SPI, 1'b0, SPI_STATUS, 0, rdata, status);
    while (rdata[0] === 1'b1);
    if (dac.last_count != 24 || dac.last_received[63:40] != 24'hA5A500)
      fail("first transfer after a reset not seen in full at the DAC");

    // Totals
    checks += slow_phy.reads + fast_phy.reads + dac.transfers + clock_chip.transfers;
    errors += slow_phy.errors + fast_phy.errors + dac.errors + clock_chip.errors;
    $display("tb_mdio_spi: %0d checks, PHY reads %0d and %0d, writes %0d and %0d, SPI transfers %0d and %0d, %0d errors",
             checks, slow_phy.reads, fast_phy.reads, slow_phy.writes, fast_phy.writes, dac.transfers,
             clock_chip.transfers, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
