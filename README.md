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
| doc/interface.rst | Word, packet and frame formats, register map, ports |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| doc/pins.rst | Pin and bank plan |
| doc/clocks.rst | Clock and reset plan, clock crossings, I/O timing budgets, coverage of the timing analysis |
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
| `make synth` | Synthesis of the whole image with resource, triplication, unit boundary and synchronizer input checks |
| `make boundary` / `make boundary-fault` | Boundary check alone on the RTL; the check on a bad input, which it must fail |
| `make sync-inputs-fault` | Synchronizer input check on a small netlist with voted and gated inputs, which it must fail |
| `make pnr SEED=n` | Full place and route (router1, about 70 min), placement picture, region check and timing summary; `REGIONS=1` adds the copy regions |
| `make ooc-<unit>` | One unit out of context at a third above its clock, with the image's synthesis: filt, flick, rate, coder, ring and host alone, rx in a wrapper on the head A pins |
| `make synth` | Synthesis of the whole image with resource and triplication checks |
| `make pnr SEED=n` | Full place and route (router1, about 70 min), placement picture, region check, crossing check and timing summary with hold; `REGIONS=1` adds the copy regions |
| `make flow-test` | Timing summary and crossing check on small routed cases, each also fed a bad input (outside CI, under a minute) |
| `make synth` | Synthesis of the whole image with resource and triplication checks |
| `make pnr SEED=n` | Full place and route with the copy regions (router1, about 70 min), placement picture, region check and timing summary; `REGIONS=0` places without regions for comparison, `PLACER=heap` selects the heap placer |
| `make regions` | Unit and copy boxes of constraints/regions.json from the device's sites and the netlist |
| `make regions-test` | The region check on a hand-written placement and on two planted faults |
| `make ooc-<unit>` | One unit out of context at a third above its clock |
| `make model` | Murphi models of the filter pipeline and the ring protocol (outside CI) |
| `make mutants` | Planted faults of tests/mutants.tsv, each of which its named check must catch |
| `make full-rate` | Both heads at 50 Mevents/s for 10.6 ms through the top level in Verilator, with rate, ring and latency checks (outside CI, about 20 min) |
| `make gate-sim` | Smoke case on the synthesized netlist with the Yosys ECP5 cell models (outside CI) |
| `make gate-ram` | Block RAM model of the gate-level run against the RTL on the image's two RAM shapes (outside CI, run by `make gate-sim`) |
| `make xstate` | Four-state run of the image under Icarus Verilog, failing on any unknown control bit (outside CI) |
| `make <target>-fault` | For unit, top-sim, full-rate, gate-sim, gate-ram and xstate: every check once on a bad input, each of which must fail |

`make unit` reads the crossing halves from rtl/common/xing.v; `XING=<file>`
points the crossing test at another copy.

## Status

Every unit of the architecture is built at full size in Verilog and runs
in the top level from sensor pins to downlink pins. Figures below name the
run that made them; every record is under runs/.

