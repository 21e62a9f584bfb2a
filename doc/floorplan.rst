.. ===========================================================================
.. floorplan.rst
.. Unit boxes and register-copy regions
.. ===========================================================================

============================
bampton-esp Image: Floorplan
============================

1. Design
=========

The units are laid out by their needs. Head A's filter takes the upper
left of the LFE5U-85F and head B's filter the lower left, because head B,
the ring and the host together need more than the right half. Each
receiver sits against its own bank (head A beside bank 6, head B beside
bank 3), the ring is placed at the bottom right beside bank 4 and the host
at the top right beside bank 2, and the flicker detectors, rate
controllers and coders lie between the filters and the ring. Every EBR is
fixed at the site of the EBR plan (section 8). Every unit has a
rectangular box, and the box is cut into three copy boxes that hold copy 0,
1 and 2 of every protected bit of the unit (Functional Specification,
section 12.1). With the regions on, the flow holds the copies and the
logic packed with them in their boxes and leaves all other cells to the
placer.

Coordinates are the tile columns (x) and rows (y) of the nextpnr chip
database, with y = 0 at the top edge (bank 0) and y = 95 at the bottom edge
(banks 8 and 4). Boxes are inclusive, written [x0, y0, x1, y1].

2. Device
=========

2.1 Sites
---------

The sites were read from the chip database by flow/device_sites.py and
the package pins from the Trellis database of the LFE5U-85F. The following
table lists the figures the floorplan rests on.

=========================== =============================================
Item                        Value
=========================== =============================================
Slice columns               x = 2 to 124, 123 columns
Slice rows                  y = 2 to 93 without 10, 22, 34, 46, 58, 70, 82
                            (85 rows)
Logic tiles                 10,455, each with 8 LUT4 and 8 flip-flops
EBR rows                    y = 22, 46, 70 and 82, 52 EBR each
EBR columns in every row    4 to 60 (26) and 62 to 120 (26)
DSP rows                    y = 10, 34 and 58, 52 multipliers each (unused)
=========================== =============================================

2.2 Banks
---------

The pins of each interface fix the edge that its unit faces. The following
table gives the pads of constraints/top.lpf by bank.

============== ==== ============================ ===========================
Interface      Bank Pads                         Unit placed beside it
============== ==== ============================ ===========================
Head A         6    x = 0, y = 47 to 59          Head A rx
Head B         3    x = 126, y = 47 to 59        Head B rx
Downlink       2    x = 126, y = 29 to 35        Host
Uplink         2    x = 126, y = 38 to 44        Host
HyperRAM       4    y = 95, x = 96 to 110        Ring
Oscillator     0    y = 0, x = 65                (global clock)
Board reset    0    y = 0, x = 6                 (synchronized per domain)
============== ==== ============================ ===========================

Bank 4 spans x = 96 to 121 and bank 2 spans y = 11 to 44.

3. Unit Boxes
=============

3.1 Layout
----------

Every unit has one rectangular box, the twelve boxes cover the device
without overlap, and each box holds the EBR sites that the plan of section
8 gives its unit. The intakes belong to the ring and take its box. Two
rules follow from the plan. Head A's filter holds rows 22 and 46 from
x = 4 to 60 and head B's filter rows 70 and 82 from x = 4 to 58, so each
filter box spans the left of the device between its two EBR rows. Every
other unit with EBR has them in one of these four rows further right, so
its box lies at x >= 59, and at x >= 61 where it reaches row 46 or above.

The boxes are arranged as follows:

- Head A's filter takes the whole upper left, rows 2 to 46, because no
  unit with EBR can reach the area above its row 22.
- Head B's filter takes the lower left from row 63 to the bottom edge.
- Head A's receiver lies against bank 6 at the height of its pads, from
  row 47, directly below its two FIFO blocks.
- The two rate controllers, which have no EBR, fill the band between the
  filters, each beside its own flicker detector and coder.
- Head A's flicker detector and coder stand side by side in columns 61 to
  78 from the top edge to row 54, around their EBR in row 46.
- Head B's flicker detector and coder are stacked in columns 59 to 78
  below them, around their EBR in rows 70 and 82.
