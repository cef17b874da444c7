// PLL settings for the VCO range check, every VCO inside 400 to 800 MHz
module vco_good #(
  parameter int C_CPHASE = 6
) (
  input  logic enc_clk,
  input  logic usb_clk,
  output logic [5:0] clk
);

  localparam int B_INPUT_DIV = 3;
  localparam int B_FEEDBACK_DIV = 10;
  localparam int B_OUTPUT_DIV = B_INPUT_DIV + 2;
  localparam string B_PATH = "CLKOP";

  logic b_feedback, c_op, c_feedback;

  // 40 / 1 x 1 x 12 = 480 MHz
  (* FREQUENCY_PIN_CLKI = "40", BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS"),
    .CLKOP_DIV(4), .CLKOP_CPHASE(5), .CLKOS_DIV(12), .CLKOS_CPHASE(11)
  ) u_pll_a (
    .CLKI(enc_clk), .CLKFB(1'b0), .CLKOP(clk[0]), .CLKOS(clk[1]), .LOCK()
  );

  // 40 / 3 x 10 x 5 = 666.67 MHz
  (* FREQUENCY_PIN_CLKI = "40.000", BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(B_INPUT_DIV), .CLKFB_DIV(B_FEEDBACK_DIV), .FEEDBK_PATH(B_PATH),
    .CLKOP_DIV(B_OUTPUT_DIV), .CLKOP_CPHASE(B_OUTPUT_DIV - 1)
  ) u_pll_b (
    .CLKI(enc_clk), .CLKFB(b_feedback), .CLKOP(b_feedback), .LOCK()
  );

  assign clk[2] = b_feedback;

  // 100 x 7 = 700 MHz, fed back through a clock buffer
  (* FREQUENCY_PIN_CLKI = "100.0" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(7), .CLKOP_CPHASE(6), .CLKOS_DIV(7), .CLKOS_CPHASE(C_CPHASE), .CLKOS_FPHASE(1)
  ) u_pll_c (
    .CLKI(usb_clk), .CLKFB(c_feedback), .CLKOP(c_op), .CLKOS(clk[3]), .LOCK()
  );

  DCCA u_feedback (.CLKI(c_op), .CE(1'b1), .CLKO(c_feedback));

X
  (* FREQUENCY_PIN_CLKI = "40" *)
  EHXPLLL #(
    .CLKFB_DIV(5), .FEEDBK_PATH("INT_OS3"), .CLKOS3_DIV(3), .CLKOP_DIV(12)
  ) u_pll_d (
    .CLKI(enc_clk), .CLKFB(1'b0), .CLKOP(clk[4]), .CLKOS3(clk[5]), .LOCK()
  );

endmodule
