# Place and route with the copy regions of the EBR-plan floorplan

Netlist: `make synth` on commit 91db8c7 (52,183 LUT4, 4,331 CCU2C, 543
distributed RAM, 49,184 flip-flops, 130 EBR, 8,241 protected bits).
Flow: the working tree after commit 91db8c7 with the floorplan of this
record (flow/derive_regions.py, flow/floorplan.py, flow/legalise_sets.py
and constraints/regions.json changed). The region-aware dealing was made
in flow/legalise_sets.py and is committed as flow/legalise_regions.py,
which `make pnr SEEDED=1 REGIONS=1` runs, because it deals a placement
without regions differently from the script that made the routed runs of
the release; the log lines below keep the name that the script had. Device LFE5U-85F-8BG756C,
nextpnr-ecp5 0.11.1, router1, EBR plan on (`EBR_PLAN=1`). Logs are in the
build folder under the directories named below. The machine ran four
other place-and-route jobs throughout.

## Boxes

flow/derive_regions.py now takes its boxes from the needs of the netlist
and from the EBR plan that flow/ebr_place.py fixes, and checks that the
boxes cover the device without overlap, that each holds its unit's
planned EBR sites, that no unit needs more than 85% of its box and that
no copy fills more than 55% of a copy box. `make regions` on the netlist
of 91db8c7 writes constraints/regions.json and reports nine failures:

    FAIL g_head[0].u_rx box misses 2 of its planned EBR sites, first (4, 46)
    FAIL g_head[0].u_coder needs 92.9% of its box
    FAIL g_head[1].u_rx needs 85.2% of its box
    FAIL g_head[1].u_flick needs 90.0% of its box
    FAIL g_head[1].u_coder needs 93.5% of its box
    FAIL u_ring needs 92.6% of its box
    FAIL u_ring copies fill more than 55% of a copy box
    FAIL u_host needs 94.8% of its box
    FAIL u_host copies fill more than 55% of a copy box

All nine follow from the EBR plan (Floorplan, section 3.2). The two
filters hold every EBR site of columns 4 to 60 in rows 22 and 46 and in
rows 70 and 82, so every other unit with EBR has its box right of
column 58. That area holds at most 5,566 logic tiles, and its seven
units need 6,198 at 80% fill and 5,834 at 85%. The left keeps the two
filters, head A's receiver and the rate controllers, which need 3,782
tiles at 80% of the 4,943 they get, and no unit of the right can use it.
The right was divided for the least largest fill by trying every
arrangement of straight cuts (a search made for this record and not kept
in the flow): the best gives the host 94.8%. Giving the host's copies
their 55% would take a host box of about 2,050 tiles and leave the other
units of the right short of their needs at 100% fill. Head A's receiver
FIFO sites lie inside the rectangle of head A's filter sites, so no two
disjoint rectangles hold both.

The new checks were each seen to fail: the EBR, fill and copy checks on
the floorplan above, and the cover and overlap checks on two altered
boxes (host box one row shorter, and one row longer):

    FAIL the unit boxes cover 10409 of the device's 10455 logic tiles
    FAIL g_head[1].u_rx and u_host overlap
    FAIL the unit boxes cover 10501 of the device's 10455 logic tiles

Note that `make regions` returns 0 although flow/derive_regions.py
returns 1, because the recipe pipes the script into tee.

## Relaxed netlist placed with the regions

`make build/pnr-static-1-seeded/relaxed-placed.json SEEDED=1 REGIONS=1
SEED=1` (static placer, flow/floorplan.py and flow/ebr_place.py). The
pre-place step held every copy:

    ebr_place: 130 EBR placed
    floorplan: 8241 protected bits, 24723 copies held
    floorplan: 7678 LUT and carry cells held with the copy packed with them, 2 clusters with copies of several boxes held in the box of most, 5 copies released

The analytic placement ran 1,071 iterations in 11 minutes, and its
flip-flop overlap settled at 19 to 22% from iteration 500 on. The same
netlist placed without the regions (seed 1, below) reached 4.6% after 549
iterations. The placer left the analytic phase on its LUT overlap and
started the strict legalisation:

    Info: overlap: COMB=7.6%, FF=19.2%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 82265 cells...

It had not finished after 33 minutes, when it was stopped; without the
regions the same step took under three minutes. Seed 2 reached the strict
legalisation after 1,135 iterations (flip-flop overlap 19.6%) and was
stopped two minutes later to free a job slot. The placer logs nothing per cell, so the cells it could not place
are not known. The counts per copy box show that no box is short of
sites. In the relaxed netlist the copies of a box have at most five clock
and enable sets, and pairing them two to a slice fills at most 67.7% of a
box's slices (the host's copy 0 box).