- The host takes the upper right beside bank 2, the ring the lower right
  beside bank 4, and head B's receiver rows 42 to 49 between them, beside
  the upper pads of bank 3.

The following picture shows the copy boxes of the
floorplan, drawn by flow/placement_png.py from an empty placement, each
outlined in a darker shade of its unit's colour (`make regions` on the
netlist of commit 91db8c7).

.. image:: ../runs/pnr-regions-boxes.png

3.2 Limits of the EBR plan
--------------------------

The plan leaves the right of the device too small for the units that it
places there. Columns 59 to 124, less head A's filter in columns 59 and
60, hold at most 5,566 logic tiles, and the floorplan gives 5,512 of them
to head B's receiver, both flicker detectors and coders, the ring and the
host. These units need 6,198 tiles at 80% fill, and 5,834 even at 85%.
Every box on the right except head A's flicker detector is therefore
filled beyond 85%, and the host, the ring and both coders beyond 90%. The left holds
only the two filters, head A's receiver and the rate controllers, which
need 3,782 tiles at 80% fill of the 4,943 they are given. Only copies and
their packed cells are held in a box, so the rest of a unit on the right
spills into the spare tiles on the left (section 7).

Head A's receiver FIFO at (4, 46) and (6, 46) lies inside the rectangle
spanned by head A's filter blocks, from (4, 22) to (60, 46), so no pair of
disjoint rectangles holds both. The receiver box starts at row 47 directly
below the two blocks, and the check of section 4 reports them outside it.

4. Sizes
========

A unit needs its LUT4 equivalents or its flip-flops at 80% fill,
whichever is larger, in tiles of 8 LUT4 and 8 flip-flops. LUT4
equivalents count a carry cell twice and a distributed RAM six times. A
box's fill is that need at 80% over the tiles it offers. A copy box must
hold its unit's copies with room for the unit's other flip-flops and for
the LUTs packed with the copies, so no copy may fill more than 55% of a
copy box's flip-flops. flow/derive_regions.py counts these from the
netlist, reads the EBR plan from flow/ebr_place.py, cuts the copy boxes
and writes constraints/regions.json. It fails when:

- two unit boxes overlap or together leave part of the device uncovered,
- a box misses one of its unit's planned EBR sites, or a unit has more
  EBR than planned sites,
- a unit needs more than 85% of its box,
- copies fill more than 55% of a copy box's flip-flops,
- a protected bit belongs to no unit.

The following table gives every box with the sites it offers and what its
unit needs (`make regions` on the netlist of commit 91db8c7). Protected
bits are counted once, so each copy box holds that many copies.

============ ================= ===== ====== ===== ====== ====== ==== ========= ============== =========
Unit         Box               Tiles Need   Fill  LUT4   FF     EBR  Protected Copy box tiles Largest
                                     at 80%       equiv.        plan bits                     copy fill
============ ================= ===== ====== ===== ====== ====== ==== ========= ============== =========
Head A rx    [2, 47, 24, 62]   345   346    80.2% 2,213  1,984  2    408       105, 128, 112  48.6%
Head A filt  [2, 2, 60, 46]    2,419 1,480  48.9% 9,468  5,295  50   348       779, 840, 800  5.6%
Head A flick [61, 2, 69, 54]   441   313    56.8% 1,997  1,252  3    87        147, 150, 144  7.6%
Head A rate  [25, 47, 60, 54]  288   238    66.1% 1,519  1,097  0    131       96, 96, 96     17.1%
Head A coder [70, 2, 78, 54]   441   512    92.9% 3,272  1,958  2    234       147, 150, 144  20.3%
Head B rx    [79, 42, 124, 49] 322   343    85.2% 2,190  1,984  2    408       105, 124, 93   54.8%
Head B filt  [2, 63, 58, 93]   1,653 1,482  71.7% 9,481  5,294  50   348       551, 570, 532  8.2%
Head B flick [59, 55, 78, 70]  280   315    90.0% 2,015  1,252  3    87        84, 98, 98     12.9%
Head B rate  [25, 55, 58, 62]  238   236    79.3% 1,510  1,097  0    131       77, 69, 92     23.7%
Head B coder [59, 71, 78, 93]  440   514    93.5% 3,289  1,990  2    234       132, 154, 154  22.2%
Ring         [79, 50, 124, 93] 1,886 2,184  92.6% 13,972 13,491 12   2,821     615, 620, 651  57.3%
Host         [79, 2, 124, 41]  1,702 2,017  94.8% 12,905 11,840 4    3,004     555, 589, 558  67.7%
============ ================= ===== ====== ===== ====== ====== ==== ========= ============== =========

