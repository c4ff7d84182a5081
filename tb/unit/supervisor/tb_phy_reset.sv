// PHY reset pulse of the supervisor at its default lengths, counted in sup_clk cycles
`timescale 1ns / 1ps
module tb_phy_reset;

  localparam int PULSE = 1 << 18;
  localparam int POR = 255;
  localparam int SOFT = 64;
  localparam int SLACK = 4;

  logic sup_clk = 1'b0;
  logic dac_ref_clk = 1'b0;
  logic link_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #20.0 sup_clk = ~sup_clk;
  always #4.0 mgmt_clk = ~mgmt_clk;
  always #(1000.0 / 60.0) dac_ref_clk = ~dac_ref_clk;
  always #(1000.0 / 240.0) link_clk = ~link_clk;

  logic       mgmt_pll_locked = 1'b1;
  logic [3:0] soft_reset_pulse = '0;

  logic core_pll_rst, mgmt_pll_rst, link_divider_rst, link_rst_request, core_rst_request, cfg_rst_request;
  logic dac_rst_request, mgmt_rst_request, dac_ref_present, link_clock_present;
  logic dac_tx_enable, dac_reset_n, phy_reset_n;

  dbf_supervisor dut (
    .sup_clk(sup_clk), .dac_ref_clk(dac_ref_clk), .link_clk(link_clk),
    .core_pll_locked(1'b1), .mgmt_pll_locked(mgmt_pll_locked),
    .mgmt_clk(mgmt_clk), .soft_reset_pulse(soft_reset_pulse), .tx_enable_request(1'b0),
    .out_aligned(1'b0), .out_gate_open(1'b0), .dac_running(1'b0),
    .core_pll_rst(core_pll_rst), .mgmt_pll_rst(mgmt_pll_rst), .link_divider_rst(link_divider_rst),
    .link_rst_request(link_rst_request), .core_rst_request(core_rst_request),
    .cfg_rst_request(cfg_rst_request), .dac_rst_request(dac_rst_request),
    .mgmt_rst_request(mgmt_rst_request), .dac_ref_present(dac_ref_present),
    .link_clock_present(link_clock_present), .dac_tx_enable(dac_tx_enable),
    .dac_reset_n(dac_reset_n), .phy_reset_n(phy_reset_n)
  );

  int failures = 0;
  int checks = 0;

  task automatic expect_near(input string name, input longint got, input longint wanted);
    checks++;
    if (got >= wanted - SLACK && got <= wanted + SLACK) begin
      $display("pass  %s: %0d cycles (%0d wanted)", name, got, wanted);
    end else begin
      failures++;
      $display("FAIL  %s: %0d cycles, %0d +- %0d wanted", name, got, wanted, SLACK);
    end
  endtask

  task automatic expect_true(input string name, input bit ok, input string detail);
    checks++;
    if (ok) $display("pass  %s: %s", name, detail);
    else begin
      failures++;
      $display("FAIL  %s: %s", name, detail);
    end
  endtask

  // Edge log in sup_clk cycles, counted from the first rising edge after configuration. The
  // power-on pulse falls at cycle 0.
  longint cycle = 0;
  longint reset_fall[$] = '{0};
  longint reset_rise[$];
  longint mgmt_rise[$];
  longint mgmt_fall[$];
  logic   phy_last = 1'b0;
  logic   mgmt_last = 1'b1;

  always @(posedge sup_clk) begin
    cycle <= cycle + 1;
    #1;
    if (phy_reset_n === 1'b1 && phy_last !== 1'b1) reset_rise.push_back(cycle);
    if (phy_reset_n !== 1'b1 && phy_last === 1'b1) reset_fall.push_back(cycle);
    if (mgmt_rst_request === 1'b1 && mgmt_last !== 1'b1) mgmt_rise.push_back(cycle);
    if (mgmt_rst_request === 1'b0 && mgmt_last !== 1'b0) mgmt_fall.push_back(cycle);
    phy_last = phy_reset_n;
    mgmt_last = mgmt_rst_request;
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge sup_clk);
  endtask

  task automatic control_reset;
    @(posedge mgmt_clk);
    soft_reset_pulse[3] <= 1'b1;
    @(posedge mgmt_clk);
    soft_reset_pulse[3] <= 1'b0;
  endtask

  // One pulse started by a cause that the supervisor shows on mgmt_rst_request: phy_reset_n
  // falls with the cause and rises PULSE cycles after the cause ends, while the management reset
  // lasts no longer than the cause
  task automatic judge_pulse(input string name, input int pulse, input int cause, input int length);
    expect_true({name, ", one pulse"}, reset_fall.size() > pulse && reset_rise.size() > pulse,
                $sformatf("%0d falls and %0d rises of phy_reset_n so far", reset_fall.size(), reset_rise.size()));
    if (reset_fall.size() <= pulse || reset_rise.size() <= pulse || mgmt_fall.size() <= cause) return;
    expect_near({name, ", fall after the start of the cause"}, reset_fall[pulse] - mgmt_rise[cause - 1], 0);
    expect_near({name, ", rise after the end of the cause"}, reset_rise[pulse] - mgmt_fall[cause], PULSE);
    expect_true({name, ", management domain answers during the pulse"},
                mgmt_fall[cause] - mgmt_rise[cause - 1] <= length + SLACK && mgmt_fall[cause] < reset_rise[pulse],
                $sformatf("management reset of %0d cycles ends %0d cycles into a pulse of %0d",
                          mgmt_fall[cause] - mgmt_rise[cause - 1], mgmt_fall[cause] - reset_fall[pulse],
                          reset_rise[pulse] - reset_fall[pulse]));
  endtask

  initial begin
    // Power-on: low from the first edge to PULSE cycles after the 255-cycle power-on reset
    wait_cycles(4);
    expect_true("power-on, low from configuration", phy_reset_n === 1'b0, $sformatf("phy_reset_n %b", phy_reset_n));
    wait (phy_reset_n === 1'b1);
    wait_cycles(2);
    expect_near("power-on, rise after configuration", reset_rise[0], POR + PULSE);
    expect_true("power-on, management domain answers during the pulse",
                mgmt_fall.size() > 0 && mgmt_fall[0] < POR + 2 * SLACK,
                $sformatf("management reset ends at cycle %0d", mgmt_fall.size() > 0 ? mgmt_fall[0] : -1));

    // CONTROL[3]
    wait_cycles(1000);
    control_reset();
    wait (phy_reset_n === 1'b0);
    wait (phy_reset_n === 1'b1);
    wait_cycles(2);
    judge_pulse("CONTROL[3]", 1, 1, SOFT);

    // Management PLL lost for 300 cycles
    wait_cycles(1000);
    @(negedge sup_clk) mgmt_pll_locked = 1'b0;
    wait_cycles(300);
    @(negedge sup_clk) mgmt_pll_locked = 1'b1;
    wait (phy_reset_n === 1'b1);
    wait_cycles(2);
    judge_pulse("PLL loss", 2, 2, 300);

    // A second CONTROL[3] halfway through the pulse starts the count again
    wait_cycles(1000);
    control_reset();
    wait (phy_reset_n === 1'b0);
    wait_cycles(PULSE / 2);
    expect_true("restart, still low halfway", phy_reset_n === 1'b0, $sformatf("phy_reset_n %b", phy_reset_n));
    control_reset();
    wait (phy_reset_n === 1'b1);
    wait_cycles(2);
    expect_true("restart, one pulse", reset_fall.size() == 4 && reset_rise.size() == 4,
                $sformatf("%0d falls and %0d rises", reset_fall.size(), reset_rise.size()));
    if (mgmt_fall.size() == 5 && reset_rise.size() == 4)
      expect_near("restart, rise after the end of the second soft reset", reset_rise[3] - mgmt_fall[4], PULSE);
    else
      expect_true("restart, soft resets seen", 0, $sformatf("%0d ends of the management reset", mgmt_fall.size()));

    $display("%s  tb_phy_reset: %0d checks, %0d failed", failures == 0 ? "PASS" : "FAIL", checks, failures);
    $finish;
  end

  // Ends a run whose pulse never comes to an end
  initial begin
    #(5.0 * PULSE * 40.0 + 1.0e6);
    $display("FAIL  tb_phy_reset: time-out at cycle %0d with %0d rises of phy_reset_n", cycle, reset_rise.size());
    $finish;
  end

endmodule
