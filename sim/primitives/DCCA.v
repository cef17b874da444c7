`timescale 1ps/1ps
// Simulation model of the ECP5 primary clock buffer DCCA; CE low holds the output low.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
