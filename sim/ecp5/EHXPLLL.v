`timescale 1ns / 1ps
// General-purpose PLL that follows its reference period by period
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The VCO is not simulated edge by edge. Each reference period is cut into
  // eighths of a VCO cycle (the FPHASE step), and only the eighths where an
  // output changes are scheduled. The feedback output rises on the reference
  // edge and sets the phase of the others. CLKFB is not traced, and the
  // feedback divider is taken from FEEDBK_PATH.
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_PHASE =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                                           8 * CLKOP_CPHASE + CLKOP_FPHASE;
  localparam integer EIGHTHS = 8 * CLKFB_DIV * FEEDBACK_DIV;
  localparam integer LOCK_PERIODS = 16;

  localparam integer OP_PHASE  = 8 * CLKOP_CPHASE + CLKOP_FPHASE;
  localparam integer OS_PHASE  = 8 * CLKOS_CPHASE + CLKOS_FPHASE;
  localparam integer OS2_PHASE = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
  localparam integer OS3_PHASE = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
  localparam OP_ON  = (CLKOP_ENABLE == "ENABLED");
  localparam OS_ON  = (CLKOS_ENABLE == "ENABLED");
  localparam OS2_ON = (CLKOS2_ENABLE == "ENABLED");
  localparam OS3_ON = (CLKOS3_ENABLE == "ENABLED");

  wire held = (RST === 1'b1) || (STDBY === 1'b1);

  // Reference edges
  integer divide_count = 0;
  integer pfd_count = 0;
  integer stable = 0;
  real    period = 0.0;
  real    pfd_time = -1.0;

  always @(posedge CLKI) begin : reference
    real measured;
    if (divide_count < CLKI_DIV - 1)
      divide_count = divide_count + 1;
    else begin
      divide_count = 0;
      measured = $realtime - pfd_time;
      if (pfd_time >= 0.0 && period > 0.0 &&
          measured > 0.99 * period && measured < 1.01 * period) begin
        if (stable < LOCK_PERIODS)
          stable = stable + 1;
        period = measured;
      end else begin
        stable = 0;
        if (pfd_time >= 0.0 && (period == 0.0 || measured < 2.0 * period))
          period = measured;
      end
      pfd_time = $realtime;
      pfd_count = pfd_count + 1;
    end
  end

  // Output levels
  reg op = 1'b0;
  reg os = 1'b0;
  reg os2 = 1'b0;
  reg os3 = 1'b0;
  reg locked = 1'b0;

  function automatic level(input longint position, input integer phase, input integer divider);
    longint span;
    span = 8 * divider;
    level = ((position - phase) % span + span) % span < 4 * divider;
  endfunction

  longint position = 1024 * EIGHTHS;

  initial begin : vco
    integer seen;
    integer step;
    real    start;
    real    target;
    reg     restart;
    reg     next_op, next_os, next_os2, next_os3;

    seen = 0;
    start = 0.0;
    forever begin
      // Next period starts on a reference edge, or runs free when it is late
      if (held || period == 0.0) begin
        {op, os, os2, os3, locked} = 5'b0;
        wait (!held && period > 0.0 && pfd_count != seen);
      end else if (pfd_count == seen) begin
        fork
          wait (pfd_count != seen);
          #(start + 1.01 * period - $realtime);
        join_any
        disable fork;
      end

      if (pfd_count != seen) begin
        seen = pfd_count;
        start = pfd_time;
        locked = (stable >= LOCK_PERIODS);
      end else begin
        start = start + period;
        stable = 0;
        locked = 1'b0;
      end
      position = position - ((position - FEEDBACK_PHASE) % EIGHTHS);
      if (position < 0)
        position = position + EIGHTHS;

      restart = 1'b0;
      for (step = 0; step < EIGHTHS && !restart; step = step + 1) begin
        next_op  = OP_ON  && level(position + step, OP_PHASE, CLKOP_DIV);
        next_os  = OS_ON  && level(position + step, OS_PHASE, CLKOS_DIV);
        next_os2 = OS2_ON && level(position + step, OS2_PHASE, CLKOS2_DIV);
        next_os3 = OS3_ON && level(position + step, OS3_PHASE, CLKOS3_DIV);
        if ({next_op, next_os, next_os2, next_os3} != {op, os, os2, os3}) begin
          target = start + step * period / EIGHTHS;
          if (target > $realtime)
            #(target - $realtime);
          if (held || pfd_count != seen)
            restart = 1'b1;
          else
            {op, os, os2, os3} = {next_op, next_os, next_os2, next_os3};
        end
      end
      position = position + EIGHTHS;
    end
  end

  assign CLKOP = op;
  assign CLKOS = os;
  assign CLKOS2 = os2;
  assign CLKOS3 = os3;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? os  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? os2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? os3 : op;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
