// Shell device bus: the management aux port routed to the capture, MDIO and SPI units
module dbf_shell_bus
  import dbf_pkg::REG_OK, dbf_pkg::REG_BADADDR;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        start,
  input  logic        write,
  input  logic [19:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic [1:0]  status,

  output logic        device_write,
  output logic [19:0] device_address,
  output logic [31:0] device_wdata,

  output logic        capture_start,
  input  logic        capture_done,
  input  logic [31:0] capture_rdata,
  input  logic [1:0]  capture_status,

  output logic        mdio_start,
  input  logic        mdio_done,
  input  logic [31:0] mdio_rdata,
  input  logic [1:0]  mdio_status,

  output logic        spi_start,
  input  logic        spi_done,
  input  logic [31:0] spi_rdata,
  input  logic [1:0]  spi_status
);

  localparam logic [1:0] NONE = 2'd0, CAPTURE = 2'd1, MDIO = 2'd2, SPI = 2'd3;

  logic [1:0] target, selected;
  logic       to_capture, to_mdio, to_spi;

  // Address map
  assign to_capture = address[19:4] == 16'h0002 || address[19:16] == 4'h2;
  assign to_mdio    = address[19:3] == 17'h00006;
  assign to_spi     = address[19:3] == 17'h00007;
  assign target     = to_capture ? CAPTURE : to_mdio ? MDIO : to_spi ? SPI : NONE;

  assign device_write   = write;
  assign device_address = address;
  assign device_wdata   = wdata;

  assign capture_start = start && target == CAPTURE;
  assign mdio_start    = start && target == MDIO;
  assign spi_start     = start && target == SPI;

  // Answer from the selected device only, one cycle later
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      selected <= NONE;
      done     <= 1'b0;
      rdata    <= '0;
      status   <= REG_OK;
    end else begin
      if (start) selected <= target;

      done <= 1'b0;
      case (selected)
        CAPTURE:
          if (capture_done) begin
            done   <= 1'b1;
            rdata  <= capture_rdata;
            status <= capture_status;
          end
        MDIO:
          if (mdio_done) begin
            done   <= 1'b1;
            rdata  <= mdio_rdata;
            status <= mdio_status;
          end
        SPI:
          if (spi_done) begin
            done   <= 1'b1;
            rdata  <= spi_rdata;
            status <= spi_status;
          end
        default: ;
      endcase

      if (start && target == NONE) begin
        done   <= 1'b1;
        rdata  <= '0;
        status <= REG_BADADDR;
      end
    end

endmodule
