// DAC interface from the PLL to the pins: lane order, frame clock, and the same latency after every restart
`timescale 1ns / 1ps
module tb_dac_tx;

  localparam int  ANTENNAS = 8;
  localparam int  LANES = 2 * ANTENNAS;
  localparam int  RESTARTS = 4;
  localparam real UI = 1000.0 / 480.0;

  logic dac_ref_clk = 1'b0;
  logic core_rst = 1'b1;

  always #(1000.0 / 60.0) dac_ref_clk = ~dac_ref_clk;

  logic core_clk, phase30, dac_eclk, dac_clk, core_pll_locked;
  logic divider_rst, eclk_stop, running;
  logic [1:0] sample_phase;

  dbf_clocks clocks (
    .dac_ref_clk(dac_ref_clk), .sup_clk(1'b0), .link_clk_pad(1'b0),
    .core_pll_rst(1'b0), .mgmt_pll_rst(1'b1), .link_divider_rst(1'b1), .link_word_slip(1'b0),
    .dac_divider_rst(divider_rst), .dac_eclk_stop(eclk_stop),
    .core_clk(core_clk), .phase30(phase30), .dac_eclk(dac_eclk), .dac_clk(dac_clk),
    .mgmt_clk(), .link_eclk(), .link_clk(), .core_pll_locked(core_pll_locked), .mgmt_pll_locked()
  );

  dbf_sample_phase sample_grid (.core_clk(core_clk), .phase30(phase30), .sample_phase(sample_phase));

  // Core side: one sample per period at phase 1, antenna a carries {count + a, ~(count + a)}
  logic                      out_valid = 1'b0;
  logic [ANTENNAS-1:0][31:0] out_data = '0;
  logic [15:0]               count = '0;
  real                       sent_time [65536];

  always @(posedge core_clk) begin
    out_valid <= sample_phase == 2'd0;
    if (sample_phase == 2'd0) begin
      count <= count + 1'b1;
      for (int a = 0; a < ANTENNAS; a++) out_data[a] <= {count + 16'(a), ~(count + 16'(a))};
      sent_time[count] = $realtime;
    end
  end

  logic [LANES-1:0] dac_data;
  logic             dac_fclk;

  dbf_dac_tx dut (
    .core_clk(core_clk), .core_rst(core_rst), .sample_phase(sample_phase),
    .out_valid(out_valid), .out_data(out_data),
    .divider_rst(divider_rst), .eclk_stop(eclk_stop), .running(running),
    .dac_eclk(dac_eclk), .dac_clk(dac_clk), .dac_data_pad(dac_data), .dac_fclk_pad(dac_fclk)
  );

  // Pin-side receiver: bits are sampled half a bit after each edge-clock edge
  logic [15:0] shift [LANES];
  logic [15:0] frame_shift = '0;
  int          bit_count = 0;
  int          words = 0;
  int          errors = 0;
  real         latency = 0.0;
  real         first_latency [RESTARTS];
  int          restart = 0;
  logic        checking = 1'b0;

  always @(dac_eclk) if (checking) begin
    #(UI / 2);
    frame_shift = {frame_shift[14:0], dac_fclk};
    for (int l = 0; l < LANES; l++) shift[l] = {shift[l][14:0], dac_data[l]};
    bit_count++;
    // A word ends where the frame clock has shown eight ones then eight zeros
    if (frame_shift == 16'hFF00) begin
      logic [15:0] value;
      value = shift[0];
      for (int a = 0; a < ANTENNAS; a++) begin
        if (shift[2*a] !== value + 16'(a) || shift[2*a+1] !== ~(value + 16'(a))) begin
          errors++;
          if (errors < 10) $display("FAIL antenna %0d: %04x %04x after %04x", a, shift[2*a], shift[2*a+1], value);
        end
      end
      // Latency from the core register to the first bit of the word at the pin
      latency = $realtime - UI / 2 - 15 * UI - sent_time[value];
      if (words == 0) first_latency[restart] = latency;
      else if (latency > first_latency[restart] + 0.01 || latency < first_latency[restart] - 0.01) begin
        errors++;
        $display("FAIL latency moved to %0.3f ns", latency);
      end
      words++;
    end
  end

  initial begin
    for (restart = 0; restart < RESTARTS; restart++) begin
      // Release the core reset at a different point of the sample grid each time
      core_rst = 1'b1;
      checking = 1'b0;
      wait (core_pll_locked);
      repeat (20 + 7 * restart) @(posedge core_clk);
      // Every word from the first one after the start must be a sample of the core at the same
      // latency
      core_rst = 1'b0;
      words = 0;
      frame_shift = '0;
      checking = 1'b1;
      wait (running);
      repeat (340) @(posedge core_clk);
      $display("restart %0d: %0d words, latency %0.3f ns", restart, words, first_latency[restart]);
      if (words < 90) begin
        errors++;
        $display("FAIL only %0d words", words);
      end
      if (first_latency[restart] > first_latency[0] + 0.01 || first_latency[restart] < first_latency[0] - 0.01) begin
        errors++;
        $display("FAIL latency differs from the first start");
      end
    end
    if (errors != 0) $fatal(1, "tb_dac_tx: %0d errors", errors);
    $display("PASS tb_dac_tx: latency %0.3f ns on %0d starts", first_latency[0], RESTARTS);
    $finish;
  end

endmodule
