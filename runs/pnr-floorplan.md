# Place and route with the unit floorplan and copy regions

Netlist: `make synth` on the RTL of commit 048e440 (tree of commit 28f289c,
which changes only the flow, the constraints and the documents). Yosys 0.69,
`synth_ecp5 -nowidelut`, 41,560 LUT4, 3,213 CCU2C, 37,678 flip-flops, 130
EBR, 5,765 protected bits. Device LFE5U-85F-8BG756C, nextpnr-ecp5 0.11.1,
router1. Logs are in the build folder under pnr-<placer>-<seed>.

## Why copies on single flip-flops failed

The earlier attempt held every copy flip-flop in its box and nothing else,
and the heap placer stopped at once on a carry cell (runs/pnr-full.md). A
small design of one carry-fed and one LUT-fed triplicated register
(tests/cases/regions/cluster.v), placed with the heap placer and its copy
flip-flops held in three distant boxes, fails the same way:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_0$CCU2_COMB0'
    of type 'TRELLIS_COMB' after 10001 attempts

A pre-place dump of a probe design of the same kind shows what the packer
did. Of the three flip-flops on one next-state net, two take it on their M
input and one, copy 2, on DI:

    F:cn[0] -> ['cnt_copy0_TRELLIS_FF_Q_2.M', 'cnt_copy1_TRELLIS_FF_Q_1.M', 'cnt_copy2_TRELLIS_FF_Q_2.DI']

The DI flip-flop is packed with its driver, and the cluster's root is the
LUT or the head of the carry chain. With the root free, the heap placer
found no site for the cluster that kept the flip-flop in its box. The
static placer placed the same design. A shared cone is therefore not a
conflict, because only one copy is packed with it.

Fix: flow/floorplan.py also holds every LUT and every whole carry chain
whose DI loads lie in one copy box. With that the small design places under
the heap placer and passes the region check, and without it
(`CLUSTERS=0`) it fails as above. Both cases run in `make regions-test`.
On the image 5,723 LUT and carry cells are held this way and no cluster
holds copies of two boxes, so no per-copy driver is needed (11,940 LUTs
saved, Floorplan section 5.2).

## First floorplan: heap placer failed in head B's receiver

The first boxes gave each receiver 264 tiles (copy boxes of 88, 96 and 80
tiles, 57.7% of the smallest box's flip-flops taken by copies). The heap
placer stopped after its initial placement:

    ERROR: Unable to find legal placement for cell
    'g_head[1].u_rx.u_link.u_drain.lost_out_LUT4_Z_C_LUT4_D_Z_LUT4_Z_26_C_LUT4_C'
    of type 'TRELLIS_COMB' after 10001 attempts

The cell is the shared next-state LUT of bit 19 of the drain's last-time
register, held in head B's copy 2 box with the DI copy. Copy 2 boxes also
take almost every shared cone (5,682 of the 5,723 held cells), so the
80-tile box held 369 copies and about as many LUTs, in 12 clock and reset
sets. The static runs of the same boxes, one holding copies alone and one
holding their clusters too, were stopped before legalisation to move to
the second floorplan.

Fix: the receiver boxes were enlarged (head A to 528 tiles, head B to 352)
and the host box widened to 1,517 tiles, so that no copy fills more than
55% of a copy box (`make regions`).

## Second floorplan: static legalisation too slow

The second floorplan (constraints/regions.json as committed) was placed
with the static placer on seed 1 (`make pnr`), with the heap placer on
seed 1 (`make pnr PLACER=heap`), and without regions on seed 1 for
comparison (`make pnr REGIONS=0`), side by side on a machine whose load
stayed between 22 and 35 on 15 cores. The pre-place step held every copy
and its packed cells:

    floorplan: 5765 protected bits, 17295 copies held
    floorplan: 5723 LUT and carry cells held with the copy packed with them, 0 clusters with copies of several boxes left free

| Run | Analytic placement | Strict legalising of 64,323 cells | Outcome |
|---|---|---|---|
| static, no regions | 14 min | 13 min | placed; router1 still had 7,403 of 221,122 arcs to route after 100 minutes, stopped |
| static, regions | 12 min | over 110 min, not finished | stopped |
| heap, regions | no first iteration after 23 min | | stopped to free a job slot |

The cause of the slow legalisation was not established. What was found:

- The static placer's strict legaliser, in its published source, takes
  the largest clusters first and samples random sites around each cell's
  solver position, widening the radius after 10 x (radius + 1) misses. A
  region is only tested per candidate site, so a held cell whose solver
  position lies outside its box is found only once the radius reaches the
  box. A cluster may not rip up another cluster, and the copy 2 boxes
  hold nearly all of the 5,723 held LUT and flip-flop pairs.
- The copies of one box carry many control sets. The flip-flops of a
  slice share a clock and a reset line, and copy k of every register is
  reset by bit k of its own unit's, FIFO's or synchronizer's reset, so
  the host's copy 2 box holds 28 clock and reset sets (5 clocks, 23 reset
  nets), the ring's 18, and each receiver's 12. Sites that satisfy one
  cluster's region and control set are sparse, and random sampling finds
  them slowly.
- The boxes are not short of sites: the tightest, head B's receiver and
  the host, fill 42% and 50% of their copy boxes' flip-flops with copies,
  and even one tile per control set leaves room.

Which cells the legaliser was still placing could not be seen, because
nextpnr 0.11.1 logs nothing per cell and the binary is stripped. A run
with `--debug-placer` was not made.

## Before and after

The following table compares the earlier routed runs, which had no
regions, with this netlist. No routed figure of this netlist exists, and
no figure with regions exists at all.

| Clock | Target MHz | 2fd3e56 seed 1, routed | 2fd3e56 seed 3, routed | this netlist, no regions, placer estimate | this netlist, no regions, routed | with regions |
|---|---|---|---|---|---|---|
| core_clk | 90 | 78.4 | 84.2 | 51.8 | not finished | none |
| hram_clk | 100 | 80.6 | 67.0 | 61.9 | not finished | none |
| link_clk | 100 | 104.5 | 85.6 | 65.4 | not finished | none |
| rx_clk head A | 125 | 111.0 | 131.0 | 76.8 | not finished | none |
| rx_clk head B | 125 | 132.7 | 104.5 | 81.1 | not finished | none |
| cap_clk | 100 | 190.9 | 154.6 | 105.5 | not finished | none |
| ul_clk | 50 | 117.3 | 112.2 | 94.9 | not finished | none |
| osc_clk | 25 | 166.4 | 174.2 | 141.6 | not finished | none |

The placer's estimates are those nextpnr prints after placement, before
routing. The earlier runs' core estimates were 52 to 56 MHz
(runs/pnr-full.md), against routed core figures of 66 to 84 MHz.

## Not done

- No placement with the copy regions, so no routed figure with regions,
  no region check on the image and no placement picture of the floorplan.
  The run without regions did not finish routing either, so it gives no
  routed figure and no picture; its logs are in pnr-static-1-free. The
  only picture is of the copy boxes alone (pnr-floorplan-boxes.png).
- No second seed, no heap run to completion, no `--debug-placer` run.
- Whole-unit boxes (flow/unit_place.py) were not used: only copies, their
  packed cells and the EBR are held.
- The coder output FIFOs still sit inside the coders; the ring box keeps
  26 EBR sites so that it can take them.
