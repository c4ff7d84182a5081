// Supervisor: power-on order, loss and return of the DAC reference, link clock loss and soft resets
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

  logic [3:0] soft_reset_pulse = '0;
  logic       out_aligned = 1'b0;
  logic       out_gate_open = 1'b0;

  logic mgmt_pll_rst, link_divider_rst, link_rst_request, core_rst_request, cfg_rst_request;
  logic dac_rst_request, mgmt_rst_request, dac_ref_present, link_clock_present;
  logic dac_tx_enable, dac_reset_n, phy_reset_n;

  dbf_supervisor #(.POR_CYCLES(40)) dut (
    .sup_clk(sup_clk), .dac_ref_clk(dac_ref_clk), .link_clk(link_clk),
    .core_pll_locked(core_pll_locked), .mgmt_pll_locked(1'b1),
    .mgmt_clk(mgmt_clk), .soft_reset_pulse(soft_reset_pulse), .tx_enable_request(1'b1),
    .out_aligned(out_aligned), .out_gate_open(out_gate_open), .dac_running(!dac_rst_request),
    .core_pll_rst(core_pll_rst), .mgmt_pll_rst(mgmt_pll_rst), .link_divider_rst(link_divider_rst),
    .link_rst_request(link_rst_request), .core_rst_request(core_rst_request),
    .cfg_rst_request(cfg_rst_request), .dac_rst_request(dac_rst_request),
    .mgmt_rst_request(mgmt_rst_request), .dac_ref_present(dac_ref_present),
    .link_clock_present(link_clock_present), .dac_tx_enable(dac_tx_enable),
    .dac_reset_n(dac_reset_n), .phy_reset_n(phy_reset_n)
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

    // Management reset from CONTROL: configuration and management reset for 64 sup_clk cycles
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b1000;
    @(posedge mgmt_clk) soft_reset_pulse <= 4'b0000;
    #400;
    expect_level(cfg_rst_request, 1'b1, "cfg_rst_request after a management reset");
    expect_level(mgmt_rst_request, 1'b1, "mgmt_rst_request after a management reset");
    expect_level(phy_reset_n, 1'b0, "phy_reset_n after a management reset");
    #3000;
    expect_level(cfg_rst_request, 1'b0, "cfg_rst_request 64 cycles later");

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

    if (errors != 0) $fatal(1, "tb_supervisor: %0d errors", errors);
    $display("PASS tb_supervisor");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "tb_supervisor: timeout");
  end

endmodule
