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
| doc/interface.rst | Word, token, packet and frame formats, register map, unit ports |
| doc/pins.rst | Pin and bank plan |
| doc/clocks.rst | Clock and reset plan, clock crossings, I/O timing budgets, coverage of the timing analysis |
| doc/floorplan.rst | Device sites, unit boxes, copy boxes, packed clusters and the region check |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| model/README.rst | The bit-exact model, its file formats and rules |
| runs/ | Records of the runs that decided something |

## Build and test

The tools are those installed on the development machine: Yosys 0.69 with
synth_ecp5, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog
13, Python 3 with NumPy and pytest, and rumur for the protocol models.

The test command, which CI runs, is:

    make -j4 -O test

| Target | What it does |
|---|---|
| `make test` | Model tests, lint, pin check, flow and region checks on small cases, unit and top-level testbenches, synthesis with its netlist checks, pack, planted faults, and the boundary, synchronizer and coverage checks on bad inputs |
| `make unit` / `make top-sim` | Unit testbenches against model vectors; top-level runs through the pin models, which fail below 90% RTL line coverage or when the figure cannot be formed (tb/scripts/run_tests.py with `--only` prints the figure without judging it) |
| `make coverage-fault` | The coverage judgement on the data of one short run, an empty data folder, a damaged data file and data without RTL lines, each of which must fail; it reuses the data of `make top-sim` and runs after it |
| `make synth` | Synthesis of the whole image with resource, triplication, unit boundary and synchronizer input checks |
| `make pnr SEED=n` | Full place and route with the copy regions (router1), placement picture, region check, crossing check with the HyperRAM read pads' routed spread against their budget, and timing summary with hold; `REGIONS=0` places without the regions for comparison, and `SEEDED=1` places the netlist without its LSR nets first and deals its cells out again by control set, which is how the merged image routes (`make pnr SEEDED=1 REGIONS=0`); every EBR is fixed by the floorplan's EBR plan unless `EBR_PLAN=0` |
| `make bitstream SEED=n` | Packs the routed image of a seed |
| `make ooc-<unit>` | One unit out of context at a third above its clock with the image's synthesis (filt, flick, rate, coder, ring, host, and rx on the head A pins) |
| `make full-rate` | Both heads at 50 Mevents/s for 10.6 ms through the top level in Verilator, with rate, ring and latency checks |
| `make gate-sim` / `make xstate` | Smoke case on the synthesized netlist with the Yosys ECP5 cell models; four-state run of the top level under Icarus |
| `make gate-count` | The counter RAM synthesized alone, with upsets in either of its two copies, under Icarus with the ECP5 cell models (in `make test`) |
| `make regions` | Unit and copy boxes of constraints/regions.json from the device's sites and the netlist |
| `make model` | Murphi models of the filter pipeline and the ring protocol |
| `make mutants` | Planted faults of tests/mutants.tsv, each of which its named check must catch |
| `make <target>-fault` | For unit, top-sim, full-rate, gate-sim, gate-ram, gate-count and xstate: every check once on a bad input, each of which must fail |
| `make -j4 release` | Everything a release needs from a clean checkout: `test`, `full-rate`, `gate-sim`, `xstate`, `pnr SEEDED=1 REGIONS=0` on seeds 2, 1, 3 and 4, the seed table (fails unless the committed seed 2 and one other meet every clock, hold and crossing check) and the bitstream of seed 2 |

Everything but `make test` runs outside CI.

## Status

