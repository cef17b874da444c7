`timescale 1ps/1ps
// Simulation model of the ECP5 EHXPLLL.
//
// Output edges sit on a grid of eighth VCO periods. The feedback output is tied to
// CLKI: every CLKFB_DIV-th edge of it lands exactly on every CLKI_DIV-th CLKI rising
// edge, and each edge time is computed from the last measured reference period, so
// the outputs follow CLKI without drift. Phases use the Lattice convention that
// CPHASE = DIV - 1 with FPHASE = 0 is zero phase; FPHASE adds eighths of a VCO period.
// Not modelled: dynamic phase shift, standby, the ENCLK* output enables (instances
// written in the Lattice style tie them low and the outputs still run) and jitter.
// Behavioural model for simulation only: initialised state, unused vendor parameters
// and blocking updates are deliberate here.
// verilator lint_off PROCASSINIT
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
// verilator lint_off REALCVT
// verilator lint_off ZERODLY
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED",
  // model only: stable reference periods before LOCK rises
  parameter integer LOCK_COUNT       = 16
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

  // feedback output and grid size
  localparam integer FB_SEL = (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
                              (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
                              (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                              (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
  localparam integer FB_DIV = (FB_SEL == 1) ? CLKOS_DIV : (FB_SEL == 2) ? CLKOS2_DIV :
                              (FB_SEL == 3) ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FB_CPHASE = (FB_SEL == 1) ? CLKOS_CPHASE : (FB_SEL == 2) ? CLKOS2_CPHASE :
                                 (FB_SEL == 3) ? CLKOS3_CPHASE : CLKOP_CPHASE;
  localparam integer FB_FPHASE = (FB_SEL == 1) ? CLKOS_FPHASE : (FB_SEL == 2) ? CLKOS2_FPHASE :
                                 (FB_SEL == 3) ? CLKOS3_FPHASE : CLKOP_FPHASE;
  localparam integer VCO_PER_PFD = CLKFB_DIV * FB_DIV;
  localparam integer TICKS = 8 * VCO_PER_PFD;

  reg op_q = 1'b0, os_q = 1'b0, os2_q = 1'b0, os3_q = 1'b0;
  reg lock_q = 1'b0;
  reg ref_lost = 1'b0;
  reg running = 1'b0;
  reg config_ok = 1'b1;
  reg range_error = 1'b0;

  // anchor: reference edge time, its grid tick and the reference period
  time anchor_time = 0;
  time anchor_tick = 0;
  time pfd_period  = 0;
  time last_ref    = 0;
  integer ref_count = 0;
  integer stable    = 0;
  integer clki_seen = 0;

  wire in_reset = (PLLRST_ENA == "ENABLED") && (RST === 1'b1);

  // parameter check
  initial begin
    if (FB_SEL < 0) begin
      $display("ERROR: EHXPLLL %m: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
      config_ok = 1'b0;
    end
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128 ||
        CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128 ||
        CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128) begin
      $display("ERROR: EHXPLLL %m: a divider is outside 1 to 128");
      config_ok = 1'b0;
    end
    if (CLKOP_FPHASE > 7 || CLKOS_FPHASE > 7 || CLKOS2_FPHASE > 7 || CLKOS3_FPHASE > 7 ||
        CLKOP_CPHASE > 127 || CLKOS_CPHASE > 127 || CLKOS2_CPHASE > 127 || CLKOS3_CPHASE > 127) begin
      $display("ERROR: EHXPLLL %m: a phase setting is out of range");
      config_ok = 1'b0;
    end
    if (DPHASE_SOURCE == "ENABLED")
      $display("WARNING: EHXPLLL %m: dynamic phase shift is not modelled");
  end

  // reference edges and lock
  reg  resync = 1'b1;
  time period;
  reg  bad;

  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      running   <= 1'b0;
      lock_q    <= 1'b0;
      ref_count <= 0;
      stable    <= 0;
      clki_seen <= 0;
      resync    <= 1'b1;
    end else if (config_ok) begin
      clki_seen <= (clki_seen + 1) % CLKI_DIV;
      if (clki_seen == 0) begin
        period = $time - last_ref;
        if (ref_count == 0) begin
          ref_count <= 1;
        end else if (pfd_period != 0 && period > pfd_period + pfd_period / 2) begin
          // reference back after a gap: measure again, then re-anchor
          stable    <= 0;
          lock_q    <= 1'b0;
          ref_count <= 1;
          resync    <= 1'b1;
        end else begin
          bad = out_of_range(period);
          if (pfd_period != 0 && period <= pfd_period + pfd_period / 1000 &&
              period + pfd_period / 1000 >= pfd_period)
            stable <= stable + 1;
          else
            stable <= 0;
          pfd_period  <= period;
          anchor_time <= $time;
          anchor_tick <= resync ? ((now_tick(0) + TICKS / 2) / TICKS) * TICKS
                                : anchor_tick + TICKS;
          resync      <= 1'b0;
          running     <= !bad;
          lock_q      <= !bad && stable >= LOCK_COUNT;
          range_error <= bad;
        end
        last_ref <= $time;
      end
    end
  end

  // reference lost: the VCO holds its last period and LOCK falls
  always begin
    if (running && pfd_period > 0) begin
      #(pfd_period / 2);
      ref_lost <= $time - last_ref > 2 * pfd_period;
    end else begin
      @(posedge running);
    end
  end

  function out_of_range(input time ref_period);
    real pfd_mhz, vco_mhz, in_mhz;
    begin
      pfd_mhz = 1.0e6 / ref_period;
      in_mhz  = pfd_mhz * CLKI_DIV;
      vco_mhz = pfd_mhz * VCO_PER_PFD;
      out_of_range = pfd_mhz < 3.125 || pfd_mhz > 400.0 || in_mhz < 8.0 || in_mhz > 400.0 ||
                     vco_mhz < 400.0 || vco_mhz > 800.0;
      if (out_of_range && !range_error)
        $display("ERROR: EHXPLLL %m: CLKI %0.3f MHz, PFD %0.3f MHz, VCO %0.3f MHz out of range",
                 in_mhz, pfd_mhz, vco_mhz);
    end
  endfunction

  // grid tick to simulation time from the latest anchor
  function time tick_time(input time tick);
    begin
      if (tick <= anchor_tick)
        tick_time = anchor_time - ((anchor_tick - tick) * pfd_period) / TICKS;
      else
        tick_time = anchor_time + ((tick - anchor_tick) * pfd_period) / TICKS;
    end
  endfunction

  function time now_tick(input integer dummy);
    begin
      if (pfd_period == 0)
        now_tick = anchor_tick;
      else
        now_tick = anchor_tick + (($time - anchor_time) * TICKS) / pfd_period;
    end
  endfunction

  // offset of an output against the feedback output, in eighth VCO periods, made positive
  function time offset(input integer div, input integer cphase, input integer fphase);
    integer raw;
    begin
      raw = 8 * ((cphase - div + 1) - (FB_CPHASE - FB_DIV + 1)) + (fphase - FB_FPHASE);
      raw = raw % (8 * div);
      if (raw < 0)
        raw = raw + 8 * div;
      offset = raw;
    end
  endfunction

  // one process per output: next edge on the grid, wait for it, drive it
  `define EHXPLLL_OUTPUT(Q, DIV, CPH, FPH, EN) \
  always begin : gen_``Q \
    time half, first, edge_tick, start, t; \
    if (!running || EN != "ENABLED") begin \
      Q = 1'b0; \
      @(posedge running); \
    end else begin \
      half  = 4 * DIV; \
      first = offset(DIV, CPH, FPH); \
      start = now_tick(0) + 1; \
      edge_tick = (start <= first) ? first : first + ((start - first + half - 1) / half) * half; \
      while (running) begin \
        t = tick_time(edge_tick); \
        if (t > $time) \
          #(t - $time); \
        if (running) \
          Q = ((edge_tick - first) / half) % 2 == 0; \
        edge_tick = edge_tick + half; \
      end \
      Q = 1'b0; \
    end \
  end

  `EHXPLLL_OUTPUT(op_q,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE)
  `EHXPLLL_OUTPUT(os_q,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE)
  `EHXPLLL_OUTPUT(os2_q, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE)
  `EHXPLLL_OUTPUT(os3_q, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE)
  `undef EHXPLLL_OUTPUT

  assign CLKOP    = op_q;
  assign CLKOS    = os_q;
  assign CLKOS2   = os2_q;
  assign CLKOS3   = os3_q;
  assign LOCK     = lock_q & !ref_lost;
  assign INTLOCK  = lock_q & !ref_lost;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FB_SEL == 1) ? os_q : (FB_SEL == 2) ? os2_q : (FB_SEL == 3) ? os3_q : op_q;

endmodule
// verilator lint_on PROCASSINIT
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on BLKSEQ
// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
// verilator lint_on REALCVT
// verilator lint_on ZERODLY