| Item | Result | Source |
|---|---|---|
| Model tests | 128 passed | `make model-test`, working tree of tmerge |
| Lint | no warnings | `make lint`, working tree of tmerge |
| Unit testbenches | 210 passed, 12 of them inserting bad tokens and flipping marks, with the crossing and the error report queues | `make unit`, working tree of tmerge |
| Top-level testbench, CI set | 10 passed, 1 listed miss (dr3_board_reset), 1 failing (dr3_resets: the second hram reset falls between packets); every compared run matches the model byte for byte; upset CI runs pass (6 token-path upsets, all masked) | `make top-sim` inside `make -j4 -O test`, working tree of tmerge |
| Line coverage, top-level CI set | 95.5% (2,078 of 2,175 lines) | `make top-sim`, working tree of tmerge |
| Planted faults | 11 caught, 13 void (did not build or no longer apply) | `make mutants`, working tree of tmerge |
| CI (`make -j4 -O test`) | every target passes except top-sim (dr3_resets), 31 min at a load average near 47 | working tree of tmerge |
| Synthesis | 50,514 LUT4 + 4,328 CCU2C (59,170 LUT4 equivalents), 46,593 flip-flops, 130 EBR, 543 distributed RAM, 0 multipliers; 7,677 protected bits with three copies | `make synth`, working tree of tmerge |
| Unit boundaries | 1,574 unit output bits driven by flip-flops, 128 read only inside their own box, 28 pin and reset-request bits excepted, none failing | `make synth` (flow/check_boundary.py), working tree of tmerge |
| Model tests | 120 passed | `make model-test`, working tree of flick |
| Model tests | 121 passed | `make model-test`, working tree of token |
| 9-bit filter against floating point | within 0.36 point on signal and noise, 8 settings, 0.01 to 5 Hz | runs/model-pass-rates.md |
| Flicker stage, random readout order | moving targets keep at least 97.92%, periodic sources lose at least 93.23% (1 s scenes, 8 settings, 0.01 to 5 Hz); fixed order at least 97.85% and 96.19% | runs/model-flicker.md, working tree of flick |
| Murphi filter pipeline | 933,922 states (62 s) and 1,302,407 with upsets (92 s), no error | `make model`, 2d000e0 |
| Murphi ring protocol | 771,704 states (26 s), no error | `make model`, 247caee |
| Unit testbenches | 193 passed | `make unit`, working tree of flick |
| Top-level testbench, CI set | 10 passed, no listed misses; event packets match the model byte for byte | `make top-sim`, working tree of xing |
| Top-level flicker case, random readout order | passed (rv1_flicker: 220 packet checks, 1,515 flicker drops) | `run_tests.py top --full --only rv1_flicker`, working tree of flick |
| Upset campaign, CI run | 200 upsets (140 register copies, 10 synchronizer copies, 50 RAM words), output unchanged, every register copy repaired, every RAM word read reported | `make top-sim` (test upset), 5104a19 |
| Line coverage, top-level CI set | 95.6% (1,958 of 2,049 lines) | `make top-sim`, working tree of xing |
| Pin plan | 246 checks passed | `make pins` |
| Planted faults | 9 caught, 11 void (did not build or no longer apply) | `make mutants` (rows 1 to 16) and `flow/mutants.py run 17 18 19 20`; row 19 caught by the intake FIFO test added with it |
| Synthesis | 42,214 LUT4 + 3,277 CCU2C (48,768 LUT4 equivalents), 38,963 flip-flops, 130 EBR, 314 distributed RAM, 0 multipliers; 5,855 protected bits with three copies | `make synth`, working tree of xing |
| Synthesis before the registered unit boundaries | 41,560 LUT4 + 3,213 CCU2C (47,986 LUT4 equivalents), 37,678 flip-flops, 130 EBR, 278 distributed RAM | `make synth`, 048e440 |
| Unit boundaries | 1,481 unit output bits driven by flip-flops, 128 read only inside their own box, 28 pin and reset-request bits excepted, none failing | `make synth` (flow/check_boundary.py), working tree of xing; 545 failing when run alone on 048e440 |
| Synchronizer inputs | 930 first-stage bits, every one driven by a flip-flop of its source domain; all 930 driven by LUTs on d44c701 | `make synth` (flow/check_sync_inputs.py), working tree of xsync (runs/sync-inputs.md) |
| CI (`make -j4 -O test`) | all targets pass, 33 min on a loaded machine | working tree of xing, before rows 17 to 20 of the planted faults |
| Unit testbenches | 169 passed, including the receiver FIFO fill and the registered stream crossing (runs/xing-unit.md) | `make unit`, working tree of verif over 048e440 (runs/ci-verif.md) |
| Top-level testbench, CI set | 10 passed, 1 listed miss (dr3_board_reset); event packets match the model byte for byte | `make top-sim`, working tree of verif over 048e440 (runs/ci-verif.md) |
| Upset campaign, CI run | 200 upsets (140 register copies, 10 synchronizer copies, 50 RAM words), output unchanged, every register copy repaired, every RAM word read reported | `make top-sim` (test upset), 5104a19 |
| Line coverage, top-level CI set | 95.2% (1,843 of 1,936 lines) | `make top-sim`, working tree of verif over 048e440 |
| Pin plan | 246 checks passed | `make pins` |
| Hold, full image | 0 violations on all four routed runs below (paths inside one clock) | runs/hold-check.md |
| Crossings, routed 2fd3e56 seed 1 | 72 Gray synchronizer copies within one period (largest spread 2.74 ns), 50 held-data groups within bound; 162 single-bit synchronizer inputs not driven from a flip-flop | runs/crossings.md |
| Timing and crossing checks on small cases | 13 passed, each check also failing on its bad input | `make flow-test`, working tree of flowchk |
| Planted faults | 7 caught, 9 void (did not build or no longer apply) | `make mutants` |
| Synthesis | 41,560 LUT4 + 3,213 CCU2C (47,986 LUT4 equivalents), 130 EBR, 0 multipliers; 5,765 protected bits with three copies (reset stages now counted) | `make synth`, working tree of floor on the RTL of 048e440 |
| Region check, planted faults | a copy moved into its sibling's box and a bit of no unit both caught; free cluster roots refused by the heap placer | `make regions-test` |
| CI (`make -j4 -O test`) | all targets pass, 18 min on a loaded machine | clean copy of 5104a19 |
| CI with the new tests | all targets pass, 29.5 min with about 34 jobs on 15 cores and synthesis already built | working tree of verif over 048e440 (runs/ci-verif.md) |
| Full-rate run | both heads at 50.9 and 51.0 Mevents/s for 10.6 ms, 1,452 comparison checks passed, ring write at most 687.2 Mb/s per 500 us, 5,008 units filled and drained, worst latency with the ring empty 113.5 us | `make full-rate`, working tree of verif over 048e440 (runs/full-rate.md) |
| Four-state run | fails, unknown link-side handshake from 1.63 us, ring not trained in 400 us | `make xstate`, working tree of verif over 048e440 (runs/xstate.md) |
| Gate-level smoke test | fails, no frame on the downlink; 21 min build, 520 s run | `make gate-sim`, working tree of verif over 048e440 (runs/gate-sim.md) |
| Unit testbenches | 167 passed | `make unit`, working tree of errrep |
| Top-level testbench, CI set | 11 passed, no listed misses; event packets match the model byte for byte | `make top-sim`, working tree of errrep |
| Upset campaign, CI run | 200 upsets (133 register copies, 17 synchronizer copies, 50 RAM words), output unchanged, every register copy repaired, every RAM word read reported, FIFO words with their addresses | `make top-sim` (test upset), working tree of errrep |
| Line coverage, top-level CI set | 95.5% (1,892 of 1,981 lines) | `make top-sim`, working tree of errrep |
| Pin plan | 246 checks passed | `make pins` |
| Planted faults | 7 caught, 9 void (did not build or no longer apply) | `make mutants` |
| Synthesis | 47,806 LUT4 + 3,695 CCU2C (55,196 LUT4 equivalents), 130 EBR, 0 multipliers; 7,376 protected bits with three copies | `make synth`, working tree of errrep |
| CI (`make -j4 -O test`) | all targets pass, 18 min on a loaded machine (37 min for the working tree of errrep at a load average above 25) | clean copy of 5104a19 |
| Four-state run | passes, 95,540 samples with no unknown control bit, ring trained; the forced X is caught | `make xstate` and `make xstate-fault`, working tree of xdebug (runs/xstate.md) |
| Gate-level smoke test | passes, 30 comparison checks, 3 frames, worst latency 55.8 us, ring trained at 261.8 us; 28 min build and 933 s run on a loaded machine | `make gate-sim` on a netlist of the same tree, working tree of xdebug (runs/gate-sim.md) |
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
(runs/pnr-full.md). All four runs routed completely. Their logs show no
hold violation in the post-route analysis, which covers paths inside one
clock only (runs/hold-check.md). Seeds differ by more than the netlists do.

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