The flip-flop column counts the flip-flops named inside each unit,
including its reset stages. The filter's configuration pipe and its reset
stage belong to the filter, the intakes belong to the ring, and the domain
reset synchronizers, whose requests the host raises, belong to the host.
The top level keeps 272 LUT4 and 650 flip-flops (102 tiles at 80%) in no
box, and all units together need 10,082 of the device's 10,455 tiles.

With these boxes flow/derive_regions.py reports nine failures in `make
regions`, all of them set by the EBR plan (section 3.2):

- head A's receiver box misses its two FIFO sites,
- head B's receiver, flicker detector and coder, head A's coder, the ring
  and the host need 85.2% to 94.8% of their boxes,
- the copies of the ring and the host fill 57.3% and 67.7% of their
  smallest copy box. The host's copy boxes would need at least 683 tiles
  each, a box of about 2,050 tiles, which the right of the device can give
  only by shrinking the other boxes there below their needs.

5. Copy Boxes
=============

5.1 Cut
-------

A unit box [x0, y0, x1, y1] of width w is cut into three copy boxes, so
that every pair shares an edge and a voter input crosses one box edge at
most:

- copy 0: [x0, y0, x0 + w/3 - 1, y1], the first third of the columns at
  full height,
- copy 1: the remaining columns from y0 to the middle row (y0 + y1) / 2,
- copy 2: the remaining columns below the middle row to y1.

Divisions are rounded down. Because the unit boxes cover the device, so do
the copy boxes, and every tile lies in exactly one copy box.

5.2 Packed clusters
-------------------

The ECP5 packer of nextpnr 0.11.1 joins a flip-flop to the LUT or carry
cell that drives its data input. When that net feeds several flip-flops,
as the shared next-state cone of a triplicated register does (Functional
Specification, section 12.1), exactly one of them takes the net on its DI
input and is packed with the driver, and the others take it on the M input
of their own slices and stay free. A carry cell brings its whole chain into
the cluster, whose root is the head of the chain.

A region constraint on a flip-flop alone is honoured by the static placer,
which tests the region of every member of a cluster. The heap placer
stops with "Unable to find legal placement" when a cluster's root is free
and a flip-flop packed with it is held, as the small design of
tests/cases/regions/cluster.v shows. flow/floorplan.py
therefore holds every LUT and every whole carry chain whose DI loads are
copies of one box in that box as well. A cluster whose DI loads are copies
of several boxes follows the box of most of them, and its other copies are
held there too, which the region check reports. Every held cell carries
the name of its box in the attribute REGION, which the placement written
by nextpnr keeps. The following table gives the counts of the netlist of
commit 91db8c7 and of the pre-place step of `make pnr SEEDED=1 REGIONS=1`
on it (section 7).

====================================================== ========
Item                                                   Count
====================================================== ========
Protected bits                                         8,241
Bits whose copies share a next-state LUT               6,862
Bits whose copies share a carry output                 891
Bits whose copies have next-state LUTs of their own    404
Bits with a constant next state                        84
Copies held in copy boxes                              24,723
LUT and carry cells held with the copy packed to them  7,678
Clusters holding copies of two or more boxes           0
Copies held in the box of a sibling copy               0
====================================================== ========

The packer joins a shared LUT or chain to copy 2 for nearly every
protected bit, so the copy 2 boxes hold the shared cones. The copy 2 box
of a unit therefore fills its LUT sites about as far as its flip-flop
sites, while the other two fill their flip-flop sites only.

