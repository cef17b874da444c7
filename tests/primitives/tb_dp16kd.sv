`timescale 1ps/1ps
// DP16KD model: write on port A and read on port B on unrelated clocks, read
// latency 1 without and 2 with the output register, CEB and OCEB hold, byte
// enables, reset. BAD_PARAM builds an instance the model must refuse.
module tb_dp16kd;

  logic        clk_a = 1'b0, clk_b = 1'b0;
  logic        bad;
  logic        ce_a = 1'b0, we_a = 1'b0, ce_b = 1'b0, oce_b = 1'b0, rst_b = 1'b0;
  logic [1:0]  byte_enable = 2'b11;
  logic [9:0]  addr_a = '0, addr_b = '0;
  logic [17:0] din = '0;
  logic [17:0] dout_noreg, dout_outreg;
  logic [13:0] port_a, port_b;
  logic [17:0] word;
  int          errors = 0;

  always #5000 clk_a = !clk_a;
  always #3500 clk_b = !clk_b;

  assign port_a = {addr_a, 2'b00, byte_enable};
  assign port_b = {addr_b, 4'b0000};

  DP16KD #(.REGMODE_B("NOREG")) u_noreg (
    .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]),
    .DIA9(din[9]), .DIA10(din[10]), .DIA11(din[11]), .DIA12(din[12]), .DIA13(din[13]), .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
    .ADA0(port_a[0]), .ADA1(port_a[1]), .ADA2(port_a[2]), .ADA3(port_a[3]), .ADA4(port_a[4]), .ADA5(port_a[5]), .ADA6(port_a[6]),
    .ADA7(port_a[7]), .ADA8(port_a[8]), .ADA9(port_a[9]), .ADA10(port_a[10]), .ADA11(port_a[11]), .ADA12(port_a[12]), .ADA13(port_a[13]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clk_a), .WEA(we_a), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
    .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .ADB0(port_b[0]), .ADB1(port_b[1]), .ADB2(port_b[2]), .ADB3(port_b[3]), .ADB4(port_b[4]), .ADB5(port_b[5]), .ADB6(port_b[6]),
    .ADB7(port_b[7]), .ADB8(port_b[8]), .ADB9(port_b[9]), .ADB10(port_b[10]), .ADB11(port_b[11]), .ADB12(port_b[12]), .ADB13(port_b[13]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk_b), .WEB(1'b0), .RSTB(rst_b), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .DOB0(dout_noreg[0]), .DOB1(dout_noreg[1]), .DOB2(dout_noreg[2]), .DOB3(dout_noreg[3]), .DOB4(dout_noreg[4]), .DOB5(dout_noreg[5]), .DOB6(dout_noreg[6]), .DOB7(dout_noreg[7]), .DOB8(dout_noreg[8]),
    .DOB9(dout_noreg[9]), .DOB10(dout_noreg[10]), .DOB11(dout_noreg[11]), .DOB12(dout_noreg[12]), .DOB13(dout_noreg[13]), .DOB14(dout_noreg[14]), .DOB15(dout_noreg[15]), .DOB16(dout_noreg[16]), .DOB17(dout_noreg[17]));

  DP16KD #(.REGMODE_B("OUTREG")) u_outreg (
    .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]),
    .DIA9(din[9]), .DIA10(din[10]), .DIA11(din[11]), .DIA12(din[12]), .DIA13(din[13]), .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
    .ADA0(port_a[0]), .ADA1(port_a[1]), .ADA2(port_a[2]), .ADA3(port_a[3]), .ADA4(port_a[4]), .ADA5(port_a[5]), .ADA6(port_a[6]),
    .ADA7(port_a[7]), .ADA8(port_a[8]), .ADA9(port_a[9]), .ADA10(port_a[10]), .ADA11(port_a[11]), .ADA12(port_a[12]), .ADA13(port_a[13]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clk_a), .WEA(we_a), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
    .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .ADB0(port_b[0]), .ADB1(port_b[1]), .ADB2(port_b[2]), .ADB3(port_b[3]), .ADB4(port_b[4]), .ADB5(port_b[5]), .ADB6(port_b[6]),
    .ADB7(port_b[7]), .ADB8(port_b[8]), .ADB9(port_b[9]), .ADB10(port_b[10]), .ADB11(port_b[11]), .ADB12(port_b[12]), .ADB13(port_b[13]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk_b), .WEB(1'b0), .RSTB(rst_b), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .DOB0(dout_outreg[0]), .DOB1(dout_outreg[1]), .DOB2(dout_outreg[2]), .DOB3(dout_outreg[3]), .DOB4(dout_outreg[4]), .DOB5(dout_outreg[5]), .DOB6(dout_outreg[6]), .DOB7(dout_outreg[7]), .DOB8(dout_outreg[8]),
    .DOB9(dout_outreg[9]), .DOB10(dout_outreg[10]), .DOB11(dout_outreg[11]), .DOB12(dout_outreg[12]), .DOB13(dout_outreg[13]), .DOB14(dout_outreg[14]), .DOB15(dout_outreg[15]), .DOB16(dout_outreg[16]), .DOB17(dout_outreg[17]));

`ifdef BAD_PARAM
  logic [17:0] dout_bad;

  DP16KD #(.DATA_WIDTH_A(9)) u_bad (
    .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]), .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]),
    .DIA9(din[9]), .DIA10(din[10]), .DIA11(din[11]), .DIA12(din[12]), .DIA13(din[13]), .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
    .ADA0(port_a[0]), .ADA1(port_a[1]), .ADA2(port_a[2]), .ADA3(port_a[3]), .ADA4(port_a[4]), .ADA5(port_a[5]), .ADA6(port_a[6]),
    .ADA7(port_a[7]), .ADA8(port_a[8]), .ADA9(port_a[9]), .ADA10(port_a[10]), .ADA11(port_a[11]), .ADA12(port_a[12]), .ADA13(port_a[13]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clk_a), .WEA(we_a), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
    .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .ADB0(port_b[0]), .ADB1(port_b[1]), .ADB2(port_b[2]), .ADB3(port_b[3]), .ADB4(port_b[4]), .ADB5(port_b[5]), .ADB6(port_b[6]),
    .ADB7(port_b[7]), .ADB8(port_b[8]), .ADB9(port_b[9]), .ADB10(port_b[10]), .ADB11(port_b[11]), .ADB12(port_b[12]), .ADB13(port_b[13]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk_b), .WEB(1'b0), .RSTB(rst_b), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .DOB0(dout_bad[0]), .DOB1(dout_bad[1]), .DOB2(dout_bad[2]), .DOB3(dout_bad[3]), .DOB4(dout_bad[4]), .DOB5(dout_bad[5]), .DOB6(dout_bad[6]), .DOB7(dout_bad[7]), .DOB8(dout_bad[8]),
    .DOB9(dout_bad[9]), .DOB10(dout_bad[10]), .DOB11(dout_bad[11]), .DOB12(dout_bad[12]), .DOB13(dout_bad[13]), .DOB14(dout_bad[14]), .DOB15(dout_bad[15]), .DOB16(dout_bad[16]), .DOB17(dout_bad[17]));
