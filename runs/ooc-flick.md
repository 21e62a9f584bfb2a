<!-- ==========================================================================
     ooc-flick.md
     Out-of-context timing of the flicker detector after the random-order rule
     ========================================================================== -->

# Flicker detector with the random-order rule, out-of-context timing

All runs use `make ooc-flick` on the tree of commit dd01b26
(yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context
--freq 120 --placer static`, seed 1 unless stated). The target is 120 MHz,
a third above the 90 MHz core clock. The logs are in build/ooc-flick of
that tree and are not committed.

## 1. Result

The detector misses 120 MHz. The table below gives the figure of each run
in order. The first row is the committed detector (commit 048e440) built
the same way, which also misses with `-nowidelut`. The 122.1 MHz of
runs/ooc-chain.md was synthesized without that option.

| RTL                                                                 | LUT cells | FF   | EBR | Seed | core clock |
|---------------------------------------------------------------------|-----------|------|-----|------|------------|
| Commit 048e440, first-place rule                                    | 1359      | 980  | 3   | 1    | 114.64 MHz |
| Random-order rule, first version                                    | not kept  |      | 3   | 1    | 104.45 MHz |
| Aged case chosen last, phase flags read before the chains           | not kept  |      | 3   | 1    | 99.42 MHz  |
| t - 640 taken from a register of stage C                            | not kept  |      | 3   | 1    | 91.58 MHz  |
| Outcomes by state alone, selected by the interval class             | not kept  |      | 3   | 1    | 99.51 MHz  |
| Both candidate states updated in full, bypass select last (final)   | 1707      | 1012 | 3   | 1    | 103.02 MHz |
| Committed detector, fresh run                                       | 1688      | 1055 | 3   | 1    | 100.20 MHz |
| Update in fixed LUT levels by keep attributes (reverted)            | 2050      | 1055 | 3   | 1    | 104.95 MHz |

LUT cells are the TRELLIS_COMB count of nextpnr, which includes the carry
cells.

The last two rows were run on the tree of commit 52a8eb8. The
fresh run of the committed detector does not reproduce the figures of the
row above it (1688 against 1707 LUT cells, 1055 against 1012 flip-flops),
so the netlist has changed since that run. Its logs are in build/ooc-flick
(seed 1) and build/ooc-flick-seeds (seeds 2 and 3), and those of the update
in fixed levels in build/ooc-flick-kept with its patch, which was
reverted.

## 2. Cause

The new rule adds two interval tests (twice the period, up and down), a
sum of period and interval, and a 4-bit phase whose next value has up to
six sources. Each test is one carry chain after a carry-save level, as
before, but the update after the chains grows to eight LUT levels on the
critical path, against five to six for the first-place rule. The path
runs from the candidate state through the interval chain into the class
selection, the next-phase multiplexer, the aged select and the bypass
select:

    Source d_base_TRELLIS_FF_Q_10.Q
    chain  ... CCU2C_S0$CCU2_COMB0.F            3.39 ns
    8 LUT levels                                 9.59 ns
    setup  e_state_TRELLIS_FF_Q_15.DI           9.71 ns

The first run placed the aged case's masks ahead of the phase flags, which
put the age chain in front of the whole decision. With the aged case chosen
last, the limit moved to stage C, where t - 640 for an uncorrectable word
had become an adder behind the SEC-DED decode (10.06 ns). Taking it from a
register of stage C moved the limit back to the update, and neither the
class selection nor the full update of both candidates brought that below
eight levels, because `-nowidelut` leaves only LUT4 cells for the
multiplexers.

## 3. Seeds

Each netlist was also placed with seeds 2 and 3 (nextpnr alone on the same
JSON). The following table gives the three figures of the recorded final
netlist, of the fresh run of the committed detector and of the update in
fixed levels.

| Seed | Recorded final | Committed, fresh | Fixed levels   |
|------|----------------|------------------|----------------|
| 1    | 103.02 MHz     | 100.20 MHz       | 104.95 MHz     |
| 2    | 103.17 MHz     | 104.83 MHz       | 100.34 MHz     |
| 3    | 102.24 MHz     | 97.21 MHz        | 100.34 MHz     |

The spread between seeds of one netlist (up to 7.6 MHz) is larger than the
difference between the two netlists, so the update in fixed levels gains
nothing that the placement does not hide.

## 4. Update in fixed LUT levels

A fresh run of the committed detector gives the same limit as section 2,
now ending at a clock enable that yosys derived for e_state:

    Source d_long_base_TRELLIS_FF_Q_1.Q
    chain  ... CCU2C_S1$CCU2_COMB1.F               3.12 ns
    9 LUT levels                                   9.46 ns
    setup  e_state_TRELLIS_FF_Q_1.CE               9.98 ns (3.07 logic, 6.91 routing)

The update was rewritten as one-hot cases selected in fixed levels: the
tests one LUT after the chains, the interval class (near, skip, late,
none) and the first cases (aged, off, early, unmeasured) one level later,
and three levels of selection among outcomes set by the state alone. Each
intermediate net carries the keep attribute, because abc9 otherwise merges
the levels back into a tree as deep as before. The keep test takes its
I < 512 bound from pmax capped at 511 in stage C, so it needs one LUT. A
SAT proof in yosys (miter of the committed and the new update over every
input, each with its own keep base) showed the two equal, and the same
proof failed once the late class was mutated to read the skip lower bound.
The quick unit set (`make unit-flick`) passed with 16 of 16 cases. `make
unit` and `make top-sim` were not run on it.

A delay estimate of the mapped netlist (0.85 ns per LUT, no placement)
fell from 10.8 to 9.4 ns, but placement did not follow. The likely cause
is that abc9 maps each kept net as an output that may arrive as late as
the slowest one, so it builds the state-only cones (place match, P not
zero, the lock count, the phase candidates) as chains of six to seven
LUTs ahead of the first selection. The worst path moved from the carry
chains to these cones at about the same length, and the 362 extra LUT
cells add routing:

    Source d_base_TRELLIS_FF_Q_7.Q
    6 LUT levels, state only                       6.49 ns
    first_pick, case_pick, live, bypass select     9.41 ns
    setup  e_state_TRELLIS_FF_Q_24.DI              9.53 ns

One placement of an intermediate version (seed 3) ended instead in stage
C, from c_block through the block select and the SEC-DED decode to d_base
in ten LUT levels (9.40 ns). Stage C is the same in the committed
detector, so on that placement a faster update alone would leave it near
106 MHz.

## 5. Not done

The detector still misses 120 MHz, and the committed update is unchanged.
Closing it needs both stages shortened. In stage D, the state flags of the
bypass candidate (place match, P not zero, lock count) can be carried with
e_state and set from the selected fields in the same level as the P bits,
so that they need no logic after the recurrence. The class tests for the
bypass state can be computed a cycle ahead, or the wrap of t - T0
registered per candidate, which removes one level from every test. In
stage C, clearing each block's output register unless its block is read
turns the block select into an OR that the first level of the decoder can
absorb. None of these was tried. The full image was not placed with this
detector.

## 6. Update over two stages

The runs of this section use `make ooc-flick` on the working tree of
branch flickfix, which starts from commit 330d79d, with seeds 2 and 3
placed by nextpnr alone on the JSON of seed 1. The logs are in
build/ooc-flick-base-s1 to -s3 (330d79d) and build/ooc-flick-final-s1 to
-s3 (final RTL) of that tree and are not committed.

### Cause

On 330d79d the limit of seed 1 was stage C rather than the update. The
block select, the SEC-DED decode and the forwarding select fed d_base in
ten LUT levels:

    Source c_block_TRELLIS_FF_Q.Q
    block select, syndrome, flip mask, forwarding select
    setup  d_base_TRELLIS_FF_Q_24.DI            9.95 ns (7.24 routing)

The update of sections 2 and 4, eight LUT levels behind a carry chain,
was the next limit. It could not take a second register stage as it was,
because the state of an event is the update of the event just ahead of it
when both hold the same region, and the detector cannot stall its input.

### Fix

The block is selected into one fabric register behind the EBR, where the
three per-block output registers were, and stage C decodes from it. The
decoded word, the uncorrectable flag and the forwarding choice are
registered, and stage D selects the state one-hot in two LUT levels.

The update now spans stages D and E, and the write moves to stage F. Stage
D runs the interval tests and stage E the case selection. The update
leaves T0 and P in one of six ways (keep, zero, interval, total, tick and
back, Functional Specification, section 7.4). For an event whose
predecessor in stage E holds the same region, stage D forms one test set
for each from the predecessor's state, tick and tests, and stage E picks
one with the outcome that it registered for the predecessor. The loop
between two events of one region keeps the pick, the state flags and the
case selection, but no carry chain. A flag for P = 0 travels beside the
state, so that the founding test needs no 9-bit compare in the loop, and
the bases take a commit's settings through a plain copy of its flag,
which removed the vote and kind compare ahead of the adders (8.05 ns on
seed 3 of the first version). The lock decision in stage F feeds the
boundary register directly, so the latency of six cycles and every port
are unchanged.

### Results

The following table gives each step with the yosys cell counts and the
three seeds.

| RTL                                   | LUT4  | CCU2C | LUT4 equivalent | FF    | DPR16X4 | EBR | Seed 1     | Seed 2     | Seed 3     |
|---------------------------------------|-------|-------|-----------------|-------|---------|-----|------------|------------|------------|
| Commit 330d79d                        | 1,326 | 166   | 1,658           | 1,094 | 0       | 3   | 100.51 MHz | 100.10 MHz | 100.59 MHz |
| Update over two stages, test sets     | 1,531 | 240   | 2,011           | 1,235 | 0       | 3   | 125.72 MHz | 126.73 MHz | 124.27 MHz |
| P = 0 flag, copy of the commit flag   | 1,564 | 243   | 2,050           | 1,238 | 0       | 3   | 131.56 MHz | 133.64 MHz | 125.74 MHz |
| One-hot state select (final)          | 1,575 | 240   | 2,055           | 1,239 | 0       | 3   | 135.76 MHz | 135.32 MHz | 134.70 MHz |

The unit grows by 397 LUT4 equivalents and 145 flip-flops per head, most
of it in the five extra test sets. nextpnr places 2,221 TRELLIS_COMB
cells against 1,776, within the 2,728 and 3,168 LUT sites of the flicker
boxes. The region state stays in the three EBR.

The limiting paths of the final RTL lie in three different stages:

    seed 1  e_pick -> set select, carry chain of the interval set -> e_test_interval   7.37 ns
    seed 2  c_word -> syndrome, uncorrectable -> d_uncorrectable                        7.39 ns
    seed 3  e_adjacent -> state flags, case selection, next P -> f_state                7.42 ns

### Checks

A SAT miter in yosys compared the update of commit 330d79d with the new
tests followed by the case selection over every input, the P = 0 flag
included, and found them equal. It failed once the tick outcome was left
out of the select that keeps P.

A testbench outside the tree (build/eq, not committed) ran the detector
of 330d79d and the new one side by side, cycle for cycle, on random
streams with runs of one region, tick steps that give every interval
class, commits, JOINs, bad tokens, random read data in every read-write
collision and single and double bit flips in the table. On 20 seeds (21.1
million cycles, 15.7 million output tokens, 16,779 drops and 37,252 error
reports) the outputs, drop counts and error reports were equal, and every
outcome occurred for adjacent events. A mutant that forms the tick set
from the base of stage E instead of its forwarded state differed on seeds
1 and 3 (not on seed 2), and the unit set missed it. The directed case
adjacent was added for it: bursts of one region in consecutive tokens,
then runs with every event passing the filter (N = 0) and no TIME word
between, including a period that a skip keeps and a match then uses. Its
unit test adjacent_flick_a fails on that mutant alone, and mutant rows 26
to 31 of tests/mutants.tsv plant faults in the new selection logic. In
the fault mode of the unit set (`run_tests.py unit --fault --only
adjacent`) the case fails on its corrupted expected file, as it must.

`make -j2 -O test` on the same tree passed in 39 minutes. The unit set
gave 211 passed, adjacent_flick included, and the top-level CI set 11
passed with the listed miss dr3_board_reset and every compared run equal
to the model. The model tests gave 128 passed. The planted faults gave 17
caught and 14 void: rows 26 to 31 were caught, and rows 21, 22 and 24 are
void because their lines moved. The top-level case rv1_flicker, run
alone, passed with 220 comparisons and 3 frames. `make synth` within
that run gave 59,960 LUT4 equivalents, 47,255 flip-flops and 7,751
protected bits for the image.

### Not checked

The full image was not placed with this detector, so its place in the
routed timing is unknown. `make full-rate`, `make gate-sim` and the upset
campaign beyond the CI runs of `make top-sim` were not run. An event that
directly follows an access to its own region still reports a corrected
word that the access has already reported, as before. The SAT miter and
the side-by-side testbench are not part of `make test`.
