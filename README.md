# bampton-esp

Radiation-tolerant image for a two-head space-surveillance event camera on
an LFE5U-85F (CABGA756, speed grade 8). Each head is a 320 x 240 event
sensor on four 500 Mb/s LVDS lanes. Per head the image filters events with a
spatiotemporal correlation filter, suppresses flicker, enforces an event
budget and delta/run-length codes the survivors. Packets pass through a
HyperRAM ring to a two-lane LVDS downlink, and registers are written over a
one-lane uplink. Every RAM word carries SEC-DED and every control register
is triplicated.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Functional specification, derived rates and budgets, resets, protection |
| doc/interface.rst | Word, packet and frame formats, register map, ports, pin plan |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| doc/floorplan.rst | Device sites, unit boxes, copy boxes, packed clusters, the region check and the placement status |
| model/README.rst | The bit-exact model, its file formats and rules |
| runs/ | Records of the runs that decided something |

## Build and test

The tools are those installed on the development machine: Yosys 0.69 with
synth_ecp5, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog,
Python 3 with NumPy and pytest, and rumur for the protocol models.

The test command, which CI runs, is:

    make -j4 -O test

| Target | What it does |
|---|---|
| `make test` | Model tests, lint, pin check, unit and top-level testbenches, synthesis, pack, planted faults |
| `make unit` / `make top-sim` | Unit testbenches against model vectors; top-level runs through the pin models |
| `make synth` | Synthesis of the whole image with resource and triplication checks |
| `make pnr SEED=n` | Full place and route with the copy regions (router1, about 70 min), placement picture, region check and timing summary; `REGIONS=0` places without regions for comparison, `PLACER=heap` selects the heap placer |
| `make regions` | Unit and copy boxes of constraints/regions.json from the device's sites and the netlist |
| `make regions-test` | The region check on a hand-written placement and on two planted faults |
| `make ooc-<unit>` | One unit out of context at a third above its clock |
| `make model` | Murphi models of the filter pipeline and the ring protocol (outside CI) |
| `make mutants` | Planted faults of tests/mutants.tsv, each of which its named check must catch |

## Status

Every unit of the architecture is built at full size in Verilog and runs
in the top level from sensor pins to downlink pins. Figures below name the
run that made them; every record is under runs/.

| Item | Result | Source |
|---|---|---|
| Model tests | 113 passed | `make model-test`, commit 5104a19 |
| 9-bit filter against floating point | within 0.36 point on signal and noise, 8 settings, 0.01 to 5 Hz | runs/model-pass-rates.md |
| Flicker stage | moving targets keep at least 98.3%, periodic sources lose at least 94.9% | runs/model-flicker.md |
| Murphi filter pipeline | 933,922 states (62 s) and 1,302,407 with upsets (92 s), no error | `make model`, 2d000e0 |
| Murphi ring protocol | 771,704 states (26 s), no error | `make model`, 247caee |
| Unit testbenches | 166 passed | `make unit`, 5104a19 |
| Top-level testbench, CI set | 10 passed, no listed misses; event packets match the model byte for byte | `make top-sim`, 5104a19 |
| Upset campaign, CI run | 200 upsets (140 register copies, 10 synchronizer copies, 50 RAM words), output unchanged, every register copy repaired, every RAM word read reported | `make top-sim` (test upset), 5104a19 |
| Line coverage, top-level CI set | 95.2% (1,843 of 1,936 lines) | `make top-sim`, 5104a19 |
| Pin plan | 246 checks passed | `make pins` |
| Planted faults | 7 caught, 9 void (did not build or no longer apply) | `make mutants` |
| Synthesis | 41,560 LUT4 + 3,213 CCU2C (47,986 LUT4 equivalents), 130 EBR, 0 multipliers; 5,765 protected bits with three copies (reset stages now counted) | `make synth`, working tree of floor on the RTL of 048e440 |
| Region check, planted faults | a copy moved into its sibling's box and a bit of no unit both caught; free cluster roots refused by the heap placer | `make regions-test` |
| CI (`make -j4 -O test`) | all targets pass, 18 min on a loaded machine | clean copy of 5104a19 |

Place and route of the whole image, static placer and router1
(runs/pnr-full.md). All four runs routed completely; no hold analysis is
made by nextpnr 0.11.1. Seeds differ by more than the netlists do.