Release 1.3. Every unit of the architecture is built at full size in
Verilog and runs in the top level from sensor pins to downlink pins. The
image places, routes and packs, and every clock meets its target with no
hold violation on the committed seed 2 and on seed 3 of the netlist of
commit 9ff693b; seeds 1 and 4 miss core_clk by 5.8% and 0.3%, on head A's
flicker state update and on head A's filter input check (routed timing
below). Release 1.3 reports the errors that the counter RAM's read port
finds in its own copy, one report for each read that is taken, where
earlier releases dropped them (runs/counter-port.md). The three copies
of each protected register are not yet placed in regions of their own;
this and the other open items are listed with their causes in the known
issues. The RTL of the release is that of 9ff693b, and the later commits
change testbenches, documents and run records only. The netlist that was
placed and routed is `make synth` on 9ff693b. No ECO script or routing
patch was used, and none from earlier releases remains in the tree: the
layout was made by the committed flow. Unless a row names another run,
the test and synthesis figures come from `.ci/run` on a clean clone of
commit 8a0e1b7 with an empty HOME (10 min 20 s, beside four
place-and-route runs; later commits change the README, the Clock and
Reset Plan's routed crossing table and run records only, and `.ci/run`
passed again on 8385d2f in 8 min 27 s with the same figures), and the
release runs (full rate, gate level, four-state) were made
on a clean checkout of commit 3ce0135, whose RTL is that of 9ff693b.

### Targets of the specification

Each target of the specification is given in the following table beside
its measured figure and the run that made it.

