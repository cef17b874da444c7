// ECP5 primitive declarations for read_slang; synth_ecp5 maps the instances
(* blackbox *)
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
endmodule
(* blackbox *)
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0")
  (input CLKI, input RST, input ALIGNWD, output CDIVX);
endmodule
(* blackbox *)
module IDDRX2F #(parameter GSR = "ENABLED")
  (input D, input SCLK, input ECLK, input RST, input ALIGNWD, output Q0, output Q1, output Q2, output Q3);
endmodule
(* blackbox *)
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
  (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
endmodule
(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV = 1, parameter CLKFB_DIV = 1, parameter CLKOP_DIV = 8, parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8, parameter CLKOS3_DIV = 8, parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED", parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0, parameter CLKOS_CPHASE = 0, parameter CLKOS2_CPHASE = 0, parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0, parameter CLKOS_FPHASE = 0, parameter CLKOS2_FPHASE = 0, parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP", parameter CLKOP_TRIM_POL = "RISING", parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING", parameter CLKOS_TRIM_DELAY = 0, parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB", parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0, parameter PLL_LOCK_DELAY = 200, parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED", parameter SYNC_ENABLE = "DISABLED", parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED", parameter PLLRST_ENA = "DISABLED", parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, input CLKFB, input PHASESEL1, input PHASESEL0, input PHASEDIR, input PHASESTEP,
  input PHASELOADREG, input STDBY, input PLLWAKESYNC, input RST, input ENCLKOP, input ENCLKOS,
  input ENCLKOS2, input ENCLKOS3, output CLKOP, output CLKOS, output CLKOS2, output CLKOS3,
  output LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
endmodule
(* blackbox *)
module ODDRX1F #(parameter GSR = "ENABLED")
  (input D0, input D1, input SCLK, input RST, output Q);
endmodule
(* blackbox *)
module OFS1P3BX #(parameter GSR = "ENABLED")
  (input D, input SP, input SCLK, input PD, output Q);
endmodule
(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED")
  (input D, input SP, input SCLK, input CD, output Q);
endmodule
(* blackbox *)
module IFS1P3DX #(parameter GSR = "ENABLED")
  (input D, input SP, input SCLK, input CD, output Q);
endmodule
(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
(* blackbox *)
module IFS1P3BX #(parameter GSR = "ENABLED")
  (input D, input SP, input SCLK, input PD, output Q);
endmodule
(* blackbox *)
module DCCA (input CLKI, input CE, output CLKO);
endmodule
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter GSR              = "ENABLED"
) (
  input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  SIGNEDA, SIGNEDB, CLK0, CE0, RST0,
  output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
  output P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35
);
endmodule
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED"
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
endmodule