Out of context, each unit against a third above its clock, from `make
ooc-<unit> SEED=n` with `synth_ecp5 -nowidelut` on the working tree of
branch ooc (runs/ooc-*.md). Flick was not run again.

| Unit | Clock | Target MHz | Seed 1 MHz | Seeds 2, 3 MHz | Result |
|---|---|---|---|---|---|
| filt | core | 120 | 108.3 | 119.1, 124.0 | missed (048e440: 115.1, 101.2, 118.3) |
| flick | core | 120 | 103.0 | 103.2, 102.2 | missed (first-place rule built the same way: 114.6) |
| rate | core | 120 | 132.0 | 136.9, 138.6 | met (048e440: 116.0, 104.0, 104.1) |
| coder | core / hram | 120 / 133 | 112.3 / 154.7 | 119.3, 124.3 / 132.2, 144.8 | missed (048e440 core: 118.1, 115.7, 119.8) |
| rx | rx / core | 167 / 120 | 173.7 / 147.4 | 175.3, 175.6 / 136.9, 157.1 | met (048e440 rx: 149.5, 159.0, 157.9) |
| ring | hram / link / cap / core | 133 / 133 / 133 / 120 | 115.0 / 150.0 / 170.2 / 223.1 | hram 121.4, 117.1; link 148.9, 140.7 | hram missed (4c8e685 hram: 116.9, 109.3, 111.3) |
| host | core / link / up / osc | 120 / 133 / 67 / 33 | 122.4 / 130.5 / 114.8 / 188.5 | not run | link missed (048e440: 111.1 / 113.7 / 110.3 / 188.7) |
| Unit | Clock | Target MHz | Achieved MHz |
|---|---|---|---|
| filt | core | 120 | 122.6 (115.9 with `make ooc-filt`, -nowidelut, seed 1, working tree of errrep; 115.1 for the filter before it, runs/err-reports.md) |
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
  recurrence (seed 3, taken out of the level update since,
  runs/ooc-rate.md) or the host's telemetry queue decision (seed 1), hram
  by head B's coder FIFO handshake with the ring's intake across the
  device, and link by the host's ready reaching the ring's link FIFO and
  its error flag (registered since, commit 5104a19). Seed 2 did not finish
  routing in 78 minutes, and the FIFO full-flag and telemetry fixes of
  commit 7ae9327 have no routed figure yet (runs/pnr-full.md).