`endif

  function automatic logic [17:0] pattern(input int address, input int round);
    return 18'((address * 18'h0b5) ^ (round * 18'h2c63a) ^ 18'h15a5a);
  endfunction

  task automatic write(input int address, input logic [17:0] data, input logic [1:0] enables);
    @(negedge clk_a);
    ce_a = 1'b1;
    we_a = 1'b1;
    addr_a = 10'(address);
    din = data;
    byte_enable = enables;
    @(negedge clk_a);
    ce_a = 1'b0;
    we_a = 1'b0;
    byte_enable = 2'b11;
  endtask

  task automatic expect_data(input string what, input logic [17:0] got, input logic [17:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %0t: %0s: %h, expected %h", $time, what, got, want);
    end
  endtask

  // one port B cycle, inputs set away from the edge
  task automatic read_cycle(input int address, input logic ce, input logic oce);
    @(negedge clk_b);
    addr_b = 10'(address);
    ce_b = ce;
    oce_b = oce;
    @(posedge clk_b);
    #1;
  endtask

  initial begin
    bad = $test$plusargs("bad");

    for (int a = 0; a < 16; a++) write(a, pattern(a, 0), 2'b11);
    write(1023, pattern(1023, 0), 2'b11);

    // latency: NOREG one edge, OUTREG two
    read_cycle(3, 1'b1, 1'b1);
    expect_data("NOREG one edge after CEB", dout_noreg, pattern(3, 0));
    if (dout_outreg === pattern(3, 0)) begin
      errors++;
      $display("ERROR %0t: OUTREG shows the word one edge after CEB", $time);
    end
    read_cycle(5, 1'b0, 1'b1);
    expect_data("CEB low holds the latch", dout_noreg, pattern(3, 0));
    expect_data("OUTREG two edges after CEB", dout_outreg, bad ? pattern(5, 0) : pattern(3, 0));

    // OCEB low holds the output register while the latch moves on
    read_cycle(5, 1'b1, 1'b0);
    expect_data("NOREG next word", dout_noreg, pattern(5, 0));
    expect_data("OCEB low holds", dout_outreg, pattern(3, 0));
    read_cycle(6, 1'b0, 1'b0);
    expect_data("OCEB low still holds", dout_outreg, pattern(3, 0));
    read_cycle(6, 1'b0, 1'b1);
    expect_data("OCEB loads the latch", dout_outreg, pattern(5, 0));

    // a read every cycle
    for (int k = 0; k < 18; k++) begin
      read_cycle(k < 16 ? k : 1023, 1'b1, 1'b1);
      expect_data("stream NOREG", dout_noreg, pattern(k < 16 ? k : 1023, 0));
      if (k > 0)
        expect_data("stream OUTREG", dout_outreg, pattern(k - 1 < 16 ? k - 1 : 1023, 0));
    end

    // one address written on clk_a, then read on clk_b
    write(7, pattern(7, 1), 2'b11);
    read_cycle(7, 1'b1, 1'b1);
    read_cycle(7, 1'b0, 1'b1);
    expect_data("new word, NOREG", dout_noreg, pattern(7, 1));
    expect_data("new word, OUTREG", dout_outreg, pattern(7, 1));

    // byte enables: AD0 the low nine bits, AD1 the high nine
    write(9, '0, 2'b01);
    write(10, '1, 2'b10);
    read_cycle(9, 1'b1, 1'b1);
    word = pattern(9, 0);
    expect_data("low byte written", dout_noreg, {word[17:9], 9'd0});
    read_cycle(10, 1'b1, 1'b1);
    word = pattern(10, 0);
    expect_data("high byte written", dout_noreg, {9'h1ff, word[8:0]});

    // synchronous reset of latch and register
    @(negedge clk_b);
    rst_b = 1'b1;
    @(posedge clk_b);
    #1;
    rst_b = 1'b0;
    expect_data("reset NOREG", dout_noreg, '0);
    expect_data("reset OUTREG", dout_outreg, '0);

    if (errors == 0)
      $display("PASS tb_dp16kd");
    else
      $fatal(1, "FAIL tb_dp16kd: %0d errors", errors);
    $finish;
  end

endmodule
