.. ===========================================================================
.. floorplan.rst
.. Unit boxes and register-copy regions
.. ===========================================================================

============================
bampton-esp Image: Floorplan
============================

1. Design
=========

Each head's chain (rx, filt with sweep, flick, rate, coder) is placed in its
own half of the LFE5U-85F, head A on the left beside bank 6 and head B on
the right beside bank 3. The ring is placed at the bottom right beside
bank 4 and the host on the right beside bank 2. Every unit has a
rectangular box, and the box is cut into three copy boxes that hold copy 0,
1 and 2 of every protected bit of the unit (Functional Specification,
section 12.1). The flow holds the copies, the logic packed with them and
the EBR of each half in place and leaves all other cells to the placer.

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

3. Halves
=========

Each row of EBR holds 26 blocks at x = 4 to 60 and 26 at x = 62 to 120,
so a cut between columns 61 and 62 gives each half 104 EBR. The left half
is [2, 2, 61, 93] with 60 slice columns (5,100 tiles) and the right half
[62, 2, 124, 93] with 63 columns (5,355 tiles). The right half is the
larger because it also holds the ring and the host.

The EBR of each head's units are held in the head's half, and those of the
ring and the host in their own unit boxes, which lie in the right half.
Within a half the placer chooses the EBR sites. The synthesized netlist
uses 61 EBR in the left half and 61 + 4 + 4 = 69 in the right half
(`make regions`, tree of commit 28f289c). The two coder output FIFOs,
four EBR each, will move from the coders into the ring box, which then
needs 12 of its 26 sites, and the left half keeps 57.

4. Unit Boxes
=============

4.1 Placement of the units
--------------------------

The receivers sit against their banks at the height of the sensor pads.
Each filter takes the top of its half, around the EBR rows at y = 22 and
y = 46, because it holds 50 of its head's EBR. The flicker detector and
the rate controller follow below the filter, and the coder takes the bottom
of the half, so that its output runs along the bottom edge to the ring. In
the right half the host takes the top right corner beside bank 2 and the
ring the bottom right corner beside bank 4, and head B's receiver lies
between them against bank 3.

4.2 Sizes
---------

A copy box must hold its copies with room for the unit's other flip-flops
and for the LUTs packed with the copies. The boxes were sized so that no
copy fills more than 55% of its copy box's flip-flops. The following table
gives every unit box with the sites it offers and what the unit needs, from
the netlist of `make synth` and `make regions` (tree of commit 28f289c).
Protected bits are counted once, so each copy box holds that many copies.

=================== ================== ===== ========= ===== ====== ========= ===============
Unit                Box                Tiles EBR sites EBR   FF     Protected Largest copy
                                                       used         bits      fill
=================== ================== ===== ========= ===== ====== ========= ===============
Head A rx           [2, 46, 25, 69]    528   10        2     1,741  369       26.2%
Head A filt         [2, 2, 61, 45]     2,460 26        50    4,752  223       3.5%
Head A flick        [26, 46, 61, 58]   396   16        3     992    84        8.8%
Head A rate         [26, 59, 61, 69]   396   0         0     936    128       13.3%
Head A coder        [2, 70, 61, 93]    1,320 52        6     2,953  432       12.3%
Head B rx           [93, 46, 124, 58]  352   13        2     1,741  369       41.9%
Head B filt         [62, 2, 87, 45]    1,066 11        50    4,752  223       8.5%
Head B flick        [62, 46, 92, 58]   341   13        3     992    84        10.0%
Head B rate         [62, 59, 92, 69]   341   0         0     936    128       15.2%
Head B coder        [62, 70, 92, 93]   682   26        6     2,953  432       24.5%
Ring                [93, 59, 124, 93]  1,056 26        4     6,302  1,343     50.9%
Host                [88, 2, 124, 45]   1,517 15        4     8,019  1,950     49.5%
=================== ================== ===== ========= ===== ====== ========= ===============

The flip-flop column counts the flip-flops named inside each unit,
including its reset stages. The filter's configuration pipe and its reset
stage belong to the filter, and the domain reset synchronizers, whose
requests the host raises, belong to the host.

Only the copies and their packed LUTs are held in a unit box. The rest of
a unit can spill past its box, and it must where the box is smaller than
the unit: the flicker boxes offer 2,728 and 3,168 LUT sites against the
unit estimate of 3,500, and head B's filter box 8,528 against 10,200.
Section 7 shows where the placer puts each unit without regions.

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

