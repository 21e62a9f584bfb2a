<!-- ==========================================================================
     ooc-rate.md
     Out-of-context timing of the rate controller's bucket stage
     ========================================================================== -->

# Rate controller, out-of-context timing

Every run below is `make ooc-rate SEED=n` (yosys 0.69 with `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 with `--out-of-context --freq 120 --placer
static`) on the tree of commit b906f9a above commit 048e440, and run 0
is that commit itself. The target is 120 MHz for the 90 MHz core clock. Earlier figures of this unit, made without
`-nowidelut`, are in the record of the flicker, rate and coder runs.

## 1. Result

The stage-5 recurrence no longer limits the unit. The following table gives
the routed figures of each step on three seeds. LUT4, CCU2C and FF are the
yosys statistics.

| Run | Change                                            | Seed 1     | Seed 2     | Seed 3     | LUT4 | CCU2C | FF    |
|-----|---------------------------------------------------|------------|------------|------------|------|-------|-------|
| 0   | committed source                                  | 116.01 MHz | 103.96 MHz | 104.12 MHz | 690  | 246   | 927   |
| 1   | level held before the take, taken flag            | 128.73 MHz | 122.71 MHz | 115.13 MHz | 797  | 329   | 970   |
| 2   | clamp tests as subtraction signs                  | 133.69 MHz | 114.71 MHz | 125.47 MHz |      |       |       |
| 3   | whole-token tests as subtraction signs (final)    | 132.01 MHz | 136.86 MHz | 138.62 MHz | 657  | 389   | 1,004 |

The committed source misses on all three seeds. The final source meets
120 MHz on all three, with 10 % margin on seed 1 and 14 % at the lowest
of seeds 2 and 3. In LUT4 equivalents (a CCU2C counted as
two) the unit grows from 1,182 to 1,435, against the requirement's estimate
of 1,500.

## 2. Cause

In run 0 the pass decision fed the next level of both buckets. The path ran
from a level copy through its voter, the 9-bit whole-token compare, the
decision of both buckets and a four-way select into all 141 level flip-flops.

    clk-to-q  0.40  0.40 Source u_level_s.copy1_TRELLIS_FF_Q_6.Q
    logic     0.33  3.02 Source $nextpnr_CCU2C_31$CCU2_COMB0.F
    logic     0.18  6.00 Source s5_cap_ok_p_LUT4_B_Z_LUT4_D.F
    setup     0.00  8.62 Source u_level_p.copy0_TRELLIS_FF_Q_12.M
    2.51 ns logic, 6.11 ns routing
    ERROR: Max frequency for clock 'clk': 116.01 MHz (FAIL at 120.00 MHz)

## 3. Fix

Each level register now holds the clamped level before the take of the last
token, and a triplicated taken flag records whether that token passed
(Functional Specification, section 8.3). Stage 5 forms the refill, the
clamp and the whole-token test for both values of the flag, and the flag,
which is a register, selects. The pass decision loads only the flag and the
output flags. A pass needs a non-zero depth and a refilled level, less any
pending take, of at least 256. That equals the earlier test of the clamped
level, so the stage-4 limits gained only the depth plus one for the limit
with the take.

In run 1 the clamp compare of the 28-bit level was built by synthesis as a
tree of five LUT levels and limited seeds 2 and 3. Run 2 writes each clamp
test as the sign of one subtraction, which stays on a carry chain. Run 3
does the same for the whole-token tests, which were an OR of the upper
level bits and a short compare, so the decision is one carry chain and four
LUTs.

    run 3, seed 1
    clk-to-q  0.40  0.40 Source u_level_s.copy1_TRELLIS_FF_Q_2.Q
    logic     0.29  3.58 Source drop_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_D_CCU2C_S1$CCU2_COMB1.F
    logic     0.18  7.03 Source u_out_flags.d_LUT4_Z.F
    setup     0.00  7.57 Source u_out_flags.copy1_TRELLIS_FF_Q_1.M
    2.91 ns logic, 4.67 ns routing

The worst path is now the decision into the output flags. No level bit is
on it.

## 4. Checks and what was not run

`make unit-rate` passed 13 of 13 after each of runs 1 to 3, every record
matching the model. The top-level set and the full unit set were run with
`make -j4 -O test` on the final tree (README status). Hold timing and the
placement of the three copies were not checked out of context.