| Target | Measured | Run | Result |
|---|---|---|---|
| 50 Mevents/s per head, losses only by filter, flicker and budget, count identity, model match event for event | 50.91 and 51.01 Mevents/s for 10.6 ms, 1,452 comparison checks passed, no other loss | `make full-rate` on a50fa8a, 91db8c7, 6dd2013, d4022ed, c51335a and 3ce0135 (runs/full-rate.md, section 7) | met |
| Ring write within 700 Mb/s during a burst above the link rate, ring drains afterwards | peak 687.2 Mb/s over 500 us, level 5,008 units then 16 | `make full-rate` | met |
| Event-to-link latency under 200 us with the ring empty | worst 121.4 us (355 packets) | `make full-rate` | met |
| Filter pass rates within one point of floating point, every shipped setting, 0.01 to 5 Hz | within 0.36 point | runs/model-pass-rates.md | met |
| Periodic source loses at least 90%, moving targets keep at least 95%, across the flicker stage | random readout order: at least 93.23% lost, at least 97.92% kept (1 s scenes, 8 settings, 0.01 to 5 Hz); fixed order 96.19% and 97.85% | runs/model-flicker.md | met on 1 s scenes; two 400 ms rows miss (known issues) |
| RTL matches the model event for event | every compared top-level run byte for byte; unit vectors record for record | `make top-sim`, `make unit` | met |
| Single upsets in protected state masked | CI upset runs: output unchanged, every copy repaired, every RAM word read reported; counter RAM words flipped by name, the spare words among them, each reported once and repaired; token-path upsets all masked | `make top-sim` (upset, upset_count; runs/counter-scrub.md) | met in the runs made; see known issues for unprotected flags |
| Double-bit errors reported with their address | every FIFO and host RAM reports its address; 712-word sweep delivered in full; an upset of the counter RAM's port copy flagged on every read of it in the netlist, and each read of a flipped counter word reported through the pins | `make top-sim` (rv5_ded_burst, dr4_count_port), `make gate-count`, runs/err-reports.md, runs/counter-port.md | met |
| Budget never exceeded, every drop counted | count identity holds in every top-level run and the full-rate run; RESET_LOSS reads 0 throughout traffic with no reset, and DROP_RESET counts the whole packets that a core reset takes from the packet FIFOs | `make top-sim` (dr3_loss_in_flight, dr3_closed_fifos), `make full-rate` | met |
| Each domain reset alone in mid-traffic, first access after it | rx_a, rx_b, hram, link and up in dr3_resets, core in dr3_core_resets and dr3_closed_fifos, board in dr3_board_reset; eight up resets across the oscillator phase each reach STATUS (dr3_up_status); an up reset frame behind 16 waiting commands on a congested link: all 218 reads answered, the write kept, STATUS shows the frame (dr3_up_backlog) | `make top-sim` (Functional Specification, section 13.5; runs/reset-counting.md) | met, board case a listed miss |
| Every clock meets its target, hold too, on the committed seed and one of three others | seed 2 (committed): core 94.7, hram 112.3, link 120.0 MHz; seed 3: core 94.0, hram 113.3, link 126.3 MHz; seed 1: core 84.7 (missed), hram 111.6, link 127.9 MHz; seed 4: core 89.7 (missed), hram 116.3, link 102.8 MHz; every other clock met with at least 10% margin; no hold violation | `make pnr SEEDED=1 REGIONS=0 SEED=n` on the netlist of 9ff693b, `flow/seed_table.py` (runs/pnr-full.md, twelfth attempt) | met on the committed seed and seed 3; seeds 1 and 4 miss core_clk |
| Three copies of each protected register, each in its own region | one placement holds all 24,723 copies in their boxes, but does not route (276,848 arcs left); boxes drawn from the EBR plan fail 9 fill checks | `make regions`, `make pnr SEEDED=1 REGIONS=1` (runs/pnr-regions.md) | not met |
| Every clock crossing listed, synchronized and bounded in the routed delays | crossing table in doc/clocks.rst, rebuilt from the RTL; 317 of 317 routed checks passed on every seed of 9ff693b (largest Gray spread 2.01 ns against 8 to 10 ns); 930 of 930 first synchronizer stages fed by a flip-flop in the netlist | flow/check_crossings.py in `make pnr`, `make synth` | met |
| Each external interface has a timing budget | sensor lanes, HyperRAM, downlink, uplink, with assumed figures marked; the HyperRAM read pads spread 0.32 to 0.46 ns on the four seeds of 9ff693b against the 1.19 ns left by the other terms, which the crossing check judges | doc/clocks.rst, section 4; flow/check_crossings.py | met |
| Every port has its pin and I/O standard | 246 checks passed | `make pins` | met |
| Line coverage of the top-level testbench at least 90% | 94.2% (2,221 of 2,358 lines); the top-level run fails below 90% or without a figure, seen failing on five bad inputs | `make top-sim`, `make coverage-fault` | met |
| Smoke test passes on the synthesized netlist | 30 comparison checks, 3 frames | `make gate-sim` on the netlists of a50fa8a, 91db8c7, 79d71bb, 74f11c6, 31dc1b4 and 9ff693b (runs/gate-sim.md) | met |
| No unknown control output after reset in a four-state run | 95,880 samples, 0 unknown | `make xstate` on 059b7c2, 91db8c7, 6dd2013, the RTL of 74f11c6, c51335a and 3ce0135 (runs/xstate.md) | met |
| The bitstream packs | the routed image of seed 2 of 9ff693b packs | `make bitstream SEED=2 SEEDED=1 REGIONS=0` | met |
| About 48,000 LUTs (an estimate) | 61,186 LUT4 equivalents (52,462 LUT4 + 4,362 CCU2C), 130 EBR, 0 multipliers; packed to 67,232 of 83,640 logic sites (80%) | `make synth`, `make pack` | above the estimate |
| Hot-pixel mask | not built | | next release |

### Routed timing

The image routes through `make pnr SEEDED=1 REGIONS=0`. Every EBR is
fixed at the site of the floorplan document's EBR plan (section 8), the
netlist with its LSR nets removed is placed, flow/legalise_sets.py deals
the cells of every window of tiles out again so that each tile holds one
clock and LSR set, and the static placer refines the result before
router1 (runs/pnr-full.md, seventh to ninth attempts). Every routed run
reports no hold violation in nextpnr's post-route analysis, which covers
paths inside one clock (runs/hold-check.md). The following table is the
seed table of the release netlist (`flow/seed_table.py` on the four run
folders of 9ff693b, runs/pnr-full.md, twelfth attempt), beside the seed
table of release 1.2.

