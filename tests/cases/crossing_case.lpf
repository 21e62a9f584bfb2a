# ============================================================================
# crossing_case.lpf
# Pins of the crossing-check test case
# ============================================================================

LOCATE COMP "src_clk" SITE "C17";
LOCATE COMP "dst_clk" SITE "A17";
LOCATE COMP "step"    SITE "A10";
LOCATE COMP "mask"    SITE "A11";
LOCATE COMP "seen"    SITE "A13";
IOBUF  PORT "src_clk" IO_TYPE=LVCMOS33;
IOBUF  PORT "dst_clk" IO_TYPE=LVCMOS33;
IOBUF  PORT "step"    IO_TYPE=LVCMOS33;
IOBUF  PORT "mask"    IO_TYPE=LVCMOS33;
IOBUF  PORT "seen"    IO_TYPE=LVCMOS33;
FREQUENCY PORT "src_clk" 250 MHZ;
FREQUENCY PORT "dst_clk" 200 MHZ;