- The registered unit boundaries, credit crossings and intake FIFOs have
  been synthesized but not placed or routed, so they have no timing figure
  yet (runs/synth-boundary.md). The host's configuration output is one
  plain register per bit, and a flip in it in the cycle that a unit loads
  its settings leaves one wrong setting until the next commit.
- Unit timing: the ring's hram clock misses 133 MHz out of context on
  seeds 1 to 3 (106.7 to 119.4 MHz). The worst paths run from the training
  start and from the run start's write permission through the hold value
  into the start select, with 75 to 80% of each path in routing
  (runs/ooc-ring.md, section 7). With the image's `-nowidelut` synthesis
  the filter and the coder now meet the core target on seeds 1 to 3
  (129.5 to 130.9 MHz and 121.6 to 127.6 MHz), the coder by 1.3% on
  seed 2 (runs/ooc-filt.md and runs/ooc-chain.md, section 5 of each). A
  sweep grant now reaches the owed count two cycles after its token, which
  moves the packets of the top-level case dr3_resets so that its second
  hram reset finds no packet open, and `make top-sim` fails that bench
  check (tests/known_misses.tsv). The
  coder's packet FIFO lies outside the unit, so `make ooc-coder` times its
  core clock only. The host misses its link
  seeds 1 to 3 (115.0, 121.4 and 117.1 MHz). The start
  select no longer appears among the worst paths, which now lie in the
  counters' lost count, the intake packer's accept, the plan's nine-word
  table and the unpacker's header decision (runs/ooc-ring.md, section 8).
  With the image's `-nowidelut` synthesis the filter and the coder miss the core target on seed 1 (108.3 and
  112.3 MHz) and on every seed of commit 048e440 as well, in their own
  paths (the sweep's owed count, the coder's packet control), and the
  coder's hram clock misses on seed 2 by 0.9%. The host misses its link
  target on seed 1 (130.5 MHz) in the telemetry FIFO's pop into its output
  count. The figures of these units in the earlier records were made
  without `-nowidelut` (runs/ooc-filt.md, runs/ooc-chain.md and
  runs/ooc-host.md, each in its last section).