| Clock | Target MHz | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 | 31dc1b4 seeds 2, 1, 3, 4 (release 1.2) |
|---|---|---|---|---|---|---|
| core_clk | 90 | 94.7 | 84.7 (missed) | 94.0 | 89.7 (missed) | 92.5, 87.6, 91.7, 89.6 |
| hram_clk | 100 | 112.3 | 111.6 | 113.3 | 116.3 | 114.4, 114.8, 118.7, 114.6 |
| link_clk | 100 | 120.0 | 127.9 | 126.3 | 102.8 | 103.1, 110.4, 105.9, 125.6 |
| rx_clk head A | 125 | 154.7 | 168.4 | 172.9 | 164.1 | 160.6, 156.2, 166.1, 166.2 |
| rx_clk head B | 125 | 153.7 | 152.0 | 157.1 | 152.5 | 146.0, 149.4, 150.1, 138.5 |
| cap_clk | 100 | 166.9 | 162.6 | 189.2 | 185.6 | 153.7, 171.8, 163.8, 160.4 |
| ul_clk | 50 | 92.8 | 89.3 | 96.0 | 95.8 | 102.0, 95.3, 98.8, 96.9 |
| osc_clk | 25 | 168.5 | 183.3 | 188.6 | 174.4 | 184.8, 185.0, 178.0, 179.1 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 on each |
| Routed crossing checks | | 317 of 317 | 317 of 317 | 317 of 317 | 317 of 317 | 315 of 315 on each |
| Result | | met | core missed | met | core missed | met on seeds 2 and 3 |

Router1 finished the four seeds in 875 to 1,127 seconds, and the routed
image of seed 2 packs with ecppack. The crossing checks group the other
cross-clock registers by the names of their capture flip-flops, and two
snapshot groups now carry two names each, which gives 317 checks.

### Units out of context

Each unit against a third above its clock, with `synth_ecp5 -nowidelut`
(`make ooc-<unit> SEED=n`, runs/ooc-*.md). The seed 1 column is `make
ooc-<unit> SEED=1` on commit 9ff693b for the host, on 74f11c6 for the
ring and the coder, on 79d71bb for the receiver and on 91db8c7 for the
others, whose logic has not changed since. The other seeds of the host
are from 9ff693b, those of the ring and coder from 74f11c6; the rest come from the unit's run record on the working tree of
its change, before the merge.

| Unit | Clock | Target MHz | Seed 1 | Other seeds (run record) | Result |
|---|---|---|---|---|---|
| rx | rx / core | 167 / 120 | 178.8 / 139.8 | seeds 2, 3: 175.0, 173.8 / 134.9, 142.9 (ooc-rx.md, section 8) | met |
| filt | core | 120 | 120.5 | seeds 2, 3: 127.2, 125.2 (ooc-filt.md) | met, 0.4% margin on seed 1 |
| flick | core | 120 | 131.4 | seeds 2, 3: 135.3, 134.7 (ooc-flick.md, section 6) | met |
| rate | core | 120 | 133.5 | seeds 2, 3: 136.9, 138.6 (76c6df0) | met |
| coder | core | 120 | 112.8 | seeds 2, 3: 133.3, 121.5 (ooc-chain.md, section 7) | missed on seed 1 |
| ring | hram / link / cap / core | 133 / 133 / 133 / 120 | 135.9 / 143.7 / 179.4 / 145.9 | seed 1 on 79d71bb: hram 122.6 (ooc-ring.md, sections 11 and 12) | met |
| host | core / link / up / osc | 120 / 133 / 67 / 33 | 129.1 / 130.8 / 125.9 / 194.6 | seeds 2, 3: core 127.4, 125.8, link 140.3, 129.4 (ooc-host.md, section 12) | met on seed 2; link missed on seeds 1 and 3 |

### Tests and checks

