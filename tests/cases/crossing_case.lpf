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

# read pads on the image's HyperRAM sites
LOCATE COMP "cap_clk"     SITE "AM28";
LOCATE COMP "read_parity" SITE "AL28";
LOCATE COMP "hr_rwds"     SITE "AK32";
LOCATE COMP "hr_dq[0]"    SITE "AJ32";
LOCATE COMP "hr_dq[1]"    SITE "AM30";
LOCATE COMP "hr_dq[2]"    SITE "AL30";
LOCATE COMP "hr_dq[3]"    SITE "AK31";
LOCATE COMP "hr_dq[4]"    SITE "AJ31";
LOCATE COMP "hr_dq[5]"    SITE "AM31";
LOCATE COMP "hr_dq[6]"    SITE "AL32";
LOCATE COMP "hr_dq[7]"    SITE "AG28";
IOBUF  PORT "cap_clk"     IO_TYPE=LVCMOS18;
IOBUF  PORT "read_parity" IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_rwds"     IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[0]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[1]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[2]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[3]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[4]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[5]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[6]"    IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_dq[7]"    IO_TYPE=LVCMOS18;
FREQUENCY PORT "cap_clk" 100 MHZ;
