// Converter SPI ports of four converters on the three-wire bus
`timescale 1ps/1ps

module spi_model #(
  parameter int BIT_PS    = 80000,
  parameter int MARGIN_PS = 20000
) (
  input  logic       sclk,
  inout  wire        sdio,
  input  logic [3:0] csb_n
);

  typedef struct {
    logic [3:0]  select;
    logic [15:0] instruction;
    logic [7:0]  data;
    int          bits;
  } transaction_t;

  transaction_t done [$];
  int           errors = 0;

  // register space of each converter, seen through the low address bits
  logic [7:0] memory [4][256];

  initial
    for (int chip = 0; chip < 4; chip++)
      for (int address = 0; address < 256; address++)
        memory[chip][address] = 8'(chip * 64 + address * 7 + 3);

  function automatic void error(input string what);
    errors++;
    $display("%t spi_model: %s", $time, what);
  endfunction

  // read data drive
  logic drive  = 1'b0;
  logic driven = 1'b0;

  assign sdio = drive ? driven : 1'bz;

  // transaction state
  logic [3:0]  active = '0;
  logic [23:0] shift = '0;
  logic [15:0] instruction = '0;
  logic [7:0]  read_byte = '0;
  int          rises = 0;
  time         select_time = 0;
  time         last_rise = 0;
  time         last_change = 0;

  // A transaction starts only when chip selects fall from all high, so the
  // pads' state before the first reset counts for nothing.
  logic [3:0] previous = 4'hx;

  always @(csb_n) begin
    if (active == '0 && previous === 4'hF && ~csb_n != '0) begin
      active      = ~csb_n;
      rises       = 0;
      shift       = '0;
      select_time = $time;
      if (sclk !== 1'b0) error("chip select fell with SCLK high");
    end else if (active != '0 && ~csb_n != active) begin
      if (~csb_n != '0) error($sformatf("chip selects changed from %b to %b inside a transaction", active, ~csb_n));
      if (rises == 24 && $time - last_rise < BIT_PS)
        error($sformatf("chip select rose %0d ps after the last SCLK edge", $time - last_rise));
      done.push_back('{select: active, instruction: shift[23:8], data: shift[7:0], bits: rises});
      if (rises == 24 && !shift[23])
        for (int chip = 0; chip < 4; chip++)
          if (active[chip]) memory[chip][shift[15:8]] = shift[7:0];
      active = '0;
      drive  = 1'b0;
    end
    previous = csb_n;
  end

  always @(posedge sclk) begin
    if (active != '0) begin
      if (rises == 0 && $time - select_time < BIT_PS)
        error($sformatf("first SCLK edge %0d ps after chip select", $time - select_time));
      if (rises != 0 && ($time - last_rise < BIT_PS - 1000 || $time - last_rise > BIT_PS + 1000))
        error($sformatf("SCLK period %0d ps", $time - last_rise));
      if (!drive && $time - last_change < MARGIN_PS)
        error($sformatf("SDIO changed %0d ps before SCLK rose", $time - last_change));
      if (sdio !== 1'b0 && sdio !== 1'b1) error("SDIO unknown at an SCLK edge");
      if (drive && sdio !== driven) error("SDIO driven by the image while the converter drives it");
      if (rises >= 24) error("more than 24 SCLK edges in a transaction");
      shift = {shift[22:0], sdio === 1'b1};
      rises++;
      if (rises == 16) begin
        instruction = shift[15:0];
        if (instruction[15]) begin
          if ($countones(active) != 1) error("read with more than one chip selected");
          for (int chip = 0; chip < 4; chip++)
            if (active[chip]) read_byte = memory[chip][instruction[7:0]];
        end
      end
    end else if (previous === 4'hF) begin
      error("SCLK rose with every chip select high");
    end
    last_rise = $time;
  end

  // read data from the falling edge after the 16th rising edge, MSB first
  always @(negedge sclk)
    if (active != '0 && rises >= 16 && rises < 24 && instruction[15]) begin
      drive  = 1'b1;
      driven = read_byte[23 - rises];
    end

  // The image lets go of SDIO after the 16th rising edge of a read. A change
  // in the instant that the chip selects rise (a control reset) ends a
  // transfer that the converter drops, so it is judged after that instant.
  always @(sdio) begin
    automatic time since = $time - last_rise;
    last_change = $time;
    if (!drive && active != '0 && rises > 0 && !(rises == 16 && instruction[15]) && since < MARGIN_PS) begin
      #1;
      if (active != '0) error($sformatf("SDIO changed %0d ps after SCLK rose", since));
    end
  end

endmodule
