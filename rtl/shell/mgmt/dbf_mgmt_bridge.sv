// Register bus crossing from mgmt_clk to core_clk
//
// A request is held in mgmt_clk registers and announced by flipping a toggle,
// and the core side answers with its own toggle. The core side answers BUSY by
// itself while core_busy is asserted, so the core never sees an access in reset.
// A lost DAC reference stops core_clk, so the management side answers BUSY itself
// for an access that has waited 32 cycles with the core seen in reset, and for
// every later core access until the late answer of that one has come.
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
  // verilator lint_off SYNCASYNCNET
  input  logic        core_busy,
  // verilator lint_on SYNCASYNCNET
  output logic        core_reg_req,
  output logic        core_reg_we,
  output logic [19:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic [31:0] core_reg_rdata,
  input  logic [1:0]  core_reg_status
);

  localparam int ANSWER_WAIT = 32;

  // Held request and answer
  logic        request_toggle, answer_toggle;
  logic        hold_write;
  logic [19:0] hold_address;
  logic [31:0] hold_wdata, answer_rdata;
  logic [1:0]  answer_status;

  // Core reset as the management side sees it. The flag is set straight from the reset, so
  // it also rises while core_clk is stopped, and it is released on a core_clk edge.
  // verilator lint_off PROCASSINIT
  logic core_down = 1'b1;
  (* async_reg = "true" *) logic [1:0] core_down_sync = '1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge core_clk or posedge core_busy)
    if (core_busy) core_down <= 1'b1;
    else           core_down <= 1'b0;

  always_ff @(posedge mgmt_clk)
    core_down_sync <= {core_down_sync[0], core_down};

  // Mgmt side
  logic [2:0] answer_sync;
  logic       answered, pending, abandoned;
  logic [$clog2(ANSWER_WAIT):0] wait_count;

  assign answered = answer_sync[2] != answer_sync[1];

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      request_toggle <= 1'b0;
      answer_sync    <= '0;
      pending        <= 1'b0;
      abandoned      <= 1'b0;
      wait_count     <= '0;
      hold_write     <= 1'b0;
      hold_address   <= '0;
      hold_wdata     <= '0;
      done           <= 1'b0;
      rdata          <= '0;
      status         <= '0;
    end else begin
      answer_sync <= {answer_sync[1:0], answer_toggle};
      done        <= 1'b0;

      // The fields stay put while an abandoned request is out, because the core side
      // takes them when it sees that toggle
      if (start && abandoned) begin
        done   <= 1'b1;
        rdata  <= '0;
        status <= REG_BUSY;
      end else if (start) begin
        request_toggle <= !request_toggle;
        pending        <= 1'b1;
        wait_count     <= '0;
        hold_write     <= write;
        hold_address   <= address;
        hold_wdata     <= wdata;
      end

      if (pending && !wait_count[$clog2(ANSWER_WAIT)])
        wait_count <= wait_count + 1'b1;

      // Answer from the core side, or busy from here
      if (pending && answered) begin
        pending <= 1'b0;
        done    <= 1'b1;
        rdata   <= answer_rdata;
        status  <= answer_status;
      end else if (pending && wait_count[$clog2(ANSWER_WAIT)] && core_down_sync[1]) begin
        pending   <= 1'b0;
        abandoned <= 1'b1;
        done      <= 1'b1;
        rdata     <= '0;
        status    <= REG_BUSY;
      end

      if (abandoned && answered)
        abandoned <= 1'b0;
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
