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
| `make pnr SEED=n` | Full place and route (router1, about 70 min), placement picture, region check and timing summary; `REGIONS=1` adds the copy regions |
| `make ooc-<unit>` | One unit out of context at a third above its clock |
| `make model` | Murphi models of the filter pipeline and the ring protocol (outside CI) |
| `make mutants` | Planted faults of tests/mutants.tsv, each of which its named check must catch |

## Status

Every unit of the architecture is built at full size in Verilog and runs
in the top level from sensor pins to downlink pins. Figures below name the
run that made them; every record is under runs/.

| Item | Result | Source |
|---|---|---|
| Model tests | 121 passed | `make model-test`, working tree of token |
| 9-bit filter against floating point | within 0.36 point on signal and noise, 8 settings, 0.01 to 5 Hz | runs/model-pass-rates.md |
| Flicker stage | moving targets keep at least 98.3%, periodic sources lose at least 94.9% | runs/model-flicker.md |
| Murphi filter pipeline | 933,922 states (62 s) and 1,302,407 with upsets (92 s), no error | `make model`, 2d000e0 |
| Murphi ring protocol | 771,704 states (26 s), no error | `make model`, 247caee |
| Unit testbenches | 178 passed, 12 of them inserting bad tokens and flipping marks | `make unit`, working tree of token |
| Top-level testbench, CI set | 10 passed, no listed misses; event packets match the model byte for byte | `make top-sim`, working tree of token |
| Upset campaign, CI runs | 200 upsets (140 register copies, 10 synchronizer copies, 50 RAM words), output unchanged, every register copy repaired, every RAM word read reported; 6 token-path upsets, all masked | `make top-sim` (test upset), working tree of token |
| Upset campaign, token-path runs | 72 upsets on token, skid-buffer, boundary and pipeline registers: 59 masked, 13 one event changed or lost, none changing long-lived state (tb/upset/README.rst) | `campaign.py --full --only upset_pipe_full`, working tree of token |
| Line coverage, top-level CI set | 95.2% (1,846 of 1,939 lines) | `make top-sim`, working tree of token |
| Pin plan | 246 checks passed | `make pins` |
| Planted faults | 7 caught, 9 void (did not build or no longer apply) | `make mutants`, working tree of token |
| Synthesis | 42,952 LUT4 + 3,410 CCU2C (49,772 LUT4 equivalents), 130 EBR, 0 multipliers; 5,837 protected bits with three copies | `make synth`, working tree of token |
| CI (`make -j4 -O test`) | all targets pass, 29 min on a loaded machine | working tree of token (not a clean copy) |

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
- The three copies of each protected register are not yet held in their
  own regions: region constraints on flip-flops conflict with the packer's
  clusters wherever the copies share a next-state cone, and placement
  failed (runs/pnr-full.md). `make pnr REGIONS=1` reproduces the failure.
  Region constraints also make the static placer's final legalisation
  run for over 30 minutes, so the capture flip-flops are locked to sites
  instead.
- Planted faults: 9 of the 16 drawn rows did not build or no longer apply,
  so only 7 are live (one in the pin constraints, six in the RTL).
- Token check bits are formed behind the rx FIFO's decoder, so an upset in
  the time field of the receiver's token register in front of the FIFO is
  not detected. In a TIME token the range rule bounds it, but in a JOIN it
  gives the head a wrong time base until the head next joins (Functional
  Specification, section 12.2). A mark whose time[1:0] is flipped is taken
  up to 3 us off, and two flips in one parity group of a token pass.
- The token-path upset runs class each upset from the downlink alone, so a
  changed store word or region that never shows in the output within the
  run is classed as masked. No out-of-context or routed run has been made
  since the token checks were added to each unit's input, and the Murphi
  filter pipeline model has not been run again since the filter began to
  drop tokens at its input.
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
