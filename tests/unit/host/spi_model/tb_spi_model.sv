// Hold check of the converter SPI model: an SDIO change soon after an SCLK
// rise is an error while the converter stays selected, and none when the
// chip selects rise in the same instant.
`timescale 1ps/1ps

module tb_spi_model;
  logic       sclk  = 1'b0;
  logic [3:0] csb_n = 4'hF;
  logic       sdio_q = 1'b0;
  wire        sdio;

  assign sdio = sdio_q;

  spi_model u_model (.sclk, .sdio, .csb_n);

  // one selected bit time, then SDIO moves DELAY ps after the rise; ABORT
  // raises the chip selects in the same instant
  task automatic bit_then_change(input int delay, input bit abort);
    csb_n = 4'hE;
    #80000 sclk = 1'b1;
    #(delay);
    sdio_q = !sdio_q;
    if (abort) csb_n = 4'hF;
    #40000 sclk = 1'b0;
    #40000 csb_n = 4'hF;
    #80000;
  endtask

  initial begin
    int seen;
    int failures = 0;
    #100000;

    seen = u_model.errors;
    bit_then_change(0, 1'b1);
    if (u_model.errors != seen) begin
      $display("CHECK FAIL change at an aborting chip select rise counted as an error");
      failures++;
    end

    seen = u_model.errors;
    bit_then_change(5000, 1'b1);
    if (u_model.errors != seen) begin
      $display("CHECK FAIL change 5 ns after the rise with an aborting chip select counted as an error");
      failures++;
    end

    seen = u_model.errors;
    bit_then_change(5000, 1'b0);
    if (u_model.errors != seen + 1) begin
      $display("CHECK FAIL change 5 ns after the rise while selected not flagged");
      failures++;
    end

    seen = u_model.errors;
    bit_then_change(30000, 1'b0);
    if (u_model.errors != seen) begin
      $display("CHECK FAIL change 30 ns after the rise flagged");
      failures++;
    end

    if (failures == 0) $display("RESULT PASS checks=4");
    else               $display("RESULT FAIL checks=4 failures=%0d", failures);
    $finish;
  end
endmodule