Holding whole clusters costs no LUTs. A driver of its own for every copy of
a shared cone would cost two LUTs for each LUT-fed bit and three for each
carry-fed bit, 2 x 6,862 + 3 x 891 = 16,397 LUTs, and a LUT level in every
protected feedback path. The shared cone stays in one copy's box, so an
upset in its configuration reaches all three copies, as it does for any
shared next-state cone.

The carry-fed bits are mostly long-lived counters, which could move into a
scrubbed SEC-DED counter RAM as the host's single-event counters have. The
registers of the first eight rows of the following table, 738 bits, are
counters of that kind. The table lists every register with carry-fed bits,
both heads together where a register exists per head.

===================================================== ==========
Register                                              Carry-fed
                                                      bits
===================================================== ==========
Ring event counts per head (ring_ev, pushed)          126
Host drop counts per head (drop_reset, drop_full)     128
Ring lost count per head                              62
Coder and intake pending loss per head                96
Ring intake counts per head (in_ev, loss_in)          72
Ring SEC and DED counts                               64
Host frame, event and error counts (5 registers)      160
Host telemetry prescalers and seen counts             30
Ring operand count per head                           36
Ring controller plan words and level                  56
Ring controller and read bookkeeping (6 registers)    43
Filter sweep step per head                            18
Total                                                 891
===================================================== ==========

6. Region Check
===============

flow/check_regions.py reads the placement written by nextpnr, the regions
and the list of protected bits that flow/check_synth.py writes beside the
netlist (protected.tsv). It fails when:

- a protected bit belongs to no unit with copy boxes,
- a copy is missing from the placement or has no site,
- a copy lies outside its own copy box,
- two copies of one bit lie in the same box,
- copy boxes overlap, leave their unit box, or two unit boxes overlap.

`make regions-test`, part of `make test`, runs the check on a hand-written
placement in tests/cases/regions that must pass, and on two planted faults
that must each fail with their own failure class: a copy moved into the box
of its sibling copy 0 (classes outside and shared), and a protected bit of
a unit that has no boxes (class unmapped). A crash or any other exit code
fails the target.

Before the placer runs, flow/legalise_regions.py also fails if it binds a held
cell outside its box (section 7.2), so every held cell starts the placer's
refinement inside its box.

7. Placement
============

7.1 Needs
---------

On the netlist of commit 91db8c7 the units need 10,082 of the device's
10,455 logic tiles at 80% fill (section 4), and head B, the ring and the
host together need 68% of the device. The boxes of section 4 are drawn
from these needs within the limits that the EBR plan sets (section 3.2).

7.2 Flow
--------

