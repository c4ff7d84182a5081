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

  // Multiplier with its own registers: input and output as the core uses it,
  // and all three with a separate output enable and an asynchronous reset
  logic        dsp_clock = 1'b0;
  logic        dsp_enable = 1'b1;
  logic        dsp_output_enable = 1'b1;
  logic        dsp_reset = 1'b0;
  logic        dsp_signed = 1'b1;
  logic [17:0] dsp_a = 18'h0;
  logic [17:0] dsp_b = 18'h0;
  wire  [35:0] dsp_two, dsp_three;
  wire         dsp_two_signed, dsp_three_signed;

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")
  ) two_stage (
    .CLK0(dsp_clock), .CE0(dsp_enable), .CE1(1'b0), .RST0(dsp_reset),
    .SIGNEDA(dsp_signed), .SIGNEDB(dsp_signed),
    .A17(dsp_a[17]), .A16(dsp_a[16]), .A15(dsp_a[15]), .A14(dsp_a[14]), .A13(dsp_a[13]),
    .A12(dsp_a[12]), .A11(dsp_a[11]), .A10(dsp_a[10]), .A9(dsp_a[9]), .A8(dsp_a[8]),
    .A7(dsp_a[7]), .A6(dsp_a[6]), .A5(dsp_a[5]), .A4(dsp_a[4]), .A3(dsp_a[3]), .A2(dsp_a[2]),
    .A1(dsp_a[1]), .A0(dsp_a[0]),
    .B17(dsp_b[17]), .B16(dsp_b[16]), .B15(dsp_b[15]), .B14(dsp_b[14]), .B13(dsp_b[13]),
    .B12(dsp_b[12]), .B11(dsp_b[11]), .B10(dsp_b[10]), .B9(dsp_b[9]), .B8(dsp_b[8]),
    .B7(dsp_b[7]), .B6(dsp_b[6]), .B5(dsp_b[5]), .B4(dsp_b[4]), .B3(dsp_b[3]), .B2(dsp_b[2]),
    .B1(dsp_b[1]), .B0(dsp_b[0]),
    .P35(dsp_two[35]), .P34(dsp_two[34]), .P33(dsp_two[33]), .P32(dsp_two[32]),
    .P31(dsp_two[31]), .P30(dsp_two[30]), .P29(dsp_two[29]), .P28(dsp_two[28]),
    .P27(dsp_two[27]), .P26(dsp_two[26]), .P25(dsp_two[25]), .P24(dsp_two[24]),
    .P23(dsp_two[23]), .P22(dsp_two[22]), .P21(dsp_two[21]), .P20(dsp_two[20]),
    .P19(dsp_two[19]), .P18(dsp_two[18]), .P17(dsp_two[17]), .P16(dsp_two[16]),
    .P15(dsp_two[15]), .P14(dsp_two[14]), .P13(dsp_two[13]), .P12(dsp_two[12]),
    .P11(dsp_two[11]), .P10(dsp_two[10]), .P9(dsp_two[9]), .P8(dsp_two[8]), .P7(dsp_two[7]),
    .P6(dsp_two[6]), .P5(dsp_two[5]), .P4(dsp_two[4]), .P3(dsp_two[3]), .P2(dsp_two[2]),
    .P1(dsp_two[1]), .P0(dsp_two[0]),
    .SIGNEDP(dsp_two_signed)
  );

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_PIPELINE_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE1"), .RESETMODE("ASYNC")
  ) three_stage (
    .CLK0(dsp_clock), .CE0(dsp_enable), .CE1(dsp_output_enable), .RST0(dsp_reset),
    .SIGNEDA(dsp_signed), .SIGNEDB(dsp_signed),
    .A17(dsp_a[17]), .A16(dsp_a[16]), .A15(dsp_a[15]), .A14(dsp_a[14]), .A13(dsp_a[13]),
    .A12(dsp_a[12]), .A11(dsp_a[11]), .A10(dsp_a[10]), .A9(dsp_a[9]), .A8(dsp_a[8]),
    .A7(dsp_a[7]), .A6(dsp_a[6]), .A5(dsp_a[5]), .A4(dsp_a[4]), .A3(dsp_a[3]), .A2(dsp_a[2]),
    .A1(dsp_a[1]), .A0(dsp_a[0]),
    .B17(dsp_b[17]), .B16(dsp_b[16]), .B15(dsp_b[15]), .B14(dsp_b[14]), .B13(dsp_b[13]),
    .B12(dsp_b[12]), .B11(dsp_b[11]), .B10(dsp_b[10]), .B9(dsp_b[9]), .B8(dsp_b[8]),
    .B7(dsp_b[7]), .B6(dsp_b[6]), .B5(dsp_b[5]), .B4(dsp_b[4]), .B3(dsp_b[3]), .B2(dsp_b[2]),
    .B1(dsp_b[1]), .B0(dsp_b[0]),
    .P35(dsp_three[35]), .P34(dsp_three[34]), .P33(dsp_three[33]), .P32(dsp_three[32]),
    .P31(dsp_three[31]), .P30(dsp_three[30]), .P29(dsp_three[29]), .P28(dsp_three[28]),
    .P27(dsp_three[27]), .P26(dsp_three[26]), .P25(dsp_three[25]), .P24(dsp_three[24]),
    .P23(dsp_three[23]), .P22(dsp_three[22]), .P21(dsp_three[21]), .P20(dsp_three[20]),
    .P19(dsp_three[19]), .P18(dsp_three[18]), .P17(dsp_three[17]), .P16(dsp_three[16]),
    .P15(dsp_three[15]), .P14(dsp_three[14]), .P13(dsp_three[13]), .P12(dsp_three[12]),
    .P11(dsp_three[11]), .P10(dsp_three[10]), .P9(dsp_three[9]), .P8(dsp_three[8]),
    .P7(dsp_three[7]), .P6(dsp_three[6]), .P5(dsp_three[5]), .P4(dsp_three[4]),
    .P3(dsp_three[3]), .P2(dsp_three[2]), .P1(dsp_three[1]), .P0(dsp_three[0]),
    .SIGNEDP(dsp_three_signed)
  );

  function automatic logic [35:0] signed_product(input logic [17:0] a, input logic [17:0] b);
    logic signed [35:0] wide;
    wide = $signed(a) * $signed(b);
    return wide;
  endfunction

  task automatic dsp_cycle;
    #5 dsp_clock = 1'b1;
    #5 dsp_clock = 1'b0;
  endtask

  // Fast stream through a long delay, 0.5 ns bits against 2.5 ns of delay
  logic fast_in = 1'b0;
  logic fast_enable = 1'b0;
  logic fast_load = 1'b1;
  wire  fast_out;
  int   fast_bits = 0;
  int   fast_errors = 0;
  logic fast_history[$];

  DELAYF #(.DEL_VALUE(100)) long_delay (.A(fast_in), .LOADN(fast_load), .MOVE(1'b0),
                                        .DIRECTION(1'b0), .Z(fast_out), .CFLAG());

  initial begin : fast_stream
    logic [14:0] lfsr;
    lfsr = 15'h1234;
    wait (fast_enable);
    repeat (2000) begin
      lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
      fast_in = lfsr[0];
      fast_history.push_back(lfsr[0]);
      #0.25;
      if (fast_history.size() > 5 && fast_out !== fast_history[fast_history.size() - 6]) fast_errors++;
      #0.25;
      fast_bits++;
    end
  end

  // Block RAM in the modes the netlists use
  logic [13:0] ram_write_address = 14'h0;
  logic [13:0] ram_read_address = 14'h0;
  logic [35:0] ram_write_data = 36'h0;
  logic        ram_write = 1'b0;
  logic        ram_clock = 1'b0;
  wire  [35:0] wide_data;
  wire  [17:0] narrow_data;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC")) wide_ram (
    .DIA17(ram_write_data[17]), .DIA16(ram_write_data[16]), .DIA15(ram_write_data[15]),
    .DIA14(ram_write_data[14]), .DIA13(ram_write_data[13]), .DIA12(ram_write_data[12]),
    .DIA11(ram_write_data[11]), .DIA10(ram_write_data[10]), .DIA9(ram_write_data[9]),
    .DIA8(ram_write_data[8]), .DIA7(ram_write_data[7]), .DIA6(ram_write_data[6]),
    .DIA5(ram_write_data[5]), .DIA4(ram_write_data[4]), .DIA3(ram_write_data[3]),
    .DIA2(ram_write_data[2]), .DIA1(ram_write_data[1]), .DIA0(ram_write_data[0]),
    .DIB17(ram_write_data[35]), .DIB16(ram_write_data[34]), .DIB15(ram_write_data[33]),
    .DIB14(ram_write_data[32]), .DIB13(ram_write_data[31]), .DIB12(ram_write_data[30]),
    .DIB11(ram_write_data[29]), .DIB10(ram_write_data[28]), .DIB9(ram_write_data[27]),
    .DIB8(ram_write_data[26]), .DIB7(ram_write_data[25]), .DIB6(ram_write_data[24]),
    .DIB5(ram_write_data[23]), .DIB4(ram_write_data[22]), .DIB3(ram_write_data[21]),
    .DIB2(ram_write_data[20]), .DIB1(ram_write_data[19]), .DIB0(ram_write_data[18]),
    .ADA13(ram_write_address[13]), .ADA12(ram_write_address[12]), .ADA11(ram_write_address[11]),
    .ADA10(ram_write_address[10]), .ADA9(ram_write_address[9]), .ADA8(ram_write_address[8]),
    .ADA7(ram_write_address[7]), .ADA6(ram_write_address[6]), .ADA5(ram_write_address[5]),
    .ADA4(1'b0), .ADA3(ram_write), .ADA2(ram_write), .ADA1(ram_write), .ADA0(ram_write),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(ram_clock), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADB13(ram_read_address[13]), .ADB12(ram_read_address[12]), .ADB11(ram_read_address[11]),
    .ADB10(ram_read_address[10]), .ADB9(ram_read_address[9]), .ADB8(ram_read_address[8]),
    .ADB7(ram_read_address[7]), .ADB6(ram_read_address[6]), .ADB5(ram_read_address[5]),
    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(ram_clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(wide_data[17]), .DOA16(wide_data[16]), .DOA15(wide_data[15]), .DOA14(wide_data[14]),
    .DOA13(wide_data[13]), .DOA12(wide_data[12]), .DOA11(wide_data[11]), .DOA10(wide_data[10]),
    .DOA9(wide_data[9]), .DOA8(wide_data[8]), .DOA7(wide_data[7]), .DOA6(wide_data[6]),
    .DOA5(wide_data[5]), .DOA4(wide_data[4]), .DOA3(wide_data[3]), .DOA2(wide_data[2]),
    .DOA1(wide_data[1]), .DOA0(wide_data[0]),
    .DOB17(wide_data[35]), .DOB16(wide_data[34]), .DOB15(wide_data[33]), .DOB14(wide_data[32]),
    .DOB13(wide_data[31]), .DOB12(wide_data[30]), .DOB11(wide_data[29]), .DOB10(wide_data[28]),
    .DOB9(wide_data[27]), .DOB8(wide_data[26]), .DOB7(wide_data[25]), .DOB6(wide_data[24]),
    .DOB5(wide_data[23]), .DOB4(wide_data[22]), .DOB3(wide_data[21]), .DOB2(wide_data[20]),
    .DOB1(wide_data[19]), .DOB0(wide_data[18])
  );

  // Table in x18 mode with its first rows set by INITVAL_00
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_B("READBEFOREWRITE"),
           .INITVAL_00({20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0,
                        20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h2ABCD, 20'h12345})) table_ram (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
    .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
    .ADA13(1'b0), .ADA12(1'b0), .ADA11(1'b0), .ADA10(1'b0), .ADA9(1'b0), .ADA8(1'b0),
    .ADA7(1'b0), .ADA6(1'b0), .ADA5(1'b0), .ADA4(ram_read_address[5]), .ADA3(1'b0), .ADA2(1'b0),
    .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(ram_clock), .WEA(1'b0), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DIB17(ram_write_data[17]), .DIB16(ram_write_data[16]), .DIB15(ram_write_data[15]),
    .DIB14(ram_write_data[14]), .DIB13(ram_write_data[13]), .DIB12(ram_write_data[12]),
    .DIB11(ram_write_data[11]), .DIB10(ram_write_data[10]), .DIB9(ram_write_data[9]),
    .DIB8(ram_write_data[8]), .DIB7(ram_write_data[7]), .DIB6(ram_write_data[6]),
    .DIB5(ram_write_data[5]), .DIB4(ram_write_data[4]), .DIB3(ram_write_data[3]),
    .DIB2(ram_write_data[2]), .DIB1(ram_write_data[1]), .DIB0(ram_write_data[0]),
    .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0), .ADB9(1'b0), .ADB8(1'b0),
    .ADB7(1'b0), .ADB6(1'b0), .ADB5(1'b0), .ADB4(ram_write_address[5]), .ADB3(1'b0), .ADB2(1'b0),
    .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(ram_clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(narrow_data[17]), .DOA16(narrow_data[16]), .DOA15(narrow_data[15]),
    .DOA14(narrow_data[14]), .DOA13(narrow_data[13]), .DOA12(narrow_data[12]),
    .DOA11(narrow_data[11]), .DOA10(narrow_data[10]), .DOA9(narrow_data[9]),
    .DOA8(narrow_data[8]), .DOA7(narrow_data[7]), .DOA6(narrow_data[6]),
    .DOA5(narrow_data[5]), .DOA4(narrow_data[4]), .DOA3(narrow_data[3]),
    .DOA2(narrow_data[2]), .DOA1(narrow_data[1]), .DOA0(narrow_data[0]),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
    .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0()
  );

  task automatic ram_cycle;
    #5 ram_clock = 1'b1;
    #5 ram_clock = 1'b0;
  endtask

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

    // Long delay, several bits in flight
    fast_enable = 1'b1;
    wait (fast_bits == 2000);
    check(fast_errors == 0, $sformatf("100 taps on 0.5 ns bits, %0d of 2000 bits wrong", fast_errors));

    // Block RAM: x36 words with byte enables, x18 table from INITVAL
    ram_write = 1'b1;
    for (int w = 0; w < 4; w++) begin
      ram_write_address = 14'(w << 5);
      ram_write_data = {4'h9, 32'(w * 32'h01010101 + 32'h10203040)};
      ram_cycle();
    end
    ram_write = 1'b0;
    ram_write_address = 14'(2 << 5);
    ram_write_data = 36'hFFFFFFFFF;
    ram_cycle();
    ram_read_address = 14'(2 << 5);
    ram_cycle();
    check(wide_data == {4'h9, 32'h12223242}, $sformatf("x36 word 2 reads %h", wide_data));
    ram_read_address = 14'(1 << 5);
    ram_cycle();
    check(narrow_data == 18'h2ABCD, $sformatf("x18 row 1 from INITVAL reads %h", narrow_data));
    ram_read_address = 14'h0;
    ram_cycle();
    check(narrow_data == 18'h12345, $sformatf("x18 row 0 from INITVAL reads %h", narrow_data));
    check(wide_data == {4'h9, 32'h10203040}, $sformatf("x36 word 0 reads %h", wide_data));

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

    // Registered multiplier: latency, enables, resets and the sign control
    begin : registered_multiplier
      logic [17:0] sent_a [12];
      logic [17:0] sent_b [12];
      int          two_errors, three_errors;
      logic [35:0] two_before, three_before;

      two_errors = 0;
      three_errors = 0;
      for (int k = 0; k < 12; k++) begin
        sent_a[k] = 18'($urandom);
        sent_b[k] = 18'($urandom);
        dsp_a = sent_a[k];
        dsp_b = sent_b[k];
        dsp_cycle();
        if (k >= 1 && dsp_two !== signed_product(sent_a[k-1], sent_b[k-1])) two_errors++;
        if (k >= 2 && dsp_three !== signed_product(sent_a[k-2], sent_b[k-2])) three_errors++;
      end
      check(two_errors == 0, $sformatf("input and output registers, product two edges later, %0d wrong", two_errors));
      check(three_errors == 0, $sformatf("with the pipeline register, product three edges later, %0d wrong", three_errors));
      check(dsp_two_signed === 1'b1 && dsp_three_signed === 1'b1, "SIGNEDP follows the product");

      // Every register of the first holds while CE0 is low
      two_before = dsp_two;
      dsp_a = 18'h00003;
      dsp_b = 18'h00005;
      dsp_enable = 1'b0;
      dsp_cycle();
      dsp_cycle();
      check(dsp_two === two_before, "CE0 low holds the registers");
      dsp_enable = 1'b1;
      dsp_cycle();
      check(dsp_two === signed_product(sent_a[11], sent_b[11]), "held product moves on with CE0");
      dsp_cycle();
      check(dsp_two === 36'd15, "new operands after the hold, two stages");
      dsp_cycle();
      check(dsp_three === 36'd15, "new operands after the hold, three stages");

      // Output register on its own enable
      dsp_a = 18'h00007;
      dsp_output_enable = 1'b0;
      dsp_cycle();
      dsp_cycle();
      check(dsp_three === 36'd15, "CE1 low holds the output register only");
      dsp_output_enable = 1'b1;
      dsp_cycle();
      check(dsp_three === 36'd35, "pipeline ran on while the output was held");

      // Sign control is registered with its operand
      dsp_a = 18'h20000;
      dsp_b = 18'h3FFFF;
      dsp_signed = 1'b0;
      dsp_cycle();
      dsp_signed = 1'b1;
      dsp_cycle();
      check(dsp_two === 36'h7FFFE0000, $sformatf("unsigned operands registered, %h", dsp_two));
      dsp_cycle();
      check(dsp_two === 36'h000020000, $sformatf("signed operands registered, %h", dsp_two));

      // Synchronous reset waits for the edge, the asynchronous one does not
      two_before = dsp_two;
      three_before = dsp_three;
      dsp_reset = 1'b1;
      #1;
      check(dsp_two === two_before && dsp_three === 36'd0,
            "reset clears the asynchronous multiplier at once and the synchronous one not yet");
      dsp_cycle();
      check(dsp_two === 36'd0, "synchronous reset clears at the edge");
      dsp_reset = 1'b0;
      dsp_cycle();
      check(dsp_two === 36'd0 && dsp_three === 36'd0, "cleared inputs give a zero product");
      dsp_cycle();
      dsp_cycle();
      check(dsp_two === 36'h000020000 && dsp_three === 36'h000020000, "operands return after the reset");
    end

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
