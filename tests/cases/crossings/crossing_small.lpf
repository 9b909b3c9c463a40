# Two unrelated clocks on clock pins and the data pins of the planted crossing design
LOCATE COMP "clock_a" SITE "A18";
IOBUF PORT "clock_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_a" 100 MHZ;
LOCATE COMP "clock_b" SITE "B29";
IOBUF PORT "clock_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_b" 25 MHZ;
LOCATE COMP "reset_n" SITE "A2";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "load" SITE "A3";
IOBUF PORT "load" IO_TYPE=LVCMOS33;
LOCATE COMP "value[0]" SITE "A4";
IOBUF PORT "value[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[1]" SITE "A5";
IOBUF PORT "value[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[2]" SITE "C7";
IOBUF PORT "value[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[3]" SITE "B7";
IOBUF PORT "value[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[4]" SITE "A7";
IOBUF PORT "value[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[5]" SITE "F8";
IOBUF PORT "value[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[6]" SITE "E8";
IOBUF PORT "value[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "value[7]" SITE "D8";
IOBUF PORT "value[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[0]" SITE "C8";
IOBUF PORT "result[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[1]" SITE "B8";
IOBUF PORT "result[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[2]" SITE "F9";
IOBUF PORT "result[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[3]" SITE "D9";
IOBUF PORT "result[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[4]" SITE "C9";
IOBUF PORT "result[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[5]" SITE "A9";
IOBUF PORT "result[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[6]" SITE "F10";
IOBUF PORT "result[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "result[7]" SITE "E10";
IOBUF PORT "result[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "flag" SITE "D10";
IOBUF PORT "flag" IO_TYPE=LVCMOS33;