The relaxed netlist, whose flip-flops have no LSR nets, is placed first,
and flow/legalise_sets.py deals the cells of the real netlist out from
that placement, or flow/legalise_regions.py with the regions (run record
"Full place and route of the whole image", seventh attempt). The static placer
could not place the relaxed netlist with the regions. Its analytic phase
left 19% of the flip-flop area overlapping, against 4.6% without the
regions, and its strict legalisation had not finished after 33 minutes,
against under three minutes without the regions (run record "Place and
route with the copy regions of the EBR-plan floorplan").

The regions are therefore applied when the cells are dealt out. Every
cell that flow/floorplan.py holds carries the name of its box in the
attribute REGION. flow/legalise_regions.py moves the seat of a held cell that
lies outside its box to the nearest tile of the box, deals the held cells
of each window first and only into the tiles of their own box, places what
does not fit on the nearest free sites of the box, and then deals the free
cells into the rest. It fails if a held cell is bound outside its box.

The relaxed placement is made in two passes. The first places the relaxed
netlist without the regions. The second binds only the held cells, dealt
into their boxes from the first placement (`HELD_ONLY=1`), and lets the
placer put every other cell around them. The real netlist is then dealt
out from the second placement. `make pnr` does not run the second pass
yet, and it was run by hand for section 7.3.

7.3 Results
-----------

The following table gives the placer's estimates after placement of seed
1 (run record "Place and route with the copy regions of the EBR-plan
floorplan"). The relaxed estimates are for the relaxed netlist, which is
not a design. The real netlist was dealt into the regions once from the
relaxed placement without them and once from the two-pass relaxed
placement.

============= ====== ========== ============ =============== ===============
Clock         Target Relaxed,   Relaxed,     Real, dealt     Real, dealt
              MHz    no regions held cells   from relaxed    from two-pass
                                in boxes     without regions relaxed
============= ====== ========== ============ =============== ===============
core_clk      90     72.7       56.8         47.4            52.2
hram_clk      100    103.4      78.4         49.5            53.6
link_clk      100    116.8      76.2         47.5            63.7
rx_clk head A 125    181.5      138.0        106.9           133.4
rx_clk head B 125    161.2      116.9        104.7           106.8
cap_clk       100    179.2      69.0         91.2            72.4
============= ====== ========== ============ =============== ===============

Dealt from the relaxed placement without regions, 83% of the held cells
had to move into boxes far from their relaxed seats, and the placement
kept three times the wirelength of the relaxed one. Dealt from the two-pass
placement only 439 held cells moved into their boxes, and the final
wirelength was 1,092,850 against 1,403,403. Router1 made almost no
progress on either placement, ripping up more than half of the arcs it
routed, and neither was routed.

The region check on the placements written before routing found 24,708
and 24,717 of the 24,723 copies in their own boxes. Every held cell had
been bound inside its box, so the placer's refinement moved the others
out, and it did so with the held cells bound weakly or strongly.
flow/legalise_regions.py therefore binds held cells fixed, which the
refinement does not move. With that, the placement dealt from the two-pass
relaxed placement passed the region check before routing, with all 24,723
copies in their own boxes, at an estimate of 50.9 MHz for core_clk and
55.8 MHz for hram_clk. Its routing had not finished when this section was
written.

The following picture shows the placement dealt from the two-pass relaxed
placement, with the copy boxes outlined (seed 1, netlist of commit
91db8c7).

.. image:: ../runs/pnr-regions-placed-91db8c7-s1.png

Both filters, the host and the ring lie in their boxes. The ring spills
into head B's coder box, the host into the top of head A's flicker and
coder boxes, and head A's flicker detector and rate controller into the
lower part of head A's filter box, because the boxes on the right are
filled beyond 90% (section 3.2).

8. EBR Plan
===========

Without regions the placer chooses the EBR sites, and it legalises the
EBR of a whole row at once. On the netlist of commit 91db8c7 (seed 2) it
spread the five blocks of one filter class of head B over 83 columns of
row 22, and split the two blocks of one word of head B's receiver FIFO
and of the ring's link FIFO across the device. The routed core_clk path
then ran from a block of head B's filter at (91, 22) to its class's read
select at (10, 21). flow/ebr_place.py therefore fixes every EBR at the
site of the plan below before placement, with or without the regions
(`make pnr EBR_PLAN=1`, the default).

The plan follows the needs of section 7 rather than the halves. Head B,
the ring and the host together need more than the right half, so head B's
filter takes the lower left of the device and head A's filter the upper
left. The flicker detectors and coders of both heads lie in the middle,
between the filters and the ring, and every receiver keeps its FIFO beside
its own pads. A filter class takes five adjacent sites of one row, in
class order, and the two blocks of a FIFO word are adjacent. The following
table gives the sites, with the EBR columns of section 2.1.

=================== ==== ===== ============================== ============
Unit                EBR  Row y Columns x                      Beside
=================== ==== ===== ============================== ============
Head A filt         25   22    4 to 58                        classes 0-4
Head A filt         20   46    8 to 51                        classes 5-8
Head A filt         5    46/22 53 to 60, and 60 in row 22     class 9
Head A rx           2    46    4, 6                           bank 6 pads
Head A flick        3    46    62, 64, 69
Head A coder        2    46    71, 73
Head B filt         50   70/82 4 to 58 in each row            classes 0-4, 5-9
Head B flick        3    70    60, 62, 64
Head B coder        2    82    60, 62
Head B rx           2    46    118, 120                       bank 3 pads
Head A intake       4    70    87 to 93                       ring
Head B intake       4    82    87 to 93                       ring
Ring stage memory   2    82    105, 107                       bank 4 pads
Ring link FIFO      2    70    109, 111
Host                4    22    111 to 118                     bank 2 pads
=================== ==== ===== ============================== ============
