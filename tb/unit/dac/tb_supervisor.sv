// Supervisor: power-on order, loss and return of the DAC reference, link clock loss, soft resets and
// the PHY reset pulse at its full length
`timescale 1ns / 1ps
module tb_supervisor;

  logic sup_clk = 1'b0;
  logic dac_ref_clk = 1'b0;
  logic link_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ref_running = 1'b1;
  logic link_running = 1'b1;

  always #20.0 sup_clk = ~sup_clk;
  always #4.0 mgmt_clk = ~mgmt_clk;
  always #(1000.0 / 60.0) if (ref_running) dac_ref_clk = ~dac_ref_clk;
  always #(1000.0 / 240.0) if (link_running) link_clk = ~link_clk;

  // PLL stand-in: locks 2 us after the reference returns, core_clk only runs while locked
  logic core_pll_locked = 1'b0;
  logic core_pll_rst;

  always #(1000.0 / 180.0) if (core_pll_locked) core_clk = ~core_clk;

  initial forever begin
    wait (ref_running && !core_pll_rst);
    #2000;
    if (ref_running && !core_pll_rst) core_pll_locked = 1'b1;
    wait (!ref_running || core_pll_rst);
    core_pll_locked = 1'b0;
  end

  logic       mgmt_pll_locked = 1'b1;
  logic [3:0] soft_reset_pulse = '0;
  logic       out_aligned = 1'b0;
  logic       out_gate_open = 1'b0;

  logic mgmt_pll_rst, link_divider_rst, link_rst_request, core_rst_request, cfg_rst_request;
  logic dac_rst_request, mgmt_rst_request, dac_ref_present, link_clock_present;
  logic dac_tx_enable, dac_reset_n, phy_reset_n, phy_starting;

  dbf_supervisor #(.POR_CYCLES(40)) dut (
    .sup_clk(sup_clk), .dac_ref_clk(dac_ref_clk), .link_clk(link_clk),
    .core_pll_locked(core_pll_locked), .mgmt_pll_locked(mgmt_pll_locked),
    .mgmt_clk(mgmt_clk), .soft_reset_pulse(soft_reset_pulse), .tx_enable_request(1'b1),
    .out_aligned(out_aligned), .out_gate_open(out_gate_open), .dac_running(!dac_rst_request),
    .core_pll_rst(core_pll_rst), .mgmt_pll_rst(mgmt_pll_rst), .link_divider_rst(link_divider_rst),
    .link_rst_request(link_rst_request), .core_rst_request(core_rst_request),
    .cfg_rst_request(cfg_rst_request), .dac_rst_request(dac_rst_request),
    .mgmt_rst_request(mgmt_rst_request), .dac_ref_present(dac_ref_present),
    .link_clock_present(link_clock_present), .dac_tx_enable(dac_tx_enable),
    .dac_reset_n(dac_reset_n), .phy_reset_n(phy_reset_n), .phy_starting(phy_starting)
  );

  // Core stand-in: aligned 100 cycles after its reset ends, a gate open 50 cycles later.
  // Its registers hold while core_clk is stopped, as the silicon would.
  logic core_rst;
  int   core_cycles = 0;

  dbf_reset_sync core_reset (.clk(core_clk), .async_rst(core_rst_request), .sync_rst(core_rst));

  always @(posedge core_clk) begin
    if (core_rst) core_cycles <= 0;
    else          core_cycles <= core_cycles + 1;
    out_aligned   <= !core_rst && core_cycles >= 100;
    out_gate_open <= !core_rst && core_cycles >= 150;
  end

  // Checks
  int   errors = 0;
  logic cfg_seen;

  task automatic expect_level(input logic value, input logic want, input string name);
    if (value !== want) begin
      errors++;
      $display("FAIL %0.1f ns: %s is %b, expected %b", $realtime, name, value, want);
    end
  endtask

  always @(posedge cfg_rst_request) if ($realtime > 5000) cfg_seen = 1'b1;

  // PHY reset edges, and the edges of the time after it
  localparam real SUP_NS     = 40.0;
  localparam int  PHY_CYCLES = 262144;
  localparam int  WAIT_CYCLES = 4096;

  realtime phy_fall = -1.0, phy_rise = -1.0, starting_rise = -1.0, starting_fall = -1.0;
  realtime por_end = -1.0, cfg_fall = -1.0, mgmt_fall = -1.0;

  // The causes end one sup_clk cycle before these requests fall
  always @(negedge dut.por) por_end = $realtime;
  always @(negedge cfg_rst_request) cfg_fall = $realtime - SUP_NS;
  always @(negedge mgmt_rst_request) mgmt_fall = $realtime - SUP_NS;

  always @(negedge phy_reset_n) phy_fall = $realtime;
  always @(posedge phy_reset_n) phy_rise = $realtime;
  always @(posedge phy_starting) starting_rise = $realtime;
  always @(negedge phy_starting) starting_fall = $realtime;

  // Rise of phy_reset_n PHY_CYCLES after the end of its cause, then the wait, each within 4 cycles
  task automatic expect_phy_pulse(input realtime cause_end, input string name);
    wait (phy_starting === 1'b0);
    #1;
    if (phy_rise - cause_end < PHY_CYCLES * SUP_NS || phy_rise - cause_end > (PHY_CYCLES + 4) * SUP_NS) begin
      errors++;
      $display("FAIL %s: phy_reset_n rose %0.1f ns after the end of its cause", name, phy_rise - cause_end);
    end
    if (starting_fall - phy_rise < WAIT_CYCLES * SUP_NS || starting_fall - phy_rise > (WAIT_CYCLES + 4) * SUP_NS) begin
      errors++;
      $display("FAIL %s: wait ended %0.1f ns after phy_reset_n rose", name, starting_fall - phy_rise);
    end
    $display("%s: phy_reset_n low %0.3f ms, wait %0.1f us", name, (phy_rise - phy_fall) / 1.0e6,
             (starting_fall - phy_rise) / 1000.0);
  endtask

  initial begin
    cfg_seen = 1'b0;

    // Power-on: enable only once the core reports alignment and an open gate
    wait (dac_tx_enable === 1'b1);
    expect_level(out_aligned && out_gate_open, 1'b1, "aligned and gate open at enable");
    expect_level(dac_reset_n, 1'b1, "dac_reset_n");
    $display("power-on: dac_tx_enable at %0.1f us", $realtime / 1000.0);
    #2000;

    // Reference lost for 10 us
    ref_running = 1'b0;
    #1000;
    expect_level(dac_ref_present, 1'b0, "dac_ref_present");
    expect_level(dac_tx_enable, 1'b0, "dac_tx_enable after reference loss");
    expect_level(core_rst_request, 1'b1, "core_rst_request after reference loss");
    expect_level(dac_rst_request, 1'b1, "dac_rst_request after reference loss");
    expect_level(cfg_rst_request, 1'b0, "cfg_rst_request after reference loss");
    #9000;
    ref_running = 1'b1;

    // Transmit returns only after the core has realigned
    wait (dac_tx_enable === 1'b1);
    expect_level(out_aligned && out_gate_open, 1'b1, "aligned and gate open at re-enable");
    expect_level(cfg_seen, 1'b0, "configuration reset during the outage");
    $display("reference return: dac_tx_enable at %0.1f us", $realtime / 1000.0);

    // Link clock lost: the link domain is held in reset until the clock returns
    link_running = 1'b0;
    #1000;
    expect_level(link_clock_present, 1'b0, "link_clock_present");
    expect_level(link_rst_request, 1'b1, "link_rst_request with the link clock stopped");
    expect_level(dac_tx_enable, 1'b1, "dac_tx_enable with the link clock stopped");
    link_running = 1'b1;
    #1000;
    expect_level(link_rst_request, 1'b0, "link_rst_request after the link clock returns");

    // Power-on PHY reset, counted from the end of the power-on reset
    expect_level(phy_reset_n, 1'b0, "phy_reset_n at power-on");
    expect_level(phy_starting, 1'b1, "PHY starting at power-on");
    expect_phy_pulse(por_end, "power-on");

    // Management reset from CONTROL: configuration and management reset for 64 sup_clk cycles,
    // and the PHY reset for its full pulse after them
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b1000;
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b0000;
    #400;
    expect_level(cfg_rst_request, 1'b1, "cfg_rst_request after a management reset");
    expect_level(mgmt_rst_request, 1'b1, "mgmt_rst_request after a management reset");
    expect_level(phy_reset_n, 1'b0, "phy_reset_n after a management reset");
    expect_level(phy_starting, 1'b1, "PHY starting after a management reset");
    #3000;
    expect_level(cfg_rst_request, 1'b0, "cfg_rst_request 64 cycles later");
    expect_level(mgmt_rst_request, 1'b0, "mgmt_rst_request 64 cycles later");
    expect_level(phy_reset_n, 1'b0, "phy_reset_n 64 cycles later");
    expect_phy_pulse(cfg_fall, "CONTROL[3]");

    // DAC reset from CONTROL: transmit drops and comes back without a core reset
    wait (dac_tx_enable === 1'b1);
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b0100;
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b0000;
    #400;
    expect_level(dac_tx_enable, 1'b0, "dac_tx_enable during a DAC reset");
    expect_level(dac_reset_n, 1'b0, "dac_reset_n during a DAC reset");
    expect_level(core_rst_request, 1'b0, "core_rst_request during a DAC reset");
    #4000;
    expect_level(dac_tx_enable, 1'b1, "dac_tx_enable after a DAC reset");
    expect_level(phy_reset_n, 1'b1, "phy_reset_n after a DAC reset");

    // Management PLL lost for 2 us: the management domain is reset while the lock is missing and
    // the PHY from the loss to a full pulse after the lock returns
    mgmt_pll_locked = 1'b0;
    #(4 * SUP_NS);
    expect_level(phy_reset_n, 1'b0, "phy_reset_n 4 cycles after a PLL loss");
    expect_level(mgmt_rst_request, 1'b1, "mgmt_rst_request with the PLL unlocked");
    expect_level(cfg_rst_request, 1'b0, "cfg_rst_request with the PLL unlocked");
    #2000;
    mgmt_pll_locked = 1'b1;
    #(4 * SUP_NS);
    expect_level(mgmt_rst_request, 1'b0, "mgmt_rst_request 4 cycles after the lock returns");
    expect_phy_pulse(mgmt_fall, "PLL loss");

    // A second management reset late in a pulse starts the count again
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b1000;
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b0000;
    #5_000_000;
    expect_level(phy_reset_n, 1'b0, "phy_reset_n 5 ms into a pulse");
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b1000;
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b0000;
    @(negedge cfg_rst_request);
    #1;
    expect_phy_pulse(cfg_fall, "CONTROL[3] during a pulse");

    if (errors != 0) $fatal(1, "tb_supervisor: %0d errors", errors);
    $display("PASS tb_supervisor");
    $finish;
  end

  initial begin
    #60_000_000;
    $fatal(1, "tb_supervisor: timeout");
  end

endmodule