| Copy box | Tiles | Copies | Clocks | Clock and enable sets | Slices for the copies |
|---|---|---|---|---|---|
| host copy 0 / 1 / 2 | 555 / 589 / 558 | 3,004 | 5 | 5 | 67.7 / 63.8 / 67.3% |
| ring copy 0 / 1 / 2 | 615 / 620 / 651 | 2,819 | 4 | 4 | 57.4 / 56.9 / 54.2% |
| head A rx copy 0 / 1 / 2 | 105 / 128 / 112 | 408 | 2 | 2 | 48.8 / 40.0 / 45.8% |
| head B rx copy 0 / 1 / 2 | 105 / 124 / 93 | 408 | 2 | 2 | 48.8 / 41.3 / 55.1% |

The overlap that stays only with the regions suggests that the analytic
phase keeps each held cell inside its box, where the copies and the
unit's other cells crowd, and cannot spread them. This was not confirmed
in the placer's source. The strict legaliser then samples random sites
around each cell, widening its search slowly, and a held cluster may not
rip up another cluster.

## Fix: the regions applied when the cells are dealt out

The relaxed netlist is placed without the regions, and
flow/legalise_regions.py applies them when it deals the cells of the real
netlist out. flow/floorplan.py marks every cell it holds with the
attribute REGION. flow/legalise_regions.py draws the seat of a held LC that
lies outside its box to the nearest tile of the box, includes the box in
the key of every group it deals, and offers a held LC only tiles of its
box, in its window and in the spill. A carry or RAM cluster off its box
moves whole into the box. The script fails if any cell is bound outside
its box.

The relaxed netlist of seed 1 without the regions (same command without
flow/floorplan.py) placed in 1,023 s, with the estimate core 72.7, hram
103.4, link 116.8, rx A 181.5, rx B 161.2 and cap 179.2 MHz.

The first version dealt the windows as before and left what did not fit
to the placer:

    legalise_sets: 12666 LCs did not fit their window, 8666 of them placed nearby, 4000 left to the placer, 0 invalid tiles
    legalise_sets: 23831 LCs held in a box, 19834 of them seated outside it in the relaxed placement, 0 cells bound outside their box

Most likely the free LCs of a window had taken the tiles of the copy
boxes before the held ones reached them, so the held LCs found no tile of
their clock and reset set in their box; which LCs were left was not
logged. With 4,000 LCs unbound the static placer ran its
analytic phase again, and its overlap stayed between 61% and 73% for 953
iterations (8 minutes), when the run was stopped.

The second version deals the held LCs first, each box's part of a window
on its own, places their spill, and only then deals the free LCs into
what is left. Every cell was bound, none outside its box:

    legalise_sets: 116558 cells bound, tile distance from the relaxed seat {0: 50854, 1: 12264, 2: 6149, 3: 3932, 4: 3098, 5: 2498, 6: 2094, 7: 1715, 8: 1297, 9: 32657} (9 = 9 or more)
    legalise_sets: 23502 LCs did not fit their window (10476 of them held in a box), 23502 of them placed nearby, 0 left to the placer (0 held), 0 invalid tiles
    legalise_sets: 0 carry inputs not fed from the LC before them
    legalise_sets: 23831 LCs held in a box, 19834 of them seated outside it in the relaxed placement, 0 cells bound outside their box

The placer then only refined. It started from a wirelength of 1,981,241,
against 398,901 for the relaxed placement it was dealt from, because
19,834 held LCs had to move into boxes far from their relaxed seats, and
ended at 1,403,403 after 67 iterations (23 minutes). Its estimate after
placement:

| Clock | Target MHz | Relaxed, no regions | Dealt into the regions (seed 1) | Relaxed, held cells in the boxes |
|---|---|---|---|---|
| core_clk | 90 | 72.7 | 47.4 | 56.8 |
| hram_clk | 100 | 103.4 | 49.5 | 78.4 |
| link_clk | 100 | 116.8 | 47.5 | 76.2 |
| rx_clk head A | 125 | 181.5 | 106.9 | 138.0 |
| rx_clk head B | 125 | 161.2 | 104.7 | 116.9 |
| cap_clk | 100 | 179.2 | 91.2 | 69.0 |
| ul_clk | 50 | 87.8 | 44.7 | 53.0 |
| osc_clk | 25 | 221.3 | 50.3 | 91.1 |

