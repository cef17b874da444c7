LOCATE COMP "clk" SITE "E13";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "d" SITE "D13";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "C13";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