- dr3_resets of the top-level CI set fails its reset-placement check: the
  second hram reset finds no packet open. The committed source 4c8e685
  fails in the same way (runs/ooc-ring.md, section 8.5), and the cause is
  not yet known.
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
- The reset requests of the reset controller (hold or a running timer)
  are formed in LUTs and reach the asynchronous set inputs of every
  domain's reset synchronizers. The synchronizer input check covers only
  the data inputs of level synchronizers, so these paths are not checked,
  and the changed synchronizer inputs have no routed crossing figure yet
  (runs/sync-inputs.md).
- Test dr3_resets fails: its second hram reset finds no packet open at
  either head, so the case's coverage check fails, on d44c701 as well. It
  is in tests/known_misses.tsv, but the runner accepts only failed
  comparisons as listed misses, so `make top-sim` exits 1
  (runs/sync-inputs.md, section 4).
- Planted faults: several drawn rows did not build or no longer apply
  after the intake FIFO and flicker changes (see `make mutants`).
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
  (pipeline and token stages, crossing buffers and credit pulses, boundary
  registers) are not in the upset campaign. A lost credit pulse leaves its
  crossing one credit short until the next reset.
- The credit pulses of the crossing between the receiver and the filter
  are not in the upset campaign. A lost credit pulse leaves its crossing
  one credit short until the next reset.
- Token check bits are formed behind the rx FIFO's decoder, so an upset in
  the time field of the receiver's token register in front of the FIFO is
  not detected. In a TIME token the range rule bounds it, but in a JOIN it
  gives the head a wrong time base until the head next joins (Functional
  Specification, section 12.2). A mark whose time[1:0] is flipped is taken
  up to 3 us off, and two flips in one parity group of a token pass.
- The valid flags of the unit boundary registers and of the crossing's
  sender are single flip-flops, because a unit output must leave a
  flip-flop. One upset there repeats or loses a token, and a repeated or
  lost mark repeats or misses a JOIN clear, a LOST or a commit (Functional
  Specification, section 12.2). These flags are not in the upset campaign.
- The top-level case dr3_resets fails: its second hram reset lands between
  packets, so the check that two resets of each domain find a packet open
  fails and the run stops before its model comparison (tests/known_misses.tsv).
- The filter's fresh count travels beside the token without a check bit.
  A flip in it changes the candidate rank of one flicker region entry
  (Functional Specification, section 12.2).
- The token-path upset runs class each upset from the downlink alone, so a
  changed store word or region that never shows in the output within the
  run is classed as masked. No out-of-context or routed run has been made
  since the token checks were added to each unit's input, and the Murphi
  filter pipeline model has not been run again since the filter began to
  drop tokens at its input.
- FIFO error reports that find the previous report of the same FIFO still
  crossing are dropped; the SEC and DED counts stay exact.
- Error reports beyond the guaranteed burst (Functional Specification,
  section 12.3) are counted per source, not per RAM: the filter's 50 blocks
  share one first-lost address and one count.
- A report queue between domains passes its own corrected words on, and a
  second corrected word of the queue itself before the first is reported
  is merged into it.
- The report queues between domains are left out of the upset campaign,
  because their words are written only when a RAM error is found; their own
  SEC-DED path has no test.
- The error report queues and intakes add about 7,200 LUT4 equivalents
  (runs/err-reports.md). The host, ring and coder have not been timed out
  of context since the report queues were added. The filter reaches
  115.9 MHz with `make ooc-filt` (115.1 before the change), below 120 MHz.
- The sweep's pause for the report queue keeps every age below the wrap
  only while the pauses of one pass add up to at most 126 ticks, about 700
  uncorrectable words per pass at the slowest report rate; beyond that a
  decision can differ from the model.
- No CI test fills the rx FIFO to its threshold; the fill run of
  runs/ooc-rx.md was made by hand.
- The flicker detector misses 120 MHz out of context: 103.0 MHz with
  `make ooc-flick` (seed 1, -nowidelut), against 114.6 MHz for the
  first-place rule built the same way. The random-order update is eight
  LUT levels deep after its carry chains (runs/ooc-flick.md).
