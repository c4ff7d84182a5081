// Register bus crossing from mgmt_clk to core_clk
//
// A request is held in mgmt_clk registers and announced by flipping a toggle,
// and the core side answers with its own toggle once the core has acknowledged.
// The core side answers BUSY by itself while core_busy is asserted, and gates the
// request pulse with it, so the core never sees an access while it is in reset.
module dbf_mgmt_bridge
  import dbf_pkg::REG_BUSY;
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

  input  logic        core_clk,
  input  logic        core_busy,
  output logic        core_reg_req,
  output logic        core_reg_we,
  output logic [19:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic [31:0] core_reg_rdata,
  input  logic [1:0]  core_reg_status
);

  // Held request and answer
  logic        request_toggle, answer_toggle;
  logic        hold_write;
  logic [19:0] hold_address;
  logic [31:0] hold_wdata, answer_rdata;
  logic [1:0]  answer_status;

  // Mgmt side
  logic [2:0] answer_sync;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      request_toggle <= 1'b0;
      answer_sync    <= '0;
      hold_write     <= 1'b0;
      hold_address   <= '0;
      hold_wdata     <= '0;
      done           <= 1'b0;
      rdata          <= '0;
      status         <= '0;
    end else begin
      answer_sync <= {answer_sync[1:0], answer_toggle};
      done        <= answer_sync[2] != answer_sync[1];

      if (start) begin
        request_toggle <= !request_toggle;
        hold_write     <= write;
        hold_address   <= address;
        hold_wdata     <= wdata;
      end

      if (answer_sync[2] != answer_sync[1]) begin
        rdata  <= answer_rdata;
        status <= answer_status;
      end
    end

  // Core side reset
  // Asserted together with mgmt_rst so that neither toggle can look flipped to the other side.
  // The chain starts set for the same reason as the PHY clock reset of the receive buffer.
  // verilator lint_off PROCASSINIT
  logic [1:0] core_reset_chain = '1;
  // verilator lint_on PROCASSINIT
  logic       bridge_rst;

  always_ff @(posedge core_clk or posedge mgmt_rst)
    if (mgmt_rst) core_reset_chain <= 2'b11;
    else          core_reset_chain <= {core_reset_chain[0], 1'b0};

  assign bridge_rst = core_reset_chain[1];

  // Core side
  logic [2:0] request_sync;
  logic       request_pulse, waiting;

  assign core_reg_req = request_pulse && !core_busy;

  always_ff @(posedge core_clk or posedge bridge_rst)
    if (bridge_rst) begin
      request_sync   <= '0;
      request_pulse  <= 1'b0;
      waiting        <= 1'b0;
      answer_toggle  <= 1'b0;
      answer_rdata   <= '0;
      answer_status  <= '0;
      core_reg_we    <= 1'b0;
      core_reg_addr  <= '0;
      core_reg_wdata <= '0;
    end else begin
      request_sync  <= {request_sync[1:0], request_toggle};
      request_pulse <= 1'b0;

      // core_busy is looked at in the cycle the request is presented, so an access can
      // land in the first cycle after the core leaves reset
      if (request_sync[2] != request_sync[1]) begin
        request_pulse  <= 1'b1;
        waiting        <= 1'b1;
        core_reg_we    <= hold_write;
        core_reg_addr  <= hold_address;
        core_reg_wdata <= hold_wdata;
      end else if (waiting) begin
        if (request_pulse ? core_busy : !core_reg_ack && core_busy) begin
          waiting       <= 1'b0;
          answer_toggle <= !answer_toggle;
          answer_rdata  <= '0;
          answer_status <= REG_BUSY;
        end else if (!request_pulse && core_reg_ack) begin
          waiting       <= 1'b0;
          answer_toggle <= !answer_toggle;
          answer_rdata  <= core_reg_rdata;
          answer_status <= core_reg_status;
        end
      end
    end

endmodule
