# Clock and pins of the hold check case
LOCATE COMP "clk" SITE "C17";
LOCATE COMP "d" SITE "E14";
LOCATE COMP "q" SITE "C13";
FREQUENCY PORT "clk" 200 MHz;
