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

  // The capture sits at the far edge of the die from the management port, so the request and
  // the answer each cross it between two registers with no logic on the way: the request is
  // registered here twice and again at the device, and every answer is registered here before
  // the multiplexer. An access to a device takes three cycles more than a direct connection.
  logic [1:0] target, selected;
  logic       to_capture, to_mdio, to_spi;

  // Request taken into registers first, because the address decode behind the engine's
  // registers reached the answer registers across the management region in over 8 ns
  logic        request;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_wdata;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) request <= 1'b0;
    else          request <= start;
    request_write   <= write;
    request_address <= address;
    request_wdata   <= wdata;
  end

  // Address map
  assign to_capture = request_address[19:4] == 16'h0002 || request_address[19:16] == 4'h2;
  assign to_mdio    = request_address[19:3] == 17'h00006;
  assign to_spi     = request_address[19:3] == 17'h00007;
  assign target     = to_capture ? CAPTURE : to_mdio ? MDIO : to_spi ? SPI : NONE;

  // Request to the devices
  always_ff @(posedge mgmt_clk) begin
    device_write   <= request_write;
    device_address <= request_address;
    device_wdata   <= request_wdata;
  end

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      capture_start <= 1'b0;
      mdio_start    <= 1'b0;
      spi_start     <= 1'b0;
    end else begin
      capture_start <= request && target == CAPTURE;
      mdio_start    <= request && target == MDIO;
      spi_start     <= request && target == SPI;
    end

  // Answer registers, one per device
  logic        capture_done_q, mdio_done_q, spi_done_q;
  logic [31:0] capture_rdata_q, mdio_rdata_q, spi_rdata_q;
  logic [1:0]  capture_status_q, mdio_status_q, spi_status_q;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      capture_done_q <= 1'b0;
      mdio_done_q    <= 1'b0;
      spi_done_q     <= 1'b0;
    end else begin
      capture_done_q <= capture_done;
      mdio_done_q    <= mdio_done;
      spi_done_q     <= spi_done;
    end

  always_ff @(posedge mgmt_clk) begin
    capture_rdata_q  <= capture_rdata;
    capture_status_q <= capture_status;
    mdio_rdata_q     <= mdio_rdata;
    mdio_status_q    <= mdio_status;
    spi_rdata_q      <= spi_rdata;
    spi_status_q     <= spi_status;
  end

  // Answer from the selected device only, one cycle after its answer register
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      selected <= NONE;
      done     <= 1'b0;
      rdata    <= '0;
      status   <= REG_OK;
    end else begin
      if (request) selected <= target;

      done <= 1'b0;
      case (selected)
        CAPTURE:
          if (capture_done_q) begin
            done   <= 1'b1;
            rdata  <= capture_rdata_q;
            status <= capture_status_q;
          end
        MDIO:
          if (mdio_done_q) begin
            done   <= 1'b1;
            rdata  <= mdio_rdata_q;
            status <= mdio_status_q;
          end
        SPI:
          if (spi_done_q) begin
            done   <= 1'b1;
            rdata  <= spi_rdata_q;
            status <= spi_status_q;
          end
        default: ;
      endcase

      if (request && target == NONE) begin
        done   <= 1'b1;
        rdata  <= '0;
        status <= REG_BADADDR;
      end
    end

endmodule