The following table gives the results of `make -j4 -O test` as CI runs it
(`.ci/run` on a clean clone of 8a0e1b7 with an empty HOME, 10 min 20 s beside four place-and-route runs). The unit and
top-level tests run on a third of the machine's cores, up to six.

| Item | Result |
|---|---|
| Model tests | 194 passed |
| Lint, pin plan | no warnings; 246 pin checks passed |
| Timing and crossing checks on small cases | 18 passed, each check also failing on its bad input, the HyperRAM read budget check among them (`make flow-test`) |
| Region check on planted faults | a copy moved into its sibling's box and a bit of no unit both caught; free cluster roots refused (`make regions-test`) |
| Unit testbenches | 234 passed, including clock losses inside a word at the four gearing phases, including bad-token insertion in every unit, the crossing under every refusal pattern of up to 8 cycles (a two-entry skid buffer beside it loses 48,710 words and fails, as it must), the crossing, the units' output flags and the coder's packet word valid with one copy flipped in every cycle (the same with one flag register fails, as it must), the intake FIFO across a read-side reset, the error report queue and the rx FIFO filled to its threshold (peak 510 of 512) |
| Counter RAM netlist | 16 checks passed on one and two bits flipped in each copy, and all 16 fail when the other copy is flipped (`make gate-count`, `make gate-count-fault`) |
| Top-level testbench, CI set | 16 passed, 1 listed miss (dr3_board_reset); every compared run matches the model byte for byte |
| Upset campaign, CI runs | 228 upsets over register, synchronizer and boundary-flag copies (16 drawn at random and 12 on the packet word valid copies by name) and RAM words: output unchanged, the register upsets landed and were repaired, every RAM word read reported; 4 counter RAM words flipped by name (upset_count, two of them spare words), each reported once and clean with its old value 20 us later and at the end; 6 token-path upsets, all masked, none changing long-lived state |
| Line coverage, top-level CI set | 94.2% (2,221 of 2,358 lines), judged against 90%; `make coverage-fault` rejects five bad inputs |
| Synthesis | 52,462 LUT4 + 4,362 CCU2C (61,186 LUT4 equivalents), 49,606 flip-flops, 130 EBR, 550 distributed RAM, 0 multipliers |
| Netlist checks | 8,379 protected bits, each with three copies; 1,611 unit output bits driven by flip-flops (28 pin and reset-request bits excepted); 930 of 930 first synchronizer stages fed by a flip-flop |
| Planted faults | 16 caught, 19 void (their lines are gone); the boundary and synchronizer-input checks fail on their bad inputs |
| Pack | passes, 67,232 of 83,640 logic sites (80%) |

The release runs gave the following results.

| Run | Result | Source |
|---|---|---|
| `make full-rate` | both heads at 50.91 and 51.01 Mevents/s for 10.6 ms, 1,452 comparison checks, only filter, flicker and budget losses, ring write at most 687.2 Mb/s per 500 us, ring filled to 5,008 units and drained, worst latency with the ring empty 121.4 us | RTL of a50fa8a, 91db8c7, 6dd2013, 74f11c6, c51335a and 3ce0135 (runs/full-rate.md, section 7) |
| `make gate-sim` | 30 comparison checks and 3 frames passed on the synthesized netlist | netlists of a50fa8a, 91db8c7, 79d71bb, 74f11c6, 31dc1b4 and 9ff693b, the last run from 3ce0135 (runs/gate-sim.md) |
| `make xstate` | 95,880 samples, no unknown control bit | 059b7c2, 91db8c7, 6dd2013, 74f11c6, c51335a and 3ce0135 (runs/xstate.md) |
| Flicker record | random readout order: periodic sources lose at least 93.23%, moving targets keep at least 97.92% (1 s scenes, 8 settings, 0.01 to 5 Hz) | runs/model-flicker.md |
| 9-bit filter against floating point | within 0.36 point on signal and noise, 8 settings, 0.01 to 5 Hz | runs/model-pass-rates.md |
| Murphi filter pipeline and ring protocol | 933,922 and 1,302,407 states (with upsets), 771,704 states, no error | `make model` on 2d000e0 and 247caee (runs/murphi-*.md) |
| Hold check on a provoked race | nextpnr reports the violation of a delayed launch clock and misses a delayed capture clock | runs/hold-check.md |

