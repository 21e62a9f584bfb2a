<!-- ==========================================================================
     ooc-filt.md
     Out-of-context timing of the timestamp store and filter
     ========================================================================== -->

# Timestamp store and filter, out-of-context timing

All runs were made on 2026-12-20 on top of commit 1d191cd with the rtl/filt
sources of that day (not yet committed), yosys 0.69 (`synth_ecp5 -top filt`)
and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--out-of-context --freq 120 --placer static`, default seed). The target is
120 MHz for the 90 MHz core clock. The unit includes its sweep.

## 1. Runs

Each run fixed the worst path of the one before. LUT4 counts are logic
cells, CCU2C cells hold two LUTs each. The following table gives every run.

| Run | Change                                      | LUT4   | CCU2C | FF    | EBR | MULT | Fmax (MHz)  |
|-----|---------------------------------------------|--------|-------|-------|-----|------|-------------|
| 1   | first synthesis                             | 15,274 | 1,055 | 3,988 | 50  | 51   | 19.88 FAIL  |
| 2   | explicit block select, no multiplies        | 7,484  | 349   | 3,988 | 50  | 0    | 87.06 FAIL  |
| 3   | division moved into a stage s0 of its own   | 7,782  | 350   | 4,074 | 50  | 0    | 94.46 FAIL  |
| 4   | sweep grant added one cycle later           | 7,773  | 353   | 4,110 | 50  | 0    | 109.99 FAIL |
| 5   | sweep slot paid one cycle later             | 7,945  | 356   | 4,113 | 50  | 0    | 117.76 FAIL |
| 6   | N compared in s8                            | 7,905  | 362   | 4,117 | 50  | 0    | 109.29 FAIL |
| 7   | payment no longer tests the owed count      | 7,958  | 359   | 4,117 | 50  | 0    | 122.70 PASS |

The 50 EBR are DP16KD cells in 512 x 36 mode (one read and one write port
each), one per block.

## 2. Causes and fixes

Run 1 indexed the 50 array outputs with a computed index, which gave a 50:1
multiplexer per class, and used constant multiplies, which yosys mapped to
DSP cells. Each class now selects among its own five blocks, and every
multiply by a constant is written as shifts and adds.

In run 2 the worst path ran from the pixel row through y div 3 into the
neighbour mask. The divisions by 5 and 3 now have their own stage s0 ahead
of the map. The read stage moved with them, so the flight depth stays 5.

Runs 3 to 6 were limited by the owed count of the sweep, which summed the
tick step, the grant and the payment of the slot chosen in the same cycle.
The grant is now registered, a slot is paid one cycle after it is taken,
and only a slot taken while something is due is paid, so the payment needs
no test of the count. Run 5 reached the popcount of the 30 neighbour bits
followed by the compare with N. The count is now registered and compared in
s8, so N loads when the committing TIME token is in s8.

Run 7 meets the target. Its worst path runs from the owed count through the
slot choice into the sweep word pointer:

    Info:   clk-to-q  0.40  0.40 Source u_sweep.u_owed.copy0_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  8.15 Source u_sweep.u_addr.copy1_TRELLIS_FF_Q_7.M
    Info: 2.20 ns logic, 5.95 ns routing
    Info: Max frequency for clock 'clk': 122.70 MHz (PASS at 120.00 MHz)

The netlist of run 7 holds 86 flip-flops in each of the three copies of the
triplicated registers, which is every protected bit of the unit.

## 3. Not checked

Run 7 was made on the default seed only, with the margin at 2.2 %. The
placement of the three copies in separate regions is not constrained out of
context and was not checked.