- A blinking source loses its first K + 2 bursts or more before its region
  locks, so scenes shorter than about 1 s show less loss. Cut to 400 ms, the
  random-order scene at 1 Hz misses the 90% loss at W = 32 and 64 with
  N = 2 (83.6% and 88.6%, runs/model-flicker.md, section 6).
- The top-level flicker case (rv1_flicker) takes about 9 minutes and runs
  only in the full set (`make top-full`).
- The image synthesizes to 49,462 LUT4 equivalents, 1,476 more than at
  commit 5104a19 and above the requirement's estimate of about 48,000. The
  timing fixes of the rate controllers (about 250 each, runs/ooc-rate.md)
  and the receivers (about 300 each) make most of the rise. The receiver's
  wrapper now takes about 2,030 LUT4 equivalents with the FIFO's LUT RAM,
  against the estimate of 1,800 (runs/ooc-rx.md, section 7). With the
  error report queues and the token checks together the image takes
  59,170 LUT4 equivalents (`make synth`, working tree of tmerge), and no
  unit has been timed out of context in that form.
- Every async FIFO now registers its empty flag, so a word can wait one
  read cycle longer. The ring testbench's port trace of runs/ooc-ring.md
  was not made again, so the shift of each read burst is derived, not
  measured.
- The flicker result relies on the same pixel of a blinking source firing
  first in every burst; with a random readout order per burst the periodic
  loss falls to 83.7%, below the 90% target (runs/model-flicker.md).
- Release items not yet done: seed sweeps, hold report, routed crossing
  bounds, the hot-pixel mask.
- The four-state run samples control signals only, so unknown data is not
  reported, and the run with the heads clocked through the board reset was
  not made (runs/xstate.md).
- The gate-level run replaces the installed library's DP16KD, an empty
  black box, with a block RAM model of the testbench, which covers only
  the two modes of the image's netlist. `make gate-sim-fault` has not been
  run (runs/gate-sim.md).
- Test dr3_resets fails its own coverage check: only 1 of its 2 link
  resets lands inside a packet since the unit boundaries were registered.
  It is listed in tests/known_misses.tsv, but the harness counts it as a
  failure, so `make test` fails in top-sim.
- Test dr3_board_reset is a listed miss (tests/known_misses.tsv). The model
  has no rule for a board reset, and with the reset inside packets of
  every domain the comparison finds no join point for head A's JOIN
  packet. The testbench's own first-access checks pass.
- The model assigns a register write only to a time word sent after the
  write. At full load the rx FIFO can hold time words sent before a write
  that reaches the filter after it, so the image commits the write there
  and the comparison refuses the run. The full-rate case keeps its writes
  away from the sweep stall after each tick (runs/full-rate.md).
- The stale-configuration assertion of rtl/top.v can fire at the first
  core edge, before the reset synchronizers have set, for some power-up
  seeds of a build. The full-rate run takes seed 3 for this reason.
- `make unit` fails its xing test in a tree without rtl/common/xing.v;
  `XING=<file>` points it at another copy.
- The board oscillator of 25 MHz and all HyperRAM timing figures are
  assumed.
- Every single-bit synchronizer input is driven by the voter LUT of a
  triplicated register or by further logic, not straight from a flip-flop,
  so the crossing check fails on the routed image (162 inputs on the run of
  2fd3e56, seed 1; Clock and Reset Plan, section 3.4). The Gray-coded
  buses and the other crossings are within their bounds.
- nextpnr 0.11.1 reverses the offset between clocks that it relates through
  LUTs, so it reports a false hold violation for a delayed launch clock and
  misses a real one for a delayed capture clock (runs/hold-check.md). The
  image has no such clocks, and the crossing check fails a run that does.
- The HyperRAM controller counts 64 phase steps to a clock period, while
  steps of one eighth of the VCO period give 48; the count is not yet
  settled from the PLL's documentation (Clock and Reset Plan, section 4.3).
- Release items not yet done: seed sweeps, gate-level smoke test,
  four-state run, the hot-pixel mask.
- The board oscillator of 25 MHz, all HyperRAM timing figures and the
  device and board figures of every I/O budget are assumed (Clock and
  Reset Plan, section 4).
