`timescale 1ps/1ps
// Simulation model of the ECP5 DP16KD in the configuration the design
// instantiates: both ports 1024 x 18 (byte enables on AD1 and AD0), write
// mode NORMAL, chip select decode 0b000, output register per port
// (REGMODE_x NOREG or OUTREG) and synchronous reset of the read latch and
// the output register. GSR and INITVAL are not modelled. Any other parameter
// value stops the simulation.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED"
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

  // configuration check
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD %m: data width %0d/%0d not modelled (18 only)", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE %0s/%0s not modelled", REGMODE_A, REGMODE_B);
    if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL")
      $fatal(1, "DP16KD %m: WRITEMODE %0s/%0s not modelled (NORMAL only)", WRITEMODE_A, WRITEMODE_B);
    if (RESETMODE != "SYNC" || ASYNC_RESET_RELEASE != "SYNC")
      $fatal(1, "DP16KD %m: RESETMODE %0s, ASYNC_RESET_RELEASE %0s not modelled (SYNC only)",
             RESETMODE, ASYNC_RESET_RELEASE);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: CSDECODE %0s/%0s not modelled (0b000 only)", CSDECODE_A, CSDECODE_B);
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: clock inversion %0s/%0s not modelled", CLKAMUX, CLKBMUX);
  end

  reg [17:0] mem [0:1023];

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [9:0]  addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  wire [9:0]  addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // read latch and output register per port
  reg  [17:0] latch_a, latch_b, out_a, out_b;

  // port A
  always @(posedge CLKA) begin
    if (CEA && select_a && WEA) begin
      if (ADA0) mem[addr_a][8:0]  <= dia[8:0];
      if (ADA1) mem[addr_a][17:9] <= dia[17:9];
    end
    if (RSTA)
      latch_a <= 18'd0;
    else if (CEA && select_a && !WEA)
      latch_a <= mem[addr_a];
    if (RSTA)
      out_a <= 18'd0;
    else if (OCEA)
      out_a <= latch_a;
  end

  // port B
  always @(posedge CLKB) begin
    if (CEB && select_b && WEB) begin
      if (ADB0) mem[addr_b][8:0]  <= dib[8:0];
      if (ADB1) mem[addr_b][17:9] <= dib[17:9];
    end
    if (RSTB)
      latch_b <= 18'd0;
    else if (CEB && select_b && !WEB)
      latch_b <= mem[addr_b];
    if (RSTB)
      out_b <= 18'd0;
    else if (OCEB)
      out_b <= latch_b;
  end

  wire [17:0] doa = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  wire [17:0] dob = (REGMODE_B == "OUTREG") ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on WIDTHEXPAND
