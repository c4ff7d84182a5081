`timescale 1ns / 1ps
// Self-check of the ECP5 primitive models in sim/ecp5
module ecp5_models_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0.3f ns", what, $realtime);
    end
  endtask

  // References
  logic ref30 = 1'b0;
  logic ref25 = 1'b0;
  logic ref30_on = 1'b1;
  real  ref30_half = 16.6667;

  initial forever begin
    #(ref30_half);
    if (ref30_on) ref30 = !ref30;
    else ref30 = 1'b0;
  end

  initial forever #20 ref25 = !ref25;

  // Core PLL as the design uses it
  wire core_clk, dac_eclk_raw, phase30, core_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1),
    .CLKOP_DIV(8), .CLKOS_DIV(3), .CLKOS2_DIV(24),
    .CLKOP_CPHASE(2), .CLKOS_CPHASE(2), .CLKOS2_CPHASE(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOS2")
  ) core_pll (
    .CLKI(ref30), .CLKFB(phase30), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(dac_eclk_raw), .CLKOS2(phase30), .CLKOS3(),
    .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Management PLL
  wire mgmt_clk, mgmt_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .FEEDBK_PATH("CLKOP")
  ) mgmt_pll (
    .CLKI(ref25), .CLKFB(mgmt_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mgmt_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(mgmt_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge clock, divider and buffers
  logic eclk_stop = 1'b0;
  logic div_reset = 1'b1;
  logic rx_slip = 1'b0;
  logic dcc_enable = 1'b1;
  wire  eclk, bridged, tx_sclk, rx_sclk, gated_core;

  ECLKSYNCB eclk_sync (.ECLKI(dac_eclk_raw), .STOP(eclk_stop), .ECLKO(eclk));
  ECLKBRIDGECS bridge (.CLK0(eclk), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridged));
  CLKDIVF #(.DIV("2.0")) tx_div (.CLKI(bridged), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));
  CLKDIVF #(.DIV("2.0")) rx_div (.CLKI(bridged), .RST(div_reset), .ALIGNWD(rx_slip), .CDIVX(rx_sclk));
  DCCA core_buffer (.CLKI(core_clk), .CE(dcc_enable), .CLKO(gated_core));

  // x2 loopback through a delay line
  logic [3:0] tx_word = 4'd0;
  logic [6:0] prbs = 7'h7F;
  wire        serial, delayed;
  wire  [3:0] rx_word;
  logic       delay_load = 1'b1;
  logic       delay_move = 1'b0;
  logic       delay_down = 1'b0;
  wire        delay_limit;
  bit         sent_bits[$];
  bit         received_bits[$];

  logic [3:0] next_bits;

  always @(posedge tx_sclk) begin
    for (int i = 0; i < 4; i++) begin
      next_bits[i] = prbs[6] ^ prbs[5];
      prbs = {prbs[5:0], next_bits[i]};
      sent_bits.push_back(next_bits[i]);
    end
    tx_word <= next_bits;
  end

  ODDRX2F tx_ddr (.SCLK(tx_sclk), .ECLK(bridged), .RST(1'b0),
                  .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial));
  DELAYF #(.DEL_VALUE(8)) rx_delay (.A(serial), .LOADN(delay_load), .MOVE(delay_move),
                                   .DIRECTION(delay_down), .Z(delayed), .CFLAG(delay_limit));
  IDDRX2F rx_ddr (.D(delayed), .SCLK(rx_sclk), .ECLK(bridged), .RST(1'b0), .ALIGNWD(1'b0),
                  .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

  always @(posedge rx_sclk)
    for (int i = 0; i < 4; i++) received_bits.push_back(rx_word[i]);

  // x1 loopback
  logic [1:0] x1_word = 2'd0;
  wire  [1:0] x1_back;
  wire        x1_serial, x1_sample_clock;
  int         x1_count = 0;
  int         x1_errors = 0;
  logic [1:0] x1_lag = 2'd0;

  // The receiver clock is delayed a quarter period, as an RGMII-ID PHY does
  assign #2 x1_sample_clock = mgmt_clk;

  always @(posedge mgmt_clk) begin
    x1_count <= x1_count + 1;
    x1_word <= x1_count[1:0];
    if (x1_count == 20) x1_lag <= x1_count[1:0] - x1_back;
    if (x1_count > 20 && x1_back != x1_count[1:0] - x1_lag) x1_errors <= x1_errors + 1;
  end

  ODDRX1F x1_out (.SCLK(mgmt_clk), .RST(1'b0), .D0(x1_word[0]), .D1(x1_word[1]), .Q(x1_serial));
  IDDRX1F x1_in (.D(x1_serial), .SCLK(x1_sample_clock), .RST(1'b0), .Q0(x1_back[0]), .Q1(x1_back[1]));

  // Multiplier
  logic [17:0] mult_a = 18'h0;
  logic [17:0] mult_b = 18'h0;
  logic        mult_signed = 1'b1;
  wire  [35:0] mult_p;

  MULT18X18D multiplier (
    .A17(mult_a[17]), .A16(mult_a[16]), .A15(mult_a[15]), .A14(mult_a[14]), .A13(mult_a[13]),
    .A12(mult_a[12]), .A11(mult_a[11]), .A10(mult_a[10]), .A9(mult_a[9]), .A8(mult_a[8]),
    .A7(mult_a[7]), .A6(mult_a[6]), .A5(mult_a[5]), .A4(mult_a[4]), .A3(mult_a[3]),
    .A2(mult_a[2]), .A1(mult_a[1]), .A0(mult_a[0]),
    .B17(mult_b[17]), .B16(mult_b[16]), .B15(mult_b[15]), .B14(mult_b[14]), .B13(mult_b[13]),
    .B12(mult_b[12]), .B11(mult_b[11]), .B10(mult_b[10]), .B9(mult_b[9]), .B8(mult_b[8]),
    .B7(mult_b[7]), .B6(mult_b[6]), .B5(mult_b[5]), .B4(mult_b[4]), .B3(mult_b[3]),
    .B2(mult_b[2]), .B1(mult_b[1]), .B0(mult_b[0]),
    .SIGNEDA(mult_signed), .SIGNEDB(mult_signed),
    .P35(mult_p[35]), .P34(mult_p[34]), .P33(mult_p[33]), .P32(mult_p[32]), .P31(mult_p[31]),
    .P30(mult_p[30]), .P29(mult_p[29]), .P28(mult_p[28]), .P27(mult_p[27]), .P26(mult_p[26]),
    .P25(mult_p[25]), .P24(mult_p[24]), .P23(mult_p[23]), .P22(mult_p[22]), .P21(mult_p[21]),
    .P20(mult_p[20]), .P19(mult_p[19]), .P18(mult_p[18]), .P17(mult_p[17]), .P16(mult_p[16]),
    .P15(mult_p[15]), .P14(mult_p[14]), .P13(mult_p[13]), .P12(mult_p[12]), .P11(mult_p[11]),
    .P10(mult_p[10]), .P9(mult_p[9]), .P8(mult_p[8]), .P7(mult_p[7]), .P6(mult_p[6]),
    .P5(mult_p[5]), .P4(mult_p[4]), .P3(mult_p[3]), .P2(mult_p[2]), .P1(mult_p[1]), .P0(mult_p[0])
  );

  // Offset of the received stream against the sent one, -1 when none fits
  function automatic int stream_offset(input int from, input int length);
    int offset, i;
    bit match;
    for (offset = 0; offset < 64; offset++) begin
      match = 1;
      for (i = from; i < from + length; i++)
        if (i - offset < 0 || received_bits[i] != sent_bits[i - offset]) match = 0;
      if (match) return offset;
    end
    return -1;
  endfunction

  real ref_edge, feedback_edge, op_edge, op_last, op_period, os_edge, os_last, os_period;
  real mgmt_last, mgmt_period, sclk_edge, eclk_edge;

  always @(posedge ref30) ref_edge = $realtime;
  always @(posedge phase30) feedback_edge = $realtime;
  always @(posedge core_clk) begin op_last = op_edge; op_edge = $realtime; op_period = op_edge - op_last; end
  always @(posedge dac_eclk_raw) begin os_last = os_edge; os_edge = $realtime; os_period = os_edge - os_last; end
  always @(posedge mgmt_clk) begin mgmt_period = $realtime - mgmt_last; mgmt_last = $realtime; end
  always @(posedge tx_sclk) sclk_edge = $realtime;
  always @(posedge eclk) eclk_edge = $realtime;

  int core_edges;
  int gated_edges;
  int offset_before, offset_after;
  real delay_edge;
  real stopped_edge;

  always @(posedge core_clk) core_edges++;
  always @(posedge gated_core) gated_edges++;

  initial begin
    // Lock and frequencies
    #1000;
    check(core_lock === 1'b1, "core PLL locked within 1 us");
    check(mgmt_lock === 1'b1, "management PLL locked within 1 us");
    @(posedge phase30);
    #1;
    check(feedback_edge - ref_edge < 0.002 && feedback_edge >= ref_edge, "feedback output on the reference edge");
    check(op_edge == feedback_edge, "CLKOP rises with the feedback output");
    check(os_edge == feedback_edge, "CLKOS rises with the feedback output");
    check(op_period > 11.109 && op_period < 11.113, $sformatf("CLKOP period %0.4f ns", op_period));
    check(os_period > 4.165 && os_period < 4.168, $sformatf("CLKOS period %0.4f ns", os_period));
    check(mgmt_period > 7.999 && mgmt_period < 8.001, $sformatf("management clock period %0.4f ns", mgmt_period));

    // Reference drift is followed
    ref30_half = 16.6667 * (1.0 + 200e-6);
    #2000;
    @(posedge phase30);
    #1;
    check(feedback_edge - ref_edge < 0.002 && feedback_edge >= ref_edge, "feedback follows a 200 ppm reference");
    check(core_lock === 1'b1, "lock kept through 200 ppm drift");
    ref30_half = 16.6667;
    #1000;

    // Divider, slip and loopback
    @(negedge bridged);
    div_reset = 1'b0;
    #200;
    @(posedge tx_sclk);
    #0.001;
    check(sclk_edge == eclk_edge, "SCLK rises with ECLK");
    offset_before = stream_offset(received_bits.size() - 60, 40);
    check(offset_before >= 0, $sformatf("x2 loopback stream found, offset %0d bits", offset_before));
    @(posedge rx_sclk);
    rx_slip = 1'b1;
    @(posedge rx_sclk);
    rx_slip = 1'b0;
    #200;
    offset_after = stream_offset(received_bits.size() - 60, 40);
    check(offset_after >= 0 && ((offset_after - offset_before) % 4 + 4) % 4 == 2,
          $sformatf("slip moves the word by two bits (%0d to %0d)", offset_before, offset_after));
    check(x1_errors == 0 && x1_count > 100, $sformatf("x1 loopback, %0d errors in %0d words", x1_errors, x1_count));

    // Delay line
    delay_load = 1'b0;
    #10 delay_load = 1'b1;
    repeat (20) begin
      #5 delay_move = 1'b1;
      #5 delay_move = 1'b0;
    end
    @(posedge serial);
    delay_edge = $realtime;
    @(posedge delayed);
    check($realtime - delay_edge > 0.699 && $realtime - delay_edge < 0.701,
          $sformatf("28 taps delay %0.3f ns", $realtime - delay_edge));
    check(!delay_limit, "no limit flag mid-range");

    // Clock gating
    eclk_stop = 1'b1;
    #100;
    stopped_edge = eclk_edge;
    #100;
    check(eclk_edge == stopped_edge, "ECLKSYNCB stops the edge clock");
    eclk_stop = 1'b0;
    dcc_enable = 1'b0;
    #100;
    gated_edges = 0;
    #100;
    check(gated_edges == 0, "DCCA holds the clock");
    dcc_enable = 1'b1;

    // Multiplier, signed and unsigned
    mult_a = 18'h20000;
    mult_b = 18'h3FFFF;
    #1;
    check(mult_p == 36'h000020000, $sformatf("signed product %h", mult_p));
    mult_signed = 1'b0;
    #1;
    check(mult_p == 36'h7FFFE0000, $sformatf("unsigned product %h", mult_p));

    // Reference loss and return
    ref30_on = 1'b0;
    #200;
    check(core_lock === 1'b0, "lock drops without reference");
    core_edges = 0;
    #1000;
    check(core_edges > 80 && core_edges < 100, $sformatf("core clock runs free, %0d edges in 1 us", core_edges));
    ref30_on = 1'b1;
    #1500;
    check(core_lock === 1'b1, "relock after the reference returns");
    @(posedge phase30);
    #1;
    check(feedback_edge - ref_edge < 0.002 && feedback_edge >= ref_edge, "feedback realigned after relock");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "primitive model check failed");
    $finish;
  end

endmodule