## Known issues

Each item is a missed target, a failing test, a weakness found or a part
not yet built, with its reason.

### Timing and placement

- The three copies of each protected register are not placed in regions
  of their own, so an upset cluster or a route can reach two copies. The
  units need about 10,080 of the device's 10,455 logic tiles at 80% fill,
  and head B, the ring and the host need 68% of the device against the
  half that the floorplan of the revision gives them. Three placements with the regions failed:
  the static placer's strict legalisation of the real netlist did not
  finish in 87 minutes, the heap placer on the relaxed netlist stopped on
  a LUT held in the ring's overfull copy box, and a trial floorplan with
  the head boundary at x = 45/46 made no heap iteration in 25 minutes
  (runs/pnr-full.md, sixth and seventh attempts). A fourth attempt
  redrew the boxes from the needs and the EBR plan and dealt the held
  cells into their copy boxes (flow/legalise_regions.py): one placement
  holds all 24,723 copies of 91db8c7 in their boxes, at 2.9 times the
  wirelength of the placements without regions, and router1 made no
  progress on it (276,848 of 283,805 arcs left when stopped). With the EBR
  plan no set of rectangular boxes meets the 85% fill and 55% copy fill
  rules: the units right of column 58 need 6,198 tiles against 5,566, and
  the ring's and the host's copies fill 57.3% and 67.7% of their copy
  boxes' flip-flops (`make regions`: 9 failures, runs/pnr-regions.md). `make pnr`
  places with the regions by default and so does not finish; the release
  runs and the seed table use `SEEDED=1 REGIONS=0`. The region check
  passed on the one placement with the regions (not routed) and on the
  cases of `make regions-test`, and fails on the routed runs without the
  regions, as expected.
- Router1 slows down or stalls on some seeds: the seeds of 31dc1b4 took
  615 to 1,427 s, those of 9ff693b 875 to 1,127 s, those of 74f11c6 2,056 to 2,944 s (seed 4 standing near
  its start with over 950 overused wires for about ten minutes), and seed
  1 of 996a0ac made no progress after 900 s (194,000 arcs left) and was
  stopped. router2 diverged on every full-image attempt.
- Core_clk misses on seeds 1 and 4 of 9ff693b (84.7 and 89.7 MHz against
  90) and meets by 5.2% and 4.4% on seeds 2 and 3. Seed 1 misses on head
  A's flicker state update, the one-cycle loop from stage E's base and
  pick through the update to the P = 0 flag (11.80 ns, 14 LUT levels, 8.9
  ns of routing). The same loop limited seeds 1 and 4 of 31dc1b4, seed 4
  of 79d71bb and seed 3 of 74f11c6 (0.06% margin), five seeds over four
  netlists; out of context it meets 120 MHz by 9%, and in the image the
  static placer spreads the unit's cells over up to 30 rows. Seed 4
  misses on head A's filter input check, from the head entry's time
  through the range test and the take into the reference time (11.15 ns,
  11 LUT levels, 8.8 ns of routing). A shorter loop or a placement that
  keeps each unit together is needed for margin (runs/pnr-full.md,
  twelfth attempt).
- Units out of context (table above): the coder misses on seed 1 (112.8
  MHz against 120, its packet state, 10 LUT levels; 129.5 on 79d71bb),
  the host's link clock on seeds 1 and 3 (130.8 and 129.4, the framer's
  room and take flags, with three quarters of each path in routing), and the
  filter meets by 0.4% on seed 1 (the voted crossing valid adds a LUT
  level). The receiver's rx clock missed on one of six seeds (165.8).
  Margins move by about 10 MHz between seeds and between netlists that
  differ only in names; the ring, which missed hram on seed 1 of 79d71bb,
  meets on seed 1 of 74f11c6 (135.9).
