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
