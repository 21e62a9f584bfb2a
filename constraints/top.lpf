# ============================================================================
# top.lpf
# Pin, bank and I/O standard plan
# ============================================================================

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# ----------------------------------------------------------------------------
# Board, bank 0 at 3.3 V
# ----------------------------------------------------------------------------
LOCATE COMP "osc_clk"  SITE "C17";
LOCATE COMP "reset_n"  SITE "A2";
IOBUF  PORT "osc_clk"  IO_TYPE=LVCMOS33;
IOBUF  PORT "reset_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
FREQUENCY PORT "osc_clk" 25 MHZ;

# ----------------------------------------------------------------------------
# Head A, bank 6 (left) at 2.5 V
# ----------------------------------------------------------------------------
LOCATE COMP "ha_clk"   SITE "P5";
LOCATE COMP "ha_d[0]"  SITE "R6";
LOCATE COMP "ha_d[1]"  SITE "R4";
LOCATE COMP "ha_d[2]"  SITE "U4";
LOCATE COMP "ha_d[3]"  SITE "P2";
IOBUF  PORT "ha_clk"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "ha_d[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "ha_d[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "ha_d[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "ha_d[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ha_clk" 250 MHZ;

# ----------------------------------------------------------------------------
# Head B, bank 3 (right) at 2.5 V
# ----------------------------------------------------------------------------
LOCATE COMP "hb_clk"   SITE "P28";
LOCATE COMP "hb_d[0]"  SITE "R27";
LOCATE COMP "hb_d[1]"  SITE "R29";
LOCATE COMP "hb_d[2]"  SITE "U29";
LOCATE COMP "hb_d[3]"  SITE "P31";
IOBUF  PORT "hb_clk"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "hb_d[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "hb_d[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "hb_d[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "hb_d[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "hb_clk" 250 MHZ;

# ----------------------------------------------------------------------------
# Downlink and uplink, bank 2 (right) at 2.5 V
# ----------------------------------------------------------------------------
LOCATE COMP "dl_clk"   SITE "H27";
LOCATE COMP "dl_d[0]"  SITE "L31";
LOCATE COMP "dl_d[1]"  SITE "K31";
IOBUF  PORT "dl_clk"   IO_TYPE=LVDS;
IOBUF  PORT "dl_d[0]"  IO_TYPE=LVDS;
IOBUF  PORT "dl_d[1]"  IO_TYPE=LVDS;

LOCATE COMP "ul_clk"   SITE "N27";
LOCATE COMP "ul_d"     SITE "K27";
IOBUF  PORT "ul_clk"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "ul_d"     IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ul_clk" 50 MHZ;

# ----------------------------------------------------------------------------
# HyperRAM, bank 4 (bottom) at 1.8 V
# ----------------------------------------------------------------------------
LOCATE COMP "hr_ck"    SITE "AM28";
LOCATE COMP "hr_ck_n"  SITE "AM29";
LOCATE COMP "hr_cs_n"  SITE "AL28";
LOCATE COMP "hr_rst_n" SITE "AK28";
LOCATE COMP "hr_rwds"  SITE "AK32";
LOCATE COMP "hr_dq[0]" SITE "AJ32";
LOCATE COMP "hr_dq[1]" SITE "AM30";
LOCATE COMP "hr_dq[2]" SITE "AL30";
LOCATE COMP "hr_dq[3]" SITE "AK31";
LOCATE COMP "hr_dq[4]" SITE "AJ31";
LOCATE COMP "hr_dq[5]" SITE "AM31";
LOCATE COMP "hr_dq[6]" SITE "AL32";
LOCATE COMP "hr_dq[7]" SITE "AG28";
IOBUF  PORT "hr_ck"    IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_ck_n"  IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_cs_n"  IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_rst_n" IO_TYPE=LVCMOS18;
IOBUF  PORT "hr_rwds"  IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF  PORT "hr_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