- The packer joins each shared next-state LUT to copy 2, so the copy 2
  boxes hold the shared cones, and an upset in a shared cone's LUT
  configuration reaches all three copies. Synthesis also merges the three
  voters of a bit into that one LUT.
- nextpnr 0.11.1 analyses hold only inside one clock and reverses the
  offset between clocks related through LUTs (runs/hold-check.md). The
  image has no such clocks. Crossings, pads and DDR cells are bounded in
  the Clock and Reset Plan, section 5.
- The reset controller's requests are formed in LUTs and drive the
  asynchronous inputs of the reset synchronizers; the synchronizer input
  check covers level synchronizers only.

### Function and protection

- The start and last flags of the coder's packet word (bits 60 and 59)
  and the intake's input data register are single flip-flops. From the
  intake's write gate, not from a run: a flipped start flag drops the
  whole packet and counts it with the event count of the previous packet,
  so its reset-drop count is wrong, and a flipped last flag closes a
  packet early. Functional Specification, section 12.2 describes this
  group only as corrupted bytes caught by the CRC. Every flag that carries
  a token, word, credit or commit between units, the packet word valid
  included, is triplicated and voted by its receiver.
- Token check bits are formed behind the rx FIFO's decoder, so an upset in
  the time field of a JOIN in the receiver's token register in front of
  the FIFO gives the head a wrong time base until it next joins. A mark
  whose time[1:0] is flipped is taken up to 3 us off, and two flips in one
  parity group pass. The filter's fresh count has no check bit; a flip in
  it changes the candidate rank of one flicker region entry. The filter's
  input stage holds a checked and corrected token for one or two cycles,
  where an upset of its good flag or time is not caught.
- The token-path upset runs class each upset from the downlink alone, so a
  changed store word or region that never shows in the output is classed
  as masked. The 72-upset token-path record was made before the merge, on
  the former skid-buffer sites; the CI draw on the merged image has not hit
  the crossing-buffer or fresh-count sites. The credit pulses and the
  report queues between domains are not in the campaign; a lost credit
  pulse leaves its crossing one credit short until the next reset.
- Error reports beyond the guaranteed burst are counted per source, not
  per RAM: the filter's 50 blocks share one first-lost address and count.
  A report queue passes its own corrected words on and merges a second one
  into the first. The sweep's pause keeps every age below the wrap only
  while the pauses of one pass add up to at most 126 ticks, about 700
  uncorrectable words at the slowest report rate.
- RESET_LOSS takes the loss of the link path only once the path has
  emptied after the hram or link reset that caused it (Interface
  Specification, section 11), so it can lag such a loss by up to the
  framer's drain after an hram reset.
- A core reset empties the command FIFO, so commands that the uplink
  accepted and the core has not yet taken are discarded with no count
  (Functional Specification, section 13.2); ground sees it from STATUS
  15:8. An up reset keeps them.
- The up reset is asynchronous to the command FIFO's write side, which
  stays up through it. That the reset never asserts in the last bits of a
  frame, where a write could be cut, rests on the oscillator-cycle delay
  of the reset controller and is checked by a simulation assertion in
  host_uplink.v only; the assertion was seen to fire in a stand-alone
  bench and not in any top-level run.
- Head register writes sent 2 and 4 us after the case origin, while the
  filter was still clearing after the first JOIN, were each committed
  twice, and the model refused the run ("commit times do not fit"). Seen
  while writing dr3_closed_fifos, whose writes were moved to 8 and 11 us,
  and again with writes at 1 us while writing dr3_up_backlog. A probable
  cause, from the logs of that run and not confirmed: the filter takes no
  token for about 521 core cycles after the first JOIN, so staged writes
  commit at the first time token after it, whose word was sent before
  them.
