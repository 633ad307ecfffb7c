# Clock and pins of the crossing check case, on the sites of the monitor's own pins
LOCATE COMP "osc_in" SITE "B3";
LOCATE COMP "trigger_in" SITE "A14";
LOCATE COMP "trigger_out" SITE "D14";
IOBUF PORT "osc_in" IO_TYPE=LVCMOS25;
IOBUF PORT "trigger_in" IO_TYPE=LVCMOS25;
IOBUF PORT "trigger_out" IO_TYPE=LVCMOS25;
FREQUENCY NET "core_clk" 93.75 MHz;
