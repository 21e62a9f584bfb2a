.. ===========================================================================
.. pins.rst
.. Pin and bank plan of the image
.. ===========================================================================

====================================
bampton-esp Image: Pin and Bank Plan
====================================

1. Banks
========

The image is built for the LFE5U-85F in the CABGA756 package. The board
fixes the sides. Head A is on the left, and head B and the payload link are
on the right, at 2.5 V, because only those banks carry LVDS. The HyperRAM
is at the bottom at 1.8 V, and the board oscillator and reset are on the
top at 3.3 V. The banks used are given in the following table.

==== ====== ===== ============================ ======================================
Bank Side   VCCIO Interfaces                   I/O standards
==== ====== ===== ============================ ======================================
0    Top    3.3 V Board oscillator, reset      LVCMOS33, reset with a pull-up
2    Right  2.5 V Downlink, uplink             LVDS outputs (downlink), LVDS inputs
                                               with 100 ohm termination (uplink)
3    Right  2.5 V Head B                       LVDS inputs, 100 ohm termination
4    Bottom 1.8 V HyperRAM                     LVCMOS18, fast slew except RESET#
6    Left   2.5 V Head A                       LVDS inputs, 100 ohm termination
==== ====== ===== ============================ ======================================

Banks 1, 7 and 8 carry no port of the image, and their VCCIO is free for
the board. The package bonds no bank 5.

2. Rules
========

Every LVDS port uses the true (A) ball of an A/B pair, and the complement
ball must be bonded. Every forwarded clock (ha_clk, hb_clk, ul_clk) and the
board oscillator enter on a PCLK true input, so that they reach the edge
clock and global networks without fabric routing. Bank 4 offers no
differential SSTL standard, so the HyperRAM's CK and CK# are two LVCMOS18
outputs driven by ODDRX1F cells with opposite data. The HyperRAM's balls
occupy columns 96 to 110 of bank 4, at the bottom right, and the ring is
placed beside them.

3. Balls
========

The ball of every port is given in the following table, printed from
constraints/top.lpf by ``flow/pin_table.py``. The complement ball is given
for differential ports, and the function column names the ball's clock
role.

======== ==== ===== ==== ======== ==========
Port     Ball Comp. Bank Standard Function
======== ==== ===== ==== ======== ==========
osc_clk  C17        0    LVCMOS33 PCLKT0_0
reset_n  A2         0    LVCMOS33
ha_clk   P5   P4    6    LVDS     PCLKT6_1
ha_d[0]  R6   T6    6    LVDS     GR_PCLK6_0
ha_d[1]  R4   T5    6    LVDS
ha_d[2]  U4   V4    6    LVDS
ha_d[3]  P2   P3    6    LVDS
hb_clk   P28  P29   3    LVDS     PCLKT3_1
hb_d[0]  R27  T27   3    LVDS     GR_PCLK3_0
hb_d[1]  R29  T28   3    LVDS
hb_d[2]  U29  V29   3    LVDS
hb_d[3]  P31  P30   3    LVDS
dl_clk   H27  H28   2    LVDS
dl_d[0]  L31  L30   2    LVDS
dl_d[1]  K31  J32   2    LVDS
ul_clk   N27  N26   2    LVDS     PCLKT2_1
ul_d     K27  K26   2    LVDS
hr_ck    AM28       4    LVCMOS18
hr_ck_n  AM29       4    LVCMOS18
hr_cs_n  AL28       4    LVCMOS18
hr_rst_n AK28       4    LVCMOS18
hr_rwds  AK32       4    LVCMOS18
hr_dq[0] AJ32       4    LVCMOS18
hr_dq[1] AM30       4    LVCMOS18
hr_dq[2] AL30       4    LVCMOS18
hr_dq[3] AK31       4    LVCMOS18
hr_dq[4] AJ31       4    LVCMOS18
hr_dq[5] AM31       4    LVCMOS18
hr_dq[6] AL32       4    LVCMOS18
hr_dq[7] AG28       4    LVCMOS18
======== ==== ===== ==== ======== ==========

4. Check
========

``make pins`` runs ``flow/check_pins.py`` on rtl/top.v and
constraints/top.lpf against the Trellis device database. It checks that
every top-level port has a ball in the package and the I/O standard of its
bank plan, that each bank has one VCCIO, that LVDS ports sit on bonded
true balls, that the clock inputs are PCLK true inputs, that no ball is
used twice and that the constraint file holds no unknown port or unparsed
line. On the tree of commit 849eb40 it gives 246 passed, 0 failed.
The planted fault in the downlink clock's I/O standard (the first row of
the planted-fault table) is caught by this check in ``make mutants`` on the
same tree.