Divisions are rounded down. flow/derive_regions.py writes the unit and
copy boxes to constraints/regions.json and fails when a box leaves its
half, two unit boxes overlap, a protected bit has no unit, or a copy would
fill more than 55% of a copy box.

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
copies of one box in that box as well. The following table gives the
counts of the netlist of `make synth` (tree of commit 28f289c) and of the
pre-place step of `make pnr`.

====================================================== ========
Item                                                   Count
====================================================== ========
Protected bits                                         5,765
Bits whose copies share a next-state LUT               4,950
Bits whose copies share a carry output                 680
Bits whose copies have next-state LUTs of their own    62
Bits with a constant next state                        73
Copies held in copy boxes                              17,295
LUT and carry cells held with the copy packed to them  5,723
Clusters holding copies of two or more boxes           0
====================================================== ========

In this netlist the packer joins a shared LUT or chain to copy 2 for nearly
every protected bit, so the copy 2 boxes hold the shared cones: 5,682 of
the 5,723 held cells, against 32 in copy 0 and 9 in copy 1 boxes. The copy 2 box of a unit therefore fills its LUT sites
about as far as its flip-flop sites, while the other two fill their
flip-flop sites only.

Holding whole clusters costs no LUTs. A driver of its own for every copy of
a shared cone would cost two LUTs for each LUT-fed bit and three for each
carry-fed bit, 2 x 4,950 + 3 x 680 = 11,940 LUTs, and a LUT level in every
protected feedback path. The shared cone stays in one copy's box, so an
upset in its configuration reaches all three copies, as it does for any
shared next-state cone.

The carry-fed bits are mostly long-lived counters, which could move into a
scrubbed SEC-DED counter RAM as the host's single-event counters have. The
registers of the first six rows of the following table, 562 bits, are
counters of that kind. The table lists every register with carry-fed bits,
both heads together where a register exists per head.

===================================================== ==========
Register                                              Carry-fed
                                                      bits
===================================================== ==========
Ring event counts per head (ring_ev, pushed)          128
Host drop counts per head (drop_reset, drop_full)     128
Ring lost count per head                              62
Coder pending loss per head                           48
Ring intake event count per head                      36
Host frame, event and error counts (5 registers)      160
Ring controller plan words and level                  56
Host telemetry prescalers and seen counts             31
Ring controller and read bookkeeping (5 registers)    31
Total                                                 680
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

7. Placement
============

With constraints/regions.json the static placer's strict legalisation did
not finish within the time of the runs made so far, and the heap placer
made no first iteration in 23 minutes, so no placement with the regions
exists yet and the region check has not run on the image. The run record
gives the timings and what was found of the cause (runs/pnr-floorplan.md).
No routed placement picture of this floorplan exists for that reason. The
following picture shows the copy boxes of constraints/regions.json alone,
drawn by flow/placement_png.py from an empty placement, each outlined in a
darker shade of its unit's colour.

.. image:: ../runs/pnr-floorplan-boxes.png

The merged netlist of commit 54b6e92 was placed again with the regions
beside four seeds without them, and its strict legalisation had still not
finished after 87 minutes, when it was stopped. Seed 4 without the regions
placed, and the following picture shows it with the copy boxes outlined.
Without the regions no unit keeps to its box: head B's filter lies across
the upper left and the host spreads over the whole device, which is what
the unit boxes are meant to prevent (runs/pnr-full.md, fifth attempt).

.. image:: ../runs/pnr-full-placed-54b6e92-s4.png

The first routed placement of the merged image (netlist of commit 760ffe6,
seed 1) was made without the regions, from a placement of the netlist
with its LSR nets removed that flow/legalise_sets.py dealt out again by
control set (`make pnr SEEDED=1 REGIONS=0`). The following picture shows
it with the copy boxes outlined. The routed critical paths of core_clk
and hram_clk both cross between cells that the unit boxes would have kept
together (runs/pnr-full.md, seventh attempt).

.. image:: ../runs/pnr-full-routed-760ffe6-s1.png

The boxes of section 4.2 no longer fit the image. On the netlist of
commit 91db8c7 the units need about 10,060 of the 10,455 logic tiles at
80% fill, head B, the ring and the host need 68% of the device, and the
copies of the ring and the host fill 107% and 76% of their copy boxes'
flip-flops (`make regions`). The boxes have to be drawn again from these
needs, with the boundary between the heads left of the centre.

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
