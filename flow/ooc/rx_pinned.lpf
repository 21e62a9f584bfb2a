# ============================================================================
# rx_pinned.lpf
# Pins and clocks of the receiver timing wrapper
# ============================================================================

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# ----------------------------------------------------------------------------
# Head A, bank 6, as in the image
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

# A third above 250 MHz, so the divided rx clock is timed at 166.67 MHz.
FREQUENCY PORT "ha_clk" 333.34 MHZ;

# ----------------------------------------------------------------------------
# Core clock, reset and probes, bank 0
# ----------------------------------------------------------------------------
LOCATE COMP "core_clk" SITE "A17";
LOCATE COMP "reset_n"  SITE "A2";
LOCATE COMP "probe[0]" SITE "A10";
LOCATE COMP "probe[1]" SITE "A11";
LOCATE COMP "probe[2]" SITE "A13";
LOCATE COMP "probe[3]" SITE "A14";
IOBUF  PORT "core_clk" IO_TYPE=LVCMOS33;
IOBUF  PORT "reset_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "probe[0]" IO_TYPE=LVCMOS33;
IOBUF  PORT "probe[1]" IO_TYPE=LVCMOS33;
IOBUF  PORT "probe[2]" IO_TYPE=LVCMOS33;
IOBUF  PORT "probe[3]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "core_clk" 120 MHZ;