The first and last columns are estimates for the relaxed netlist, which
is not a design; the middle column is the real netlist. Router1 made
almost no progress on this placement: after 329 s and 77,000 arcs routed
(46,086 of them with rip-up) 276,282 of its 283,600 arcs were still
unrouted, and the run was stopped. The region check on the placement
written before routing found 24,708 of the 24,723 copies in their own
boxes and failed on the rest:

    8241 protected bits, 24708 copies in their boxes
    failures: outside 15, shared 5

Every held cell had been bound inside its box, so the placer's refinement
moved them. Five bits of head A's configuration pipe ended with two copies
in one box. Binding the held cells strongly did not help: the second pass
of the relaxed placement below, repeated with strong binding, left 243
copies outside their boxes against 213 with weak binding (1,098 s, region
check on its placement). flow/legalise_regions.py now binds held cells
fixed, so that the refinement leaves them where they were dealt.

The placement picture (pnr-regions-dealt-91db8c7-s1.png) shows the units
around their boxes, with head A's flicker detector spread over the right
of head A's filter box and the host over the top middle.

## Relaxed placement in two passes

The dealt placement is poor because the relaxed placement without regions
puts 83% of the held LCs outside their boxes. The relaxed netlist was
therefore placed a second time (`HELD_ONLY=1`): flow/floorplan.py holds
the copies, flow/legalise_regions.py deals only the held cells into their
boxes from the first relaxed placement and binds them, and the static
placer places every other cell around them. This pass took 1,140 s. It
bound 32,395 held cells, its analytic phase ended after 507 iterations at
a flip-flop overlap of 1.7%, and the strict legalisation of the other
58,392 cells finished at once. Its wirelength was 1,205,561 after
legalisation and 1,022,986 after refinement, and its estimate is the last
column of the table above. The refinement moved 213 copies out of their
boxes (region check on this placement, 189 of them sharing a box with a
sibling), the same fault as above; that pass still bound weakly.

The real netlist dealt from this second placement (`make pnr SEEDED=1
REGIONS=1 SEED=1` with it as relaxed-placed.json) bound every cell, moved
only 4,510 cells 9 or more tiles from their seat, and found only 439 held
LCs outside their box in the seed:

    legalise_sets: 116558 cells bound, tile distance from the relaxed seat {0: 72824, 1: 17734, 2: 7856, 3: 4457, 4: 2992, 5: 2169, 6: 1649, 7: 1363, 8: 1004, 9: 4510} (9 = 9 or more)
    legalise_sets: 11656 LCs did not fit their window (1967 of them held in a box), 11656 of them placed nearby, 0 left to the placer (0 held), 0 invalid tiles
    legalise_sets: 23831 LCs held in a box, 439 of them seated outside it in the relaxed placement, 0 cells bound outside their box

Its refinement started from a wirelength of 1,238,942.

It ended at 1,092,850 after 29 iterations (about 11 minutes), with this
estimate against the placement dealt from the relaxed netlist without
regions:

| Clock | Target MHz | Dealt from the relaxed placement without regions | Dealt from the two-pass relaxed placement |
|---|---|---|---|
| core_clk | 90 | 47.4 | 52.2 |
| hram_clk | 100 | 49.5 | 53.6 |
| link_clk | 100 | 47.5 | 63.7 |
| rx_clk head A | 125 | 106.9 | 133.4 |
| rx_clk head B | 125 | 104.7 | 106.8 |
| cap_clk | 100 | 91.2 | 72.4 |
| ul_clk | 50 | 44.7 | 56.5 |
| osc_clk | 25 | 50.3 | 68.4 |

The region check on the placement written before routing found 24,717
of the 24,723 copies in their boxes:

    FAIL outside: g_head[0].u_filt.u_slot_flags[15] copy 1 at X29/Y25 is in box 2 of g_head[0].u_filt, not box 1
    FAIL outside: g_head[0].u_flick.u_update_cfg[19] copy 0 at X64/Y17 is in box 1 of g_head[0].u_flick, not box 0
    FAIL outside: g_head[0].u_rx_core_brst.stage[0] copy 2 at X25/Y59 is outside every box of g_head[0].u_rx, not box 2
    FAIL outside: g_head[1].u_rx.u_link.u_fifo.u_rgray[0] copy 1 at X112/Y41 is outside every box of g_head[1].u_rx, not box 1
    FAIL outside: g_head[1].u_rx_core_brst.stage[0] copy 2 at X99/Y45 is in box 1 of g_head[1].u_rx, not box 2
    FAIL outside: u_ring.u_count.u_sec[8] copy 0 at X78/Y51 is outside every box of u_ring, not box 0
    8241 protected bits, 24717 copies in their boxes
    failures: outside 6, shared 3

