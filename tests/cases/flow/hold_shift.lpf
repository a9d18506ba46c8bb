# Pins of the hold check design
LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "A2";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "A3";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
