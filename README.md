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
| `make pnr SEED=n` | Full place and route with the copy regions, placement picture, region check and timing summary |
| `make model` | Murphi models of the filter pipeline and the ring protocol (outside CI) |
| `make mutants` | Planted faults of tests/mutants.tsv, each of which its named check must catch |

## Status

Every unit of the architecture is built at full size in Verilog and runs
in the top level from sensor pins to downlink pins. Figures below name the
run that made them; every record is under runs/.

| Item | Result | Source |
|---|---|---|
| Model tests | 112 passed | `make model-test`, commit 2d000e0 |
| 9-bit filter against floating point | within 0.36 point on signal and noise, 8 settings, 0.01 to 5 Hz | runs/model-pass-rates.md |
| Flicker stage | moving targets keep at least 98.3%, periodic sources lose at least 94.9% | runs/model-flicker.md |
| Murphi filter pipeline | 933,922 states (62 s) and 1,302,407 with upsets (92 s), no error | `make model`, 2d000e0 |
| Murphi ring protocol | 771,704 states (26 s), no error | `make model`, 2d000e0 |
| Unit testbenches | 153 passed | `make unit`, 9f81f5f |
| Top-level testbench, CI set | 2 passed (dr3_resets, dr3_core_resets), 7 listed misses on head B start-up counters; event packets match the model byte for byte in all 9 | `make top-sim`, 4eabebd |
| Line coverage, top-level CI set | 94.6% (1,806 of 1,909 lines) | `make top-sim`, 4eabebd |
| Pin plan | 246 checks passed | `make pins` |
| Planted faults | 7 caught, 9 void (did not build or no longer apply) | `make mutants` |
| Synthesis | 47,281 LUT4, 34,597 FF, 130 EBR, 0 multipliers; 5,237 protected bits with three copies | runs/pnr-full.md, 37814c6 |
| Place and route | placed; not routed to completion; no clock met in the core | runs/pnr-full.md |

Out of context, each unit against a third above its clock (runs/ooc-*.md):

| Unit | Clock | Target MHz | Achieved MHz |
|---|---|---|---|
| filt | core | 120 | 122.6 |
| flick | core | 120 | 122.1 |
| rate | core | 120 | 131.7 |
| coder | core / hram | 120 / 133 | 121.5 / 121.4 (before the FIFO's fourth read stage) |
| rx | core / rx | 120 / 167 | 133.4 / 149.0 pinned |
| ring | hram / link / cap | 133 | 86.4 / 136.9 / 162.2 |
| host (seed 1) | core / link / up | 120 / 133 / 67 | 127.6 / 140.9 / 119.1 |

## Known issues

Each item is a missed target, a failing test or a part not yet built,
with its reason.

- Timing is not closed. In the full placement the core clock estimate is
  52 to 56 MHz against 90 MHz and hram 62 MHz against 100 MHz, and routing
  did not finish (router2 overuse rose again after iteration 33). The
  routed report that names the limiting paths was not reached
  (runs/pnr-full.md).
- The three copies of each protected register are not yet held in their
  own regions: region constraints on flip-flops conflict with the packer's
  clusters wherever the copies share a next-state cone, and placement
  failed (runs/pnr-full.md). `make pnr REGIONS=1` reproduces the failure.
- The ring's hram clock reaches 86.4 MHz out of context, below its real
  100 MHz; the read unpacker's take decision is 13 logic levels
  (runs/ooc-ring.md). The ring's 18 capture flip-flops are not yet placed
  beside bank 4, so read training cannot be trusted on hardware.
- rx clock: 149.0 MHz pinned against 167 MHz (runs/ooc-rx.md), measured
  before the FIFO write pointer was kept one increment ahead.
- Host: seeds 2 and 4 each miss one clock by under 1% (runs/ooc-host.md).
- Top-level tests listed in tests/known_misses.tsv fail: head B reports
  nonzero BAD_WORDS, DROP_RESYNC and DROP_RESET from start-up in every run
  without an rx reset of head B, while its event packets match the model.
  The cause is not found. In dr2_clock_stop the last word before a clock
  stop is lost uncounted, because the receiver's capture stages need clock
  edges; the specification does not yet allow for it.
- Planted faults: 9 of the 16 drawn rows did not build or no longer apply,
  so only 7 are live (one in the pin constraints, six in the RTL).
- An upset in a token's kind field can turn a token into a JOIN and clear a
  head's store; the kind field is not triplicated.
- The flicker result relies on the same pixel of a blinking source firing
  first in every burst; with a random readout order per burst the periodic
  loss falls to 83.7%, below the 90% target (runs/model-flicker.md).
- Upset injection into triplicated flip-flops and RAM words at the top level
  is not built; only unit tests inject RAM errors.
- Release items not yet done: seed sweeps, hold report, routed crossing
  bounds, gate-level smoke test, four-state run, the hot-pixel mask.
- The board oscillator of 25 MHz and all HyperRAM timing figures are
  assumed.
