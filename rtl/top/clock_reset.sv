// PLLs and per-domain resets. PLL A makes the link/datapath clock and the
// encode phase reference from the 40 MHz encode clock; PLL B makes the SRAM
// clock with its forward and capture phases; PLL C deskews the bridge clock
// onto the bridge's I/O registers; PLL D makes the control clock. Every
// domain reset is asserted asynchronously by the board reset or a lost lock
// and released synchronously to its clock.
module clock_reset #(
  parameter int FOLD = 3,
  // PLL B phases in VCO steps (1.5 ns) and eighths, DIV - 1 = 4 is zero:
  // forward 4.5 ns late, capture 0.375 ns late, from the SRAM budget
  parameter int SRAM_FWD_CPHASE = 7,
  parameter int SRAM_FWD_FPHASE = 0,
  parameter int SRAM_CAP_CPHASE = 4,
  parameter int SRAM_CAP_FPHASE = 2
) (
  input  logic       enc_clk,
  input  logic       usb_clk,
  input  logic       rst_n,

  output logic clk_link,
  output logic clk_link_q,
  output logic clk_dp,
  output logic enc_ref,
  output logic clk_sram,
  output logic clk_sram_fwd,
  output logic clk_sram_cap,
  output logic clk_bridge,
  output logic clk_ctrl,

  output logic rst_link,
  output logic rst_link_slot,
  output logic rst_link_copy,
  output logic rst_link_regs,
  output logic rst_dp,
  output logic rst_dp_seq,
  output logic rst_sram,
  output logic rst_sram_acq,
  output logic rst_bridge,
  output logic rst_bridge_tables,
  output logic rst_bridge_pins,
  output logic rst_bridge_far,
  output logic rst_ctrl,
  output logic pll_a_lock,
  output logic pll_b_lock,
  output logic pll_d_lock
);

  logic clk_80;
  logic pll_a_op, pll_b_fb, pll_c_op, pll_c_fb;
  logic pll_c_lock;

  // PLL A: 40 MHz in, VCO 480 MHz, fed back from the 40 MHz reference so the
  // loop fixes every output's phase against the encode clock. clk_link runs
  // two VCO periods (4.17 ns) ahead of each reference edge, the 80 MHz output
  // rises with the link edge that starts each slot, and clk_link_q trails clk_link by one
  // VCO period for the word clock phase detector.
  // Sites are fixed: nextpnr otherwise swaps A and B, and PLL A then takes
  // enc_clk over 4 ns of fabric instead of its dedicated input.
  (* FREQUENCY_PIN_CLKI = "40", BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(0)
  ) u_pll_a (
    .CLKI(enc_clk), .CLKFB(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_a_op), .CLKOS(enc_ref), .CLKOS2(clk_80), .CLKOS3(clk_link_q),
    .LOCK(pll_a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_link = pll_a_op;
  assign clk_dp   = (FOLD == 3) ? pll_a_op : clk_80;

  // PLL B: 40 MHz in, PFD 13.33 MHz, VCO 666.67 MHz, 133.33 MHz SRAM clock
  // with forward and capture phases. The control clock has a PLL of its own,
  // because the only VCOs that give both 133.33 and 50 MHz are 400 and
  // 800 MHz, the two ends of the range.
  (* FREQUENCY_PIN_CLKI = "40", BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5),
    .CLKOS_CPHASE(SRAM_FWD_CPHASE), .CLKOS_FPHASE(SRAM_FWD_FPHASE),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5),
    .CLKOS2_CPHASE(SRAM_CAP_CPHASE), .CLKOS2_FPHASE(SRAM_CAP_FPHASE)
  ) u_pll_b (
    .CLKI(enc_clk), .CLKFB(pll_b_fb),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_b_fb), .CLKOS(clk_sram_fwd), .CLKOS2(clk_sram_cap), .CLKOS3(),
    .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_sram = pll_b_fb;

  // PLL C: the bridge clock from its top-bank PCLK pin. CLKOP goes round the
  // primary clock tree and back into CLKFB, so the loop cancels the tree
  // delay. The loop lines the tree up with CLKI, which trails the usb_clk pin
  // by about 1.2 ns of input buffer and route, so the whole bridge domain
  // runs on CLKOS, 1.071 ns (6 steps of 0.179 ns at VCO 700 MHz) ahead of
  // CLKOP, the grid step nearest the centre of the input windows (pin and
  // bank plan). CLKOP itself clocks nothing.
  (* FREQUENCY_PIN_CLKI = "100", BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(6), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(7), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
  ) u_pll_c (
    .CLKI(usb_clk), .CLKFB(pll_c_fb),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_c_op), .CLKOS(clk_bridge), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_c_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // A direct CLKOP to CLKFB wire is routed beside the PLL and compensates
  // nothing, so the feedback takes a primary clock buffer of its own.
  DCCA u_bridge_feedback (.CLKI(pll_c_op), .CE(1'b1), .CLKO(pll_c_fb));

  // PLL D: 40 MHz in over fabric like PLL B, PFD 10 MHz, VCO 600 MHz,
  // 50 MHz control clock fed back from its own tree
  (* FREQUENCY_PIN_CLKI = "40", BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(4), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0)
  ) u_pll_d (
    .CLKI(enc_clk), .CLKFB(clk_ctrl),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_ctrl), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_d_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // domain resets
  logic board_rst;
  assign board_rst = !rst_n;

  // The slot timer and the first stages of the slot copies beside PLL A take
  // a copy of rst_link's last stage, because one register reaching them and
  // every other link-clock user missed by 0.69 ns. The later stages of the
  // slot copies and the register file's link-side crossings take copies too;
  // on the last grade 7 spread rst_link reached them 0.49 and 1.45 ns late.
  // All four release together.
  reset_sync #(.COPIES(4)) u_rst_link (.clk(clk_link), .arst(board_rst | !pll_a_lock),
    .rst({rst_link_regs, rst_link_copy, rst_link_slot, rst_link}));
  // The sequencer takes a copy of rst_dp's last stage, placed beside it,
  // because one register reaching it and the rest of the datapath's direct
  // users missed clk_dp by 0.91 ns. Both release in the same cycle.
  reset_sync #(.COPIES(2)) u_rst_dp (.clk(clk_dp), .arst(board_rst | !pll_a_lock), .rst({rst_dp_seq, rst_dp}));
  // The acquisition FIFO's read side and the table FIFO's write side take
  // copies of their domain's reset, placed beside them. At grade 7 the single
  // registers sat up to 4.5 ns of routing away, and paths through the FIFOs'
  // reset terms missed clk_sram by 0.41 ns and clk_bridge by 1.48 ns. Each
  // pair releases in the same cycle.
  reset_sync #(.COPIES(2)) u_rst_sram   (.clk(clk_sram),   .arst(board_rst | !pll_b_lock), .rst({rst_sram_acq, rst_sram}));
  // The pin engine and its bottom-edge groups take copies of rst_bridge, so
  // that the bridge core's register can sit by the core. One register for
  // all reached the core 0.68 ns late at grade 7. All four release together.
  reset_sync #(.COPIES(4)) u_rst_bridge (.clk(clk_bridge), .arst(board_rst | !pll_c_lock),
    .rst({rst_bridge_far, rst_bridge_pins, rst_bridge_tables, rst_bridge}));
  reset_sync u_rst_ctrl   (.clk(clk_ctrl),   .arst(board_rst | !pll_d_lock), .rst(rst_ctrl));

endmodule
