// Clock generation: core PLL on the DAC reference, management PLL, and the link and DAC edge clocks

// Unused PLL outputs are left open
// verilator lint_off PINCONNECTEMPTY
module dbf_clocks (
  input  logic dac_ref_clk,
  input  logic sup_clk,
  input  logic link_clk_pad,

  input  logic core_pll_rst,
  input  logic mgmt_pll_rst,
  input  logic link_divider_rst,
  input  logic link_word_slip,
  input  logic dac_divider_rst,
  input  logic dac_eclk_stop,

  output logic core_clk,
  output logic phase30,
  output logic dac_eclk,
  output logic dac_clk,
  output logic mgmt_clk,
  output logic link_eclk,
  output logic link_clk,
  output logic core_pll_locked,
  output logic mgmt_pll_locked
);

  // Core PLL, VCO 720 MHz, fed back from the 30 MHz output.
  // core_clk is placed two VCO cycles (2.8 ns) away from both edges of phase30, which core_clk
  // samples as data to find the output sample grid.
  logic dac_eclk_pll;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .CLKOP_DIV(8),
    .CLKOS_DIV(3),
    .CLKOS2_DIV(24),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOP_CPHASE(9),
    .CLKOS_CPHASE(2),
    .CLKOS2_CPHASE(23),
    .CLKOP_FPHASE(0),
    .CLKOS_FPHASE(0),
    .CLKOS2_FPHASE(0),
    .FEEDBK_PATH("CLKOS2")
  ) core_pll (
    .CLKI(dac_ref_clk),
    .CLKFB(phase30),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(core_pll_rst),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(core_clk),
    .CLKOS(dac_eclk_pll),
    .CLKOS2(phase30),
    .CLKOS3(),
    .LOCK(core_pll_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // Management PLL, VCO 625 MHz
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_DIV(5),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) mgmt_pll (
    .CLKI(sup_clk),
    .CLKFB(mgmt_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(mgmt_pll_rst),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(mgmt_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(mgmt_pll_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // Link edge clock from the forwarded clock pin
  ECLKSYNCB link_eclk_sync (
    .ECLKI(link_clk_pad),
    .STOP(1'b0),
    .ECLKO(link_eclk)
  );

  CLKDIVF #(.DIV("2.0")) link_divider (
    .CLKI(link_eclk),
    .RST(link_divider_rst),
    .ALIGNWD(link_word_slip),
    .CDIVX(link_clk)
  );

  // DAC edge clock, bridged so that one clock serves the lanes of banks 2 and 3.
  // Both bridge inputs take the PLL output because a constant cannot be routed on the edge
  // clock network.
  logic dac_eclk_bridged;

  ECLKBRIDGECS dac_bridge (
    .CLK0(dac_eclk_pll),
    .CLK1(dac_eclk_pll),
    .SEL(1'b0),
    .ECSOUT(dac_eclk_bridged)
  );

  ECLKSYNCB dac_eclk_sync (
    .ECLKI(dac_eclk_bridged),
    .STOP(dac_eclk_stop),
    .ECLKO(dac_eclk)
  );

  CLKDIVF #(.DIV("2.0")) dac_divider (
    .CLKI(dac_eclk),
    .RST(dac_divider_rst),
    .ALIGNWD(1'b0),
    .CDIVX(dac_clk)
  );

endmodule
// verilator lint_on PINCONNECTEMPTY
