# ============================================================================
# hold_race.lpf
# Pins of the hold-analysis test case
# ============================================================================

LOCATE COMP "clk" SITE "C17";
LOCATE COMP "d"   SITE "A10";
LOCATE COMP "q"   SITE "A11";
IOBUF  PORT "clk" IO_TYPE=LVCMOS33;
IOBUF  PORT "d"   IO_TYPE=LVCMOS33;
IOBUF  PORT "q"   IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
