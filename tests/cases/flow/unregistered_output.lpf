LOCATE COMP "clk" SITE "A12";
LOCATE COMP "enable" SITE "A13";
LOCATE COMP "registered" SITE "B11";
LOCATE COMP "unregistered" SITE "C11";
FREQUENCY PORT "clk" 100 MHZ;