This run read flow/legalise_regions.py within seconds of the change to strong
binding, and which version it ran is not certain. The placement (pnr-regions-placed-91db8c7-s1.png)
keeps the floorplan far better than the first: both filters, the host and
the ring lie in their boxes. The ring spills into head B's coder box, the
host into the top of head A's flicker and coder boxes, and head A's
flicker detector and rate controller into the lower part of head A's
filter box.

Router1 made as little progress on it as on the first: after 218 s and
48,000 arcs (24,934 with rip-up), 276,385 of its 283,805 arcs were still
unrouted, and more than half of the arcs it routed were rip-ups. It was
stopped after 24 minutes of routing with 274,635 arcs still unrouted,
once the run below had replaced it. The
routed runs without regions in the run record "Full place and route of
the whole image" (seventh attempt) took 30 to 102 minutes of router1.

## Held cells bound fixed

The same run repeated with flow/legalise_regions.py binding held cells fixed
(`make pnr SEEDED=1 REGIONS=1 SEED=1` from the two-pass relaxed placement)
bound every cell as before (4,539 cells 9 or more tiles from their seat,
439 held LCs drawn into their boxes), refined from 1,240,101 to 1,155,001
in 24 iterations, and passed the region check on its placement written
before routing:

    8241 protected bits, 24723 copies in their boxes
    failures: none
    PASS

| Clock | Target MHz | Estimate |
|---|---|---|
| core_clk | 90 | 50.9 |
| hram_clk | 100 | 55.8 |
| link_clk | 100 | 62.6 |
| rx_clk head A | 125 | 126.1 |
| rx_clk head B | 125 | 103.6 |
| cap_clk | 100 | 71.5 |
| ul_clk | 50 | 52.0 |
| osc_clk | 25 | 63.8 |

Router1 started as slowly as on the other two placements (277,666 of
283,805 arcs left after 26,000 arcs and 58 s). Its log ends after 91 s of
routing with 276,848 arcs left, where the run was stopped.

    Info:      33000 |    16657      16342 |  519   481 |    276848|       6.78      91.14|

## Why the wirelength grows

Every protected bit has three copies in three copy boxes, and the voter
of each bit reads all three. The three boxes meet at one point only, so
most copies of a unit sit well apart and its protected nets cross the
edges between its copy boxes. The host's copy boxes are 15 and 31 columns
wide, and the host alone has 3,004 protected bits. The copy boxes cost
wirelength in any floorplan. The EBR plan adds to it by filling the right of the
device beyond 90% (Floorplan, section 3.2), which pushes the rest of the
ring, the host and head B's units out of their boxes.

## Not done

- No placement with the regions was routed, so no routed timing with the
  regions exists, and the region check passed on no placement.
- The relaxed netlist with the regions was placed on seed 1 only to the
  strict legalisation, and seed 2 only to the analytic phase.
- `make pnr` does not run the two-pass relaxed placement: the second pass
  was run by hand with the command below. The relaxed target still
  passes flow/floorplan.py to the first pass, which stalls.

      PROTECTED=build/synth/protected.tsv SEED_PLACED=<first pass>/relaxed-placed.json HELD_ONLY=1 \
      nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <pnr>/relaxed.json --lpf constraints/top.lpf \
          --seed 1 --placer static --pre-place flow/capture_place.py --pre-place flow/ebr_place.py \
          --pre-place flow/floorplan.py --pre-place flow/legalise_regions.py --no-route \
          --write <pnr>/relaxed-placed.json --log <pnr>/relaxed.log

- Fixed binding was checked on one placement only (below), and its run
  was still routing when this record was written.
- The cause of the escapes inside the refinement was not found in the
  placer's source; that the held cells it moves are those packed with a
  LUT or carry cell is a guess.

## Two-pass relaxed placement through make

The two passes now run as the relaxed-placement target of `make pnr
SEEDED=1 REGIONS=1` (commit 9bac0e1). On the netlist of release 1.0
(`make synth` on 79d71bb, 8,252 protected bits) the target
`make <build>/pnr-static-1-seeded/relaxed-placed.json SEEDED=1 REGIONS=1
SEED=1` placed the first pass in about 17 minutes and the second in about
12, beside no other place-and-route job:

    floorplan: 8252 protected bits, 24756 copies held
    floorplan: 7689 LUT and carry cells held with the copy packed with them, 2 clusters with copies of several boxes held in the box of most, 5 copies released
    legalise_regions: 0 carry inputs not fed from the LC before them
    legalise_regions: 23864 LCs held in a box, 20002 of them seated outside it in the relaxed placement, 0 cells bound outside their box

The real netlist was not placed or routed from it in this run.
