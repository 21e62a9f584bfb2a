<!-- ==========================================================================
     ooc-flick.md
     Out-of-context timing of the flicker detector after the random-order rule
     ========================================================================== -->

# Flicker detector with the random-order rule, out-of-context timing

All runs use `make ooc-flick` on the working tree of the flick branch
(yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context
--freq 120 --placer static`, seed 1 unless stated). The target is 120 MHz,
a third above the 90 MHz core clock. The logs are in build/ooc-flick of
that worktree and are not committed.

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

LUT cells are the TRELLIS_COMB count of nextpnr, which includes the carry
cells.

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

The final netlist was also placed with seeds 2 and 3 (nextpnr alone on the
same JSON). The following table gives the three figures.

| Seed | core clock |
|------|------------|
| 1    | 103.02 MHz |
| 2    | 103.17 MHz |
| 3    | 102.24 MHz |

## 4. Not done

The recurrence was not split further. Closing it needs the class tests
for the bypass state computed a cycle ahead, from the three anchors the
previous update can leave, or the wrap of t - T0 registered per candidate,
which removes one level from every test. Neither was tried. The full image
was not placed with this detector.