| Clock | Target MHz | 348311e, seed 1 | 505ce34, seed 1 | 2fd3e56, seed 1 | 2fd3e56, seed 3 | Result |
|---|---|---|---|---|---|---|
| core_clk | 90 | 66.0 | 74.0 | 78.4 | 84.2 | missed |
| hram_clk | 100 | 79.4 | 78.4 | 80.6 | 67.0 | missed |
| link_clk | 100 | 106.2 | 100.7 | 104.5 | 85.6 | met on one seed |
| rx_clk head A | 125 | 119.8 | 122.5 | 111.0 | 131.0 | met on one seed |
| rx_clk head B | 125 | 116.7 | 121.8 | 132.7 | 104.5 | met on one seed |
| cap_clk | 100 | 191.8 | 178.7 | 190.9 | 154.6 | met |
| ul_clk | 50 | 103.0 | 108.3 | 117.3 | 112.2 | met |
| osc_clk | 25 | 170.5 | 195.3 | 166.4 | 174.2 | met |

Out of context, each unit against a third above its clock (runs/ooc-*.md):

| Unit | Clock | Target MHz | Achieved MHz |
|---|---|---|---|
| filt | core | 120 | 122.6 |
| flick | core | 120 | 122.1 |
| rate | core | 120 | 131.7 (116.0 with `make ooc-rate`, -nowidelut, seed 1) |
| coder | core / hram | 120 / 133 | 121.5 / 121.4 (before the FIFO's fourth read stage) |
| rx, pinned | core / rx | 120 / 167 | 162.8 / 178.4 (seeds 2, 3: 168.6, 167.5; with -nowidelut 3 of 6 seeds) |
| ring | hram / link / cap | 133 | 119.0 / 131.8 / 178.1 (hram seeds 2, 3: 117.5, 112.4; before the FIFO error reports) |
| host (seed 1) | core / link / up | 120 / 133 / 67 | 127.6 / 140.9 / 119.1 |

## Known issues

Each item is a missed target, a failing test or a part not yet built,
with its reason.

- Timing is not closed in the routed image (table above). On the netlist
  of 2fd3e56 the core clock is limited by the rate controller's stage-5
  recurrence (seed 3) or the host's telemetry queue decision (seed 1), hram
  by head B's coder FIFO handshake with the ring's intake across the
  device, and link by the host's ready reaching the ring's link FIFO and
  its error flag (registered since, commit 5104a19). Seed 2 did not finish
  routing in 78 minutes, and the FIFO full-flag and telemetry fixes of
  commit 7ae9327 have no routed figure yet (runs/pnr-full.md).
- Unit timing: the ring's hram clock misses 133 MHz out of context on
  every seed (best 119.0 MHz; the remaining paths are in the controller's
  sequencer) and link misses on two of three seeds in the FIFO's pointer
  decode (runs/ooc-ring.md). The receiver meets 167 MHz on every seed of
  plain synthesis but on 3 of 6 with -nowidelut, as the image is
  synthesized. Host seeds 2 and 4 each miss one clock by under 1%.
- router2 diverged on every full-image attempt (overuse falls to a few
  hundred wires and rises again); router1 completes in about 65 minutes.
  More than 80% of router2's overused wires are on nets of the two filters
  near the middle of the device.
- No placement with the copy regions exists yet. The floorplan and its
  copy boxes are derived (doc/floorplan.rst), and the pre-place step holds
  every copy and the LUT or carry chain packed with it, which removes the
  packer conflict of the earlier attempt at no LUT cost. But the static
  placer's strict legalisation with the regions ran for more than 110
  minutes on seed 1 without finishing, and the heap placer made no first
  iteration in 23 minutes (runs/pnr-floorplan.md). The cause is not
  established; many small clock and reset sets per copy box are the
  likeliest. `make pnr` now places with the regions and therefore does not
  finish in usable time; `make pnr REGIONS=0` places without them. The
  region check has run only on hand-written placements and the small
  design of `make regions-test`, not on the image.
- The packer joins each shared next-state LUT to copy 2, so the copy 2
  boxes hold the shared cones of their units, and an upset in a shared
  cone's configuration reaches all three copies. Synthesis also merges
  the three voters of a bit into that one LUT.
- Planted faults: 9 of the 16 drawn rows did not build or no longer apply,
  so only 7 are live (one in the pin constraints, six in the RTL).
- An upset in a token's kind field can turn a token into a JOIN and clear a
  head's store; the kind field is not triplicated. Unprotected flip-flops
  (pipeline and token stages, skid buffers, boundary registers) are not
  in the upset campaign.
- FIFO error reports that find the previous report of the same FIFO still
  crossing are dropped; the SEC and DED counts stay exact.
- No CI test fills the rx FIFO to its threshold; the fill run of
  runs/ooc-rx.md was made by hand.
- The flicker result relies on the same pixel of a blinking source firing
  first in every burst; with a random readout order per burst the periodic
  loss falls to 83.7%, below the 90% target (runs/model-flicker.md).
- Release items not yet done: seed sweeps, hold report, routed crossing
  bounds, gate-level smoke test, four-state run, the hot-pixel mask.
- The board oscillator of 25 MHz and all HyperRAM timing figures are
  assumed.
