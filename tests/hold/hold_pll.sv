// Short paths between two 100 MHz outputs of one PLL, CLKOS one VCO period after CLKOP
module hold_pll (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic clk_op, clk_os, lock;

  (* FREQUENCY_PIN_CLKI = "100" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(0)
  ) u_pll (
    .CLKI(clk), .CLKFB(clk_op),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_op), .CLKOS(clk_os), .CLKOS2(), .CLKOS3(),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic launch, capture, back;

  always_ff @(posedge clk_op) launch  <= d;
  always_ff @(posedge clk_os) capture <= launch;
  always_ff @(posedge clk_op) back    <= capture;

  assign q = back & lock;

endmodule
