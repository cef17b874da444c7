// Link FIFO storage: 512 x 36 in two DP16KD of 1024 x 18, each holding one
// half of the word in its lower 512 addresses. Port A writes on the word
// clock and port B reads on the link clock through the block's own read latch
// (rd_en) and output register (out_en), so a word shows two cycles after its
// read and the RAM's clock-to-out is that of a register.
module link_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic        out_en,
  input  logic [8:0]  rd_addr,
  output logic [35:0] rd_data
);

  // Instantiated, because yosys maps memories to DP16KD without the output
  // register. In 18-bit mode AD13 to AD4 are the word address and AD1, AD0
  // the write's byte enables.
  logic [13:0] write_port, read_port;

  assign write_port = {1'b0, wr_addr, 4'b0011};
  assign read_port  = {1'b0, rd_addr, 4'b0000};

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [17:0] write_word, read_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] unused_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word = wr_data[18*half +: 18];
    assign rd_data[18*half +: 18] = read_word;

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
    ) u_bram (
      .DIA0(write_word[0]), .DIA1(write_word[1]), .DIA2(write_word[2]), .DIA3(write_word[3]), .DIA4(write_word[4]), .DIA5(write_word[5]),
      .DIA6(write_word[6]), .DIA7(write_word[7]), .DIA8(write_word[8]), .DIA9(write_word[9]), .DIA10(write_word[10]), .DIA11(write_word[11]),
      .DIA12(write_word[12]), .DIA13(write_word[13]), .DIA14(write_word[14]), .DIA15(write_word[15]), .DIA16(write_word[16]), .DIA17(write_word[17]),
      .ADA0(write_port[0]), .ADA1(write_port[1]), .ADA2(write_port[2]), .ADA3(write_port[3]), .ADA4(write_port[4]), .ADA5(write_port[5]),
      .ADA6(write_port[6]), .ADA7(write_port[7]), .ADA8(write_port[8]), .ADA9(write_port[9]), .ADA10(write_port[10]), .ADA11(write_port[11]),
      .ADA12(write_port[12]), .ADA13(write_port[13]),
      .CEA(wr_en), .OCEA(1'b1), .CLKA(wr_clk), .WEA(wr_en), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
      .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(read_port[0]), .ADB1(read_port[1]), .ADB2(read_port[2]), .ADB3(read_port[3]), .ADB4(read_port[4]), .ADB5(read_port[5]),
      .ADB6(read_port[6]), .ADB7(read_port[7]), .ADB8(read_port[8]), .ADB9(read_port[9]), .ADB10(read_port[10]), .ADB11(read_port[11]),
      .ADB12(read_port[12]), .ADB13(read_port[13]),
      .CEB(rd_en), .OCEB(out_en), .CLKB(rd_clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .DOA0(unused_word[0]), .DOA1(unused_word[1]), .DOA2(unused_word[2]), .DOA3(unused_word[3]), .DOA4(unused_word[4]), .DOA5(unused_word[5]),
      .DOA6(unused_word[6]), .DOA7(unused_word[7]), .DOA8(unused_word[8]), .DOA9(unused_word[9]), .DOA10(unused_word[10]), .DOA11(unused_word[11]),
      .DOA12(unused_word[12]), .DOA13(unused_word[13]), .DOA14(unused_word[14]), .DOA15(unused_word[15]), .DOA16(unused_word[16]), .DOA17(unused_word[17]),
      .DOB0(read_word[0]), .DOB1(read_word[1]), .DOB2(read_word[2]), .DOB3(read_word[3]), .DOB4(read_word[4]), .DOB5(read_word[5]),
      .DOB6(read_word[6]), .DOB7(read_word[7]), .DOB8(read_word[8]), .DOB9(read_word[9]), .DOB10(read_word[10]), .DOB11(read_word[11]),
      .DOB12(read_word[12]), .DOB13(read_word[13]), .DOB14(read_word[14]), .DOB15(read_word[15]), .DOB16(read_word[16]), .DOB17(read_word[17]));
  end

endmodule
