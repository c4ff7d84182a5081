// Supervision on the free-running sup_clk: clock monitors, power-on and soft resets, DAC control.
// Each domain reset is requested here as a level and released by a synchronizer in its own domain.
// Loss of the DAC reference resets the core PLL, holds the core datapath and the DAC interface in
// reset and drops dac_tx_enable. Configuration is reset only at power-on and by the management
// reset. Transmit enable comes back once the core has been seen unaligned after its reset and
// then reports alignment with a gate open. The PHY reset is a long pulse after power-on and every
// management reset, and MDIO waits a while longer for the PHY to start.
module dbf_supervisor #(
  parameter int POR_CYCLES       = 255,
  parameter int SOFT_CYCLES      = 64,
  parameter int QUIET_CYCLES     = 8,
  parameter int SETTLE_CYCLES    = 16,
  parameter int PHY_RESET_CYCLES = 262144,
  parameter int PHY_WAIT_CYCLES  = 4096
) (
  input  logic       sup_clk,

  input  logic       dac_ref_clk,
  input  logic       link_clk,
  input  logic       core_pll_locked,
  input  logic       mgmt_pll_locked,

  input  logic       mgmt_clk,
  input  logic [3:0] soft_reset_pulse,
  input  logic       tx_enable_request,
  input  logic       out_aligned,
  input  logic       out_gate_open,
  input  logic       dac_running,

  output logic       core_pll_rst,
  output logic       mgmt_pll_rst,
  output logic       link_divider_rst,
  output logic       link_rst_request,
  output logic       core_rst_request,
  output logic       cfg_rst_request,
  output logic       dac_rst_request,
  output logic       mgmt_rst_request,

  output logic       dac_ref_present,
  output logic       link_clock_present,
  output logic       dac_tx_enable,
  output logic       dac_reset_n,
  output logic       phy_reset_n,
  output logic       phy_starting
);

  localparam int SOFT_LINK = 0;
  localparam int SOFT_CORE = 1;
  localparam int SOFT_DAC  = 2;
  localparam int SOFT_MGMT = 3;

  // Power-on reset
  // verilator lint_off PROCASSINIT
  logic [7:0] por_count = '0;
  // verilator lint_on PROCASSINIT
  logic       por;

  always_ff @(posedge sup_clk)
    if (por_count != 8'(POR_CYCLES)) por_count <= por_count + 1'b1;

  assign por = por_count != 8'(POR_CYCLES);

  // Clock monitors on slow dividers of the monitored clocks
  // verilator lint_off PROCASSINIT
  logic [1:0] ref_divider = '0;
  logic [2:0] link_divider = '0;
  // verilator lint_on PROCASSINIT
  logic       ref_sampled, ref_last;
  logic       link_sampled, link_last;
  logic [3:0] ref_quiet, link_quiet;

  always_ff @(posedge dac_ref_clk) ref_divider <= ref_divider + 1'b1;
  always_ff @(posedge link_clk)    link_divider <= link_divider + 1'b1;

  dbf_sync_bits #(.WIDTH(2), .STAGES(2)) monitor_sync (
    .clk(sup_clk),
    .async_in({ref_divider[1], link_divider[2]}),
    .sync_out({ref_sampled, link_sampled})
  );

  always_ff @(posedge sup_clk) begin
    ref_last  <= ref_sampled;
    link_last <= link_sampled;

    if (por || ref_sampled != ref_last)       ref_quiet <= '0;
    else if (ref_quiet != 4'(QUIET_CYCLES))   ref_quiet <= ref_quiet + 1'b1;

    if (por || link_sampled != link_last)     link_quiet <= '0;
    else if (link_quiet != 4'(QUIET_CYCLES))  link_quiet <= link_quiet + 1'b1;

    dac_ref_present    <= !por && ref_quiet != 4'(QUIET_CYCLES);
    link_clock_present <= !por && link_quiet != 4'(QUIET_CYCLES);
  end

  // Soft resets from the CONTROL register, each held SOFT_CYCLES
  logic [3:0] soft_pulse;
  logic [3:0] soft_active;
  logic [6:0] soft_count [4];

  for (genvar i = 0; i < 4; i++) begin : soft_reset
    dbf_sync_pulse crossing (
      .source_clk(mgmt_clk), .source_pulse(soft_reset_pulse[i]),
      .dest_clk(sup_clk), .dest_pulse(soft_pulse[i])
    );

    always_ff @(posedge sup_clk) begin
      if (por) begin
        soft_count[i] <= '0;
      end else if (soft_pulse[i]) begin
        soft_count[i] <= 7'(SOFT_CYCLES);
      end else if (soft_count[i] != 0) begin
        soft_count[i] <= soft_count[i] - 1'b1;
      end
    end

    assign soft_active[i] = soft_count[i] != 0;
  end

  // Core PLL lock, held off until it has been stable for SETTLE_CYCLES
  logic       core_locked_sync, mgmt_locked_sync;
  logic [4:0] settle_count;
  logic       core_clock_good;

  dbf_sync_bits #(.WIDTH(2), .STAGES(2)) lock_sync (
    .clk(sup_clk),
    .async_in({core_pll_locked, mgmt_pll_locked}),
    .sync_out({core_locked_sync, mgmt_locked_sync})
  );

  always_ff @(posedge sup_clk) begin
    if (por || !core_locked_sync || !dac_ref_present)  settle_count <= '0;
    else if (settle_count != 5'(SETTLE_CYCLES))        settle_count <= settle_count + 1'b1;
  end

  assign core_clock_good = settle_count == 5'(SETTLE_CYCLES);

  // The PLL reset is a pulse of SOFT_CYCLES after the reference is lost, so that the PLL
  // starts a clean acquisition when the reference returns.
  logic       core_pll_rst_hold;
  logic [6:0] pll_reset_count;

  always_ff @(posedge sup_clk) begin
    if (por || dac_ref_present) begin
      pll_reset_count   <= '0;
      core_pll_rst_hold <= 1'b0;
    end else if (pll_reset_count != 7'(SOFT_CYCLES)) begin
      pll_reset_count <= pll_reset_count + 1'b1;
    end else begin
      core_pll_rst_hold <= 1'b1;
    end
  end

  // Reset requests
  always_ff @(posedge sup_clk) begin
    core_pll_rst     <= por || (!dac_ref_present && !core_pll_rst_hold);
    mgmt_pll_rst     <= por;
    link_divider_rst <= por || soft_active[SOFT_LINK];
    link_rst_request <= por || soft_active[SOFT_LINK] || !link_clock_present;
    cfg_rst_request  <= por || soft_active[SOFT_MGMT];
    core_rst_request <= por || soft_active[SOFT_CORE] || soft_active[SOFT_MGMT] || !core_clock_good;
    dac_rst_request  <= por || soft_active[SOFT_CORE] || soft_active[SOFT_DAC] || !core_clock_good;
    mgmt_rst_request <= por || soft_active[SOFT_MGMT] || !mgmt_locked_sync;
    dac_reset_n      <= !(por || soft_active[SOFT_DAC] || !dac_ref_present);
  end

  // PHY reset pulse and the wait after it
  // The count is held at 0 while a cause lasts and runs from its end, so the pulse ends
  // PHY_RESET_CYCLES after the cause and the wait PHY_WAIT_CYCLES after that. A PLL loss counts
  // only once the management PLL has locked, because it is not yet locked at power-on.
  localparam int PHY_END  = PHY_RESET_CYCLES + PHY_WAIT_CYCLES - 1;
  localparam int PHY_BITS = $clog2(PHY_END + 1);

  logic [PHY_BITS-1:0] phy_count;
  logic                mgmt_lock_seen;
  logic                phy_cause;

  assign phy_cause = por || soft_active[SOFT_MGMT] || (mgmt_lock_seen && !mgmt_locked_sync);

  always_ff @(posedge sup_clk) begin
    if (por)                   mgmt_lock_seen <= 1'b0;
    else if (mgmt_locked_sync) mgmt_lock_seen <= 1'b1;

    if (phy_cause)                            phy_count <= '0;
    else if (phy_count != PHY_BITS'(PHY_END)) phy_count <= phy_count + 1'b1;

    phy_reset_n  <= !(phy_cause || phy_count < PHY_BITS'(PHY_RESET_CYCLES - 1));
    phy_starting <= phy_cause || phy_count < PHY_BITS'(PHY_END);
  end

  // Transmit enable
  logic request_sync, aligned_sync, gate_sync, running_sync;
  logic awaiting_realign;
  logic tx_allowed;

  dbf_sync_bits #(.WIDTH(4), .STAGES(2)) tx_sync (
    .clk(sup_clk),
    .async_in({tx_enable_request, out_aligned, out_gate_open, dac_running}),
    .sync_out({request_sync, aligned_sync, gate_sync, running_sync})
  );

  assign tx_allowed = request_sync && running_sync && !core_rst_request && !dac_rst_request;

  always_ff @(posedge sup_clk) begin
    if (por) begin
      awaiting_realign <= 1'b1;
      dac_tx_enable    <= 1'b0;
    end else begin
      if (core_rst_request)  awaiting_realign <= 1'b1;
      else if (!aligned_sync) awaiting_realign <= 1'b0;

      if (!tx_allowed)
        dac_tx_enable <= 1'b0;
      else if (!awaiting_realign && aligned_sync && gate_sync)
        dac_tx_enable <= 1'b1;
    end
  end

endmodule