- The host's configuration output is one plain register per bit; a flip
  in the cycle that a unit loads its settings leaves one wrong setting
  until the next commit.
- The counter RAM read port's data, syndrome and error flags are single
  registers, so a flip there gives one wrong read, or one false or missing
  report (Functional Specification, section 12.2). A double-bit error in
  the pass's copy is reported once and written back as read, so that
  counter goes on from a wrong value.
- The image synthesizes to 61,186 LUT4 equivalents against the estimate of
  48,000 (Functional Specification, section 1.2 gives the cost of each
  change on the netlist of 54b6e92), and at 80% of the logic sites the
  unit boxes of the floorplan cannot hold it.
- The HyperRAM controller counts 64 phase steps to a clock period, while
  steps of one eighth of the VCO period give 48 (Clock and Reset Plan,
  section 4.3). The board oscillator of 25 MHz, all HyperRAM timing
  figures and the device and board figures of every I/O budget are
  assumed.

### Verification

- dr3_board_reset is a listed miss (tests/known_misses.tsv): the model has
  no board-reset rule, and the comparison finds no join point for head A's
  JOIN packet. The testbench's own first-access checks pass.
- dr3_resets places its resets at fixed case times, tuned to the packet
  timing of the current image from its copy and link logs (the hram
  resets and the first and third link resets were moved after latency
  changes, the first hram reset by 200 ns when the up reset began to wait
  for the core, runs/reset-counting.md); a change of pipeline latency can
  move a reset out of its packet again, which the bench then reports.
- The simulation checks inside the RTL that are gated by their reset
  being low (err_cross, host_count, host_framer, host_regs, host_telem,
  ring_capture, ring_ctrl, ring_input, ring_intake_fifo, ring_read and the
  crossing's buffer check) can read random reset copies as released at
  the first clock edges of a run that starts every flip-flop at random,
  before the reset reaches them, and then stop the run on a false error.
  Two such stops were seen and mended (the crossing's credit check and the
  bench's training check, runs/reset-counting.md); the others have not
  fired in the upset runs.
- After a clock loss the receiver starts hunting when its reset is
  released, a few word slots after the clock returns, while the model
  hunts from the first bit. A time word that changes in those slots, or
  idle time words that hold a valid-looking word at another bit offset,
  give a different JOIN time. The receiver's clock-loss unit cases choose
  their stop lengths to avoid this, and the top-level cases do not meet
  it.
- A blinking source loses its first K + 2 bursts before its region locks,
  so at 400 ms the random-order scene at 1 Hz misses the 90% loss at
  W = 32 and 64 with N = 2 (83.6% and 88.6%, runs/model-flicker.md,
  section 6). The top-level flicker case rv1_flicker takes about 9 minutes
  and runs only in `make top-full`.
- The model assigns a register write to a time word sent after the write;
  at full load the image can commit at an earlier word, so the full-rate
  case keeps its writes away from the sweep stall (runs/full-rate.md).
- Planted faults: 19 of the 35 drawn rows no longer apply because their
  lines moved in the timing changes; 16 are live, one of them in the pin
  constraints.
- An upset of the counter RAM's port copy alone is shown on the netlist of
  host_count (`make gate-count`, the port's flags) and through the pins
  only in RTL, where the one array stands for both copies
  (dr4_count_port). No run takes a port-copy upset of the image's netlist
  to the downlink.
- The four-state run samples control signals only. The gate-level run
  replaces the installed library's DP16KD, an empty black box, with a
  model that covers the image's two RAM modes.
- The Murphi filter pipeline model was not run again after the filter
  began to drop tokens at its input and pause its sweep.
- CI took 8 min 27 s on 8385d2f (10 min 20 s on 8a0e1b7 beside four place-and-route runs); the top-level set and the unit set take most of it, and on a
  machine with fewer cores they run on two jobs and take longer.
- The hot-pixel mask belongs to the next release and is not built.
