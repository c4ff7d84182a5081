// I/O cell registers of the MDIO and SPI pins

// The cell library that read_slang is given has no BB, although synth_ecp5 maps it to
// TRELLIS_IO, so synthesis gets this black box. Simulation takes the model in sim/ecp5.
`ifdef SYNTHESIS
(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
`endif

module dbf_control_pins (
  input  logic       mgmt_clk,
  input  logic       mgmt_rst,

  input  logic       mdc,
  input  logic       mdio_out,
  input  logic       mdio_release,
  output logic       mdio_in,
  input  logic       sclk,
  input  logic       mosi,
  input  logic [1:0] cs_n,
  output logic       miso,

  output logic       phy_mdc,
  inout  wire        phy_mdio,
  output logic       spi_sclk,
  output logic       spi_mosi,
  output logic       dac_spi_cs_n,
  output logic       clk_spi_cs_n,
  input  logic       spi_miso
);

  // Every register here must land in its I/O cell, and nextpnr stops if one cannot. The
  // cells of one pin share clock, clock enable and reset, so all of them take the same three.
  // verilator lint_off PROCASSINIT
  (* syn_useioff *) logic mdc_cell     = 1'b0;
  (* syn_useioff *) logic mdio_cell    = 1'b1;
  (* syn_useioff *) logic release_cell = 1'b1;
  (* syn_useioff *) logic mdio_sample  = 1'b1;
  (* syn_useioff *) logic sclk_cell    = 1'b0;
  (* syn_useioff *) logic mosi_cell    = 1'b0;
  (* syn_useioff *) logic dac_cs_cell  = 1'b1;
  (* syn_useioff *) logic clk_cs_cell  = 1'b1;
  (* syn_useioff *) logic miso_sample  = 1'b1;
  // verilator lint_on PROCASSINIT

  logic mdio_pad_in;

  always_ff @(posedge mgmt_clk or posedge mgmt_rst)
    if (mgmt_rst) begin
      mdc_cell     <= 1'b0;
      mdio_cell    <= 1'b1;
      release_cell <= 1'b1;
      mdio_sample  <= 1'b1;
      sclk_cell    <= 1'b0;
      mosi_cell    <= 1'b0;
      dac_cs_cell  <= 1'b1;
      clk_cs_cell  <= 1'b1;
      miso_sample  <= 1'b1;
    end else begin
      mdc_cell     <= mdc;
      mdio_cell    <= mdio_out;
      release_cell <= mdio_release;
      mdio_sample  <= mdio_pad_in;
      sclk_cell    <= sclk;
      mosi_cell    <= mosi;
      dac_cs_cell  <= cs_n[0];
      clk_cs_cell  <= cs_n[1];
      miso_sample  <= spi_miso;
    end

  BB mdio_pad (.I(mdio_cell), .T(release_cell), .O(mdio_pad_in), .B(phy_mdio));

  assign phy_mdc      = mdc_cell;
  assign spi_sclk     = sclk_cell;
  assign spi_mosi     = mosi_cell;
  assign dac_spi_cs_n = dac_cs_cell;
  assign clk_spi_cs_n = clk_cs_cell;
  assign mdio_in      = mdio_sample;
  assign miso         = miso_sample;

endmodule
