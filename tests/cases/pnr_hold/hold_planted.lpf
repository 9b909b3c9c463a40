LOCATE COMP "clk" SITE "P3";
LOCATE COMP "enable" SITE "A10";
LOCATE COMP "d" SITE "A11";
LOCATE COMP "q" SITE "A13";
FREQUENCY PORT "clk" 100 MHZ;
