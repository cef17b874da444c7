// SDIO timing check of the converter SPI model: +launch=fall|rise|early
`timescale 1ps/1ps

module tb_spi_sdio;
  localparam time BIT    = 80000;
  localparam time HALF   = BIT / 2;
  localparam time LAUNCH = 1000;

  logic       sclk  = 1'b0;
  logic [3:0] csb_n = 4'hF;
  logic       sdio_q = 1'b0;
  logic       sdio_drive = 1'b1;
  wire        sdio;

  assign sdio = sdio_drive ? sdio_q : 1'bz;

  spi_model u_model (.sclk, .sdio, .csb_n);

  // The image launches SDIO on the SCLK fall. The bad inputs launch it just
  // after the rise (hold) or just before it (setup), and in zero-delay
  // simulation the converter still shifts in the right bits, so only the
  // model's SDIO checks can tell them apart.
  string launch = "fall";
  int    checks = 0;
  int    failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("CHECK FAIL %s", what);
    end
  endtask

  task automatic wait_until(input time at);
    if (at > $time) #(at - $time);
  endtask

  // bits go out MSB first, chip selects one bit time ahead of the first
  // rise and one and a half after the last, as the image drives them
  task automatic transfer(input logic [3:0] select, input logic [15:0] instruction,
                          input logic [7:0] data, output logic [7:0] read_back);
    automatic logic [23:0] word = {instruction, data};
    automatic bit  reading = instruction[15];
    automatic time start = $time;
    read_back = '0;
    csb_n = ~select;
    fork
      // clock, read capture and chip selects
      begin
        for (int k = 0; k < 24; k++) begin
          wait_until(start + BIT + HALF + k * BIT);
          sclk = 1'b1;
          if (reading && k >= 16) read_back = {read_back[6:0], sdio === 1'b1};
          wait_until(start + 2 * BIT + k * BIT);
          sclk = 1'b0;
        end
        wait_until(start + 25 * BIT + HALF);
        csb_n = 4'hF;
      end

      // data
      begin
        for (int k = 0; k < 24 && !(reading && k >= 16); k++) begin
          automatic time rise = start + BIT + HALF + k * BIT;
          if (k == 0)                 wait_until(start + HALF + LAUNCH);
          else if (launch == "rise")  wait_until(rise - BIT + LAUNCH);
          else if (launch == "early") wait_until(rise - LAUNCH);
          else                        wait_until(rise - HALF + LAUNCH);
          sdio_q = word[23 - k];
        end
        if (reading) begin
          wait_until(start + 16 * BIT + HALF + HALF / 2);
          sdio_drive = 1'b0;
        end
      end
    join
    wait_until(start + 27 * BIT);
    sdio_drive = 1'b1;
    sdio_q     = 1'b0;
  endtask

  // one write, then reads of a written and an untouched register
  initial begin
    logic [7:0] value;
    int count;
    void'($value$plusargs("launch=%s", launch));
    if (launch != "fall" && launch != "rise" && launch != "early") begin
      $display("RESULT FAIL unknown launch %s", launch);
      $finish;
    end
    #(2 * BIT);

    transfer(4'b0100, 16'h00F3, 8'hA5, value);
    count = u_model.done.size();
    check(count == 1, "write not recorded");
    if (count == 1) begin
      check(u_model.done[0].bits == 24, $sformatf("write took %0d bits", u_model.done[0].bits));
      check(u_model.done[0].instruction == 16'h00F3 && u_model.done[0].data == 8'hA5,
            $sformatf("write shifted in as %h %h", u_model.done[0].instruction, u_model.done[0].data));
    end
    check(u_model.memory[2][8'hF3] == 8'hA5, "register 0xF3 of converter 2 not written");

    transfer(4'b0100, 16'h80F3, 8'h00, value);
    check(value == 8'hA5, $sformatf("read of 0xF3 returned %h", value));

    transfer(4'b0010, 16'h8010, 8'h00, value);
    check(value == 8'(64 + 16 * 7 + 3), $sformatf("read of 0x10 returned %h", value));
    check(u_model.done.size() == 3, $sformatf("%0d transactions recorded", u_model.done.size()));

    check(u_model.errors == 0, $sformatf("converter model reported %0d errors", u_model.errors));

    if (failures == 0) $display("RESULT PASS checks=%0d launch=%s", checks, launch);
    else               $display("RESULT FAIL checks=%0d failures=%0d launch=%s", checks, failures, launch);
    $finish;
  end
endmodule
