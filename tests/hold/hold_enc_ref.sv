// A PLL output sampled as data on another output of the same PLL, as
// slot_timer samples enc_ref on clk_link
module hold_enc_ref (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic clk_link, enc_ref, lock;

  (* FREQUENCY_PIN_CLKI = "100", BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(14), .CLKOS_FPHASE(0)
  ) u_pll (
    .CLKI(clk), .CLKFB(clk_link),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_link), .CLKOS(enc_ref), .CLKOS2(), .CLKOS3(),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic ref_q, ref_prev, mark;

  always_ff @(posedge clk_link) begin
    ref_q    <= enc_ref;
    ref_prev <= ref_q;
    mark     <= (ref_q & !ref_prev) ^ d;
  end

  assign q = mark & lock;

endmodule
