<!-- ==========================================================================
     ooc-rx.md
     Out-of-context timing of the sensor link receiver
     ========================================================================== -->

# Sensor link receiver, out-of-context timing

The final runs were made on 2026-12-20 on top of commit 6a5d7d0 (FIFO with a
registered read path), with the rtl/rx sources as delivered, yosys 0.69
(`synth_ecp5`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--placer static`, seed 1 unless stated). The targets are 167 MHz for the rx
clock and 120 MHz for the core clock. Section 2 lists earlier runs made on
commit 265ad12.

## 1. Result

nextpnr cannot place IDDRX2F out of context ("D input must be connected only
to a top level input"), so the unit was timed in two ways. `rx_link` holds
everything behind the capture cells and was run with `--out-of-context` and
both clocks constrained. The whole unit `rx` was run inside a small pinned
wrapper on the head A pins (P5, R6, R4, U4, P2, LVDS). There the edge clock
is promoted to bank 6 ECLK0, and the rx clock constraint of 166.5 MHz is
derived through CLKDIVF from 333 MHz on the clock pad.

Every synthesis ran `proc; setattr -set keep 1 t:$adff` before
`synth_ecp5`. Without it, yosys merges the three copies of a TMR register
whenever their reset bits come from one net (section 3).

The table below gives the final figures.

| Run                    | Seed | LUT4 (logic + carry + RAM) | FF   | EBR | rx clock          | core clock        |
|------------------------|------|----------------------------|------|-----|-------------------|-------------------|
| `rx_link`, OOC         | 1    | 1528 (1298 + 164 + 66)     | 1468 | 2   | 132.26 MHz, FAIL  | 133.40 MHz, PASS  |
| `rx_link`, OOC         | 2    | same netlist               |      |     | 130.46 MHz, FAIL  | 136.20 MHz, PASS  |
| `rx` in pinned wrapper | 1    | 1533 (1303 + 164 + 66)     | 1487 | 2   | 148.96 MHz, FAIL  | 137.93 MHz, PASS  |
| `rx_word` alone, OOC   | 1    | 847                        | 642  | 0   | 174.73 MHz, PASS  |                   |
| `rx_word` alone, OOC   | 2    | same netlist               |      |     | 165.48 MHz, FAIL  |                   |
| `rx_word` alone, OOC   | 3    | same netlist               |      |     | 160.41 MHz, FAIL  |                   |
| `rx_drain` alone, OOC  | 1    | 361                        | 464  | 0   |                   | 190.55 MHz, PASS  |

The 66 RAM LUTs are the FIFO's output queue. The pinned run also uses
4 IOLOGIC, 1 ECLKSYNCB and 1 CLKDIVF.

The rx clock of the unit fails in the FIFO write path. The only logic of the
receiver on it is the voter of `w_valid`.

    Info:   clk-to-q  0.40  0.40 Source u_fifo.u_rgray_sync.u_s1.rst_TRELLIS_FF_Q.Q
    Info:      logic  0.18  1.93 Source u_fifo.u_r_peer.u_s0.d_LUT4_Z.F
    Info:      logic  0.18  2.71 Source u_word.u_out_valid.vote0_PFUMX_C0_ALUT_LUT4_Z.F
    Info:      logic  0.18  3.74 Source u_fifo.w_fire_L6MUX21_Z_D1_..._LUT4_Z.F
    Info:      logic  0.35  5.45 Source u_fifo.wbin_next_CCU2C_S1_4$CCU2_COMB0.FCO
    Info:      setup  0.00  7.56 Source u_fifo.u_wgray.copy...

The path is `w_ready` (reset, peer and full terms of voted pointers),
`w_fire`, the 10-bit increment and the Gray conversion into the pointer
copies. Precomputing the next pointer inside `afifo`, so that `w_fire` only
selects it, is the likely fix. The core clock, which failed at 95 to 101 MHz
on the earlier FIFO, now passes, and its worst path is inside the FIFO
(`word_c` to the output queue, 7.50 ns).

The receiver's own rx logic (`rx_word`) passes on one seed of three. Its
worst path is the slot write decision (`joined` to `last_token`, 6.05 ns of
which 4.57 ns is routing). The core logic passes with 37% margin.

## 2. Fixes on the receiver side

The first `rx_link` run failed at 115.19 MHz (rx) and 99.06 MHz (core). The
changes below moved the receiver's own paths off the critical list. The table
gives the rx-clock figure of the run that followed each change, in run order,
all on commit 265ad12 except the last two rows. Single runs of `rx_word` move
by 5 to 14 MHz with placement alone.

| Change                                                                  | Run            | rx clock             |
|-------------------------------------------------------------------------|----------------|----------------------|
| Start: window popcount on the slot update, FIFO ready used directly     | rx_link        | 115.19 MHz           |
| Loss threshold registered between slots, FIFO word captured before use  | rx_link        | 120.05 MHz           |
| Write grant from the FIFO level one cycle early                          | rx_link        | 131.80 MHz           |
| Same logic timed alone                                                   | rx_word        | 134.05 MHz           |
| Running count of invalid words instead of the popcount                   | rx_word        | 163.67 MHz           |
| Event time without carry, slot match registered, circular window, one-hot state | rx_word | 150.22 to 160.80 MHz |
| TIME dedup and lag subtraction one stage earlier                         | rx_word        | 166.25 MHz           |
| CRC syndromes in their own stage                                         | pinned         | 153.09 MHz           |
| Grant threshold written as bit logic                                     | pinned, merged | 179.15 MHz           |
| Same, every TMR copy kept                                                | pinned         | 138.66 MHz           |
| Grant sampled together with `w_up`                                       | pinned         | 140.71 MHz           |
| Capture data path reset (four-state start-up), seeds 1 to 3              | rx_word        | 158.65 to 161.45 MHz |
| Only the form flags reset, count kept up and down in parallel, seeds 1 to 3 | rx_word     | 160.41 to 174.73 MHz |

The 179.15 MHz run had lost most TMR copies to the merge described below, so
it is not a valid figure.

## 3. TMR copies merged by synthesis

In the first pinned run all reset bits came from one pin, and yosys kept only
copy 0 of most registers (246, 28 and 8 cells named copy0, copy1, copy2).
The same happens inside the unit for the board-only rx reset, which is
`{3{board_rst}}`. A small test shows it for `rst_sync3` feeding a 4-bit
`tmr_reg`: 7 flip-flops after `synth_ecp5`, and 21 with
`setattr -set keep 1 t:$adff` after `proc`. The `keep` attribute on the
`reg` declarations does not stop `opt_merge`.

## 4. Not checked

The 250 MHz capture path (pad to IDDRX2F) has no input delay constraint and
was not timed. The crossings between rx and core are reported by nextpnr as
cross-domain paths of at most 3.43 ns, but no bound is checked. The pinned
run was made on seed 1 only.

## 5. Pinned run after the start-up and hunt fixes

The pinned wrapper run of section 1 was repeated on 2026-12-20 on the
working tree over commit 82ac93d, with the tally start rule, the hunt
restart and the current `afifo` (write pointer kept one write ahead). The
commands were those of section 1 with seed 1.

| Run                    | Seed | Cells (COMB, FF, EBR, RAMW) | rx clock         | core clock       |
|------------------------|------|-----------------------------|------------------|------------------|
| `rx` in pinned wrapper | 1    | 1941, 1676, 2, 11           | 141.72 MHz, FAIL | 151.24 MHz, PASS |

The pointer increment is gone from the critical path. The rx clock now
fails in the write grant, which runs from the synchronized read pointer
through the Gray-to-binary chain and the level subtraction inside `afifo`
into the threshold compare of `rx_word` (`level_ok`), 7.06 ns with 2.42 ns
of logic.

    clk-to-q 0.40 0.40 u_fifo.u_wbin ... TRELLIS_FF_Q.Q
    logic    0.35 4.25 u_fifo ... CCU2C_S1$CCU2_COMB1.FCO
    logic    0.29 4.71 u_fifo ... CCU2C_S1_2$CCU2_COMB1.F
    logic    0.18 6.22 u_word.level_ok ... PFUMX_Z_ALUT_LUT4_Z.OFX
    setup    0.00 7.06 u_word.level_ok_TRELLIS_FF_Q.M

The next step is to register `w_level` in `rx_word` before the compare and
lower the grant threshold by one write (from 508 to 506 entries), which
still covers the peak fill of 504 entries of the Functional Specification,
section 4.4. That change was not made or simulated, so 167 MHz is still
not met.


## 6. Closing the rx clock in the pinned wrapper

These runs were made on 2026-12-20 on the working tree over commit d32b876,
with the wrapper, constraints and commands of section 1 (`proc; setattr -set
keep 1 t:$adff; synth_ecp5`, then nextpnr-ecp5 with the wrapper's LPF and
`--placer static`), three seeds side by side. Each row is one change to
`rx_word`, kept in the rows below it unless stated. The rx figure is checked
against 166.5 MHz (333 MHz through CLKDIVF), the core against 120 MHz.

| Run  | Change                                                                          | rx, seeds 1 / 2 / 3 (MHz) | core, seeds 1 / 2 / 3 (MHz) |
|------|---------------------------------------------------------------------------------|---------------------------|-----------------------------|
| base | As in section 5                                                                 | 141.72 / 147.75 / 142.07  | 151.24 / 130.70 / 141.72    |
| A1   | FIFO level and `w_up` registered, compare moved behind them, threshold kept     | 165.59 / 160.15 / 171.73  | 142.23 / 147.86 / 150.97    |
| A2   | Floor lead in one subtraction, slot and word flags combined in stage 3          | 161.19 / 160.57 / 164.64  | 151.75 / 148.21 / 151.70    |
| A3   | Stage 3 flags of A2 removed, time register selects written apart from the FSM   | 160.57 / 173.73 / 163.35  | 159.31 / 144.32 / 153.40    |
| A4   | Slot modes decoded one cycle early into a TMR register, token fields from flags | 167.95 / 176.80 / 163.19  | 150.35 / 152.91 / 147.89    |
| A5   | Time, lag and floor updates from the slot modes                                 | 171.12 / 167.73 / 174.06  | 148.83 / 154.06 / 158.78    |
| A6   | Tally increments from the slot modes (final)                                    | 178.38 / 168.61 / 167.53  | 162.81 / 154.06 / 140.15    |
| A7   | Hunt offset compare one stage early (reverted)                                  | 174.61 / 164.58 / 165.62  | 141.88 / 155.21 / 147.36    |
| A8   | A7 with the check syndromes split at the newest nibble (reverted)               | 178.19 / 158.98 / 158.58  | 161.34 / 149.39 / 156.76    |

A6 is kept. It meets both clocks on seeds 1 to 6 (the table below), and the
wrapper uses 1759 LUT4 (1529 logic, 164 carry, 66 RAM), 1751 FF and 2 EBR,
against 1873, 1676 and 2 before. The new registers are the registered level
(11 flip-flops) and the triplicated slot modes (18). The rest of the
difference of 75 was not traced. A7 and A8 are exact rewrites whose seed spread was worse, so they
were reverted. In A8 abc still built the held syndromes seven LUTs deep.

**A1.** The fix proposed in section 5 registers `w_level` and keeps the
compare register as well, which adds one cycle of staleness and needs the
threshold lowered. The extra cycle can hold exactly one more write, because
writes come only on slots two cycles apart, so the in-flight count grows
from one to two. A threshold of 506 would then fill the FIFO to 509 at most,
and even 508 would stop at 511. Moving the compare behind the register
instead keeps the grant latency, the threshold of 508 and every token
unchanged, so the model needs no change. The bound of 510 is derived in the
Functional Specification, section 4.4.

**A2 and A3.** The floor test subtracted twice in series (`time_low`, then
`lag_left`). Because `floor_low` always equals `last_time[6:0] + lag` modulo
128 with `lag` at most 64, one subtraction `floor_low - word_time[6:0]` and
`lag[6]` for the lead of exactly 64 give the same result. Combining the slot
and word flags in stage 3 (A2) put one more LUT after the 20-bit time
compare, which became the worst path (6.20 ns), so A3 removed it.

    A2 s1  logic    0.18 6.09 u_word.time_ok_LUT4_C
           setup    0.00 6.20 u_word.time_ok_LUT4_C_Z_TRELLIS_FF_DI
    A3 s1  clk-to-q 0.40 0.40 u_word.u_state.copy0_TRELLIS_FF_Q_2
           logic    0.18 2.68 u_word.u_near_loss.vote0_LUT4_C_Z_LUT4_Z
           setup    0.00 6.23 u_word.u_last_token.copy0_TRELLIS_FF_Q_15

**A4 to A6.** The remaining paths started at a voted state, `joined` or loss
register and ran through the slot decision into a 20-bit time register, the
word select or a tally. The state changes only on a slot or a hunt hit, and
neither falls in the cycle before a slot, so the decisions of a slot
(`end_mode`, `lost_mode`, `join_mode`, `fresh_mode`, `track_mode`,
`lock_mode`) are decoded one cycle early into a triplicated register, with
`joined` taken as it will stand (`joined && fifo_up`). Token kind, time and
address are chosen from the stage 4 word flags alone, since they matter only
while the token is written. The worst rx path of A6 on seed 1 has 5.61 ns.

    A6 s1  clk-to-q 0.40 0.40 u_word.u_can_write.copy2_TRELLIS_FF_Q
           logic    0.18 3.63 u_word.fresh_mode_LUT4_A
           setup    0.00 5.61 u_word.u_last_token.copy0_TRELLIS_FF_Q_17

**Seeds and the image flow.** Single runs move by up to 15 MHz with the
seed, so A5 to A7 were also run on seeds 4 to 6, and each also with
`-nowidelut`, which the image synthesis uses. The table below gives the rx
clock. Every core figure of these runs passes (132.21 MHz at the lowest).

| Sources          | rx, seeds 1 to 6 (MHz)                              | Met  |
|------------------|-----------------------------------------------------|------|
| A5               | 171.12, 167.73, 174.06, 173.37, 164.26, 172.00      | 5/6  |
| A6               | 178.38, 168.61, 167.53, 175.35, 178.48, 178.54      | 6/6  |
| A7               | 174.61, 164.58, 165.62, 169.84, 164.02, 164.04      | 2/6  |
| A5, `-nowidelut` | 163.59, 168.58, 163.80, 157.36, 172.12, 163.05      | 2/6  |
| A6, `-nowidelut` | 164.23, 167.56, 151.26, 167.00, 168.24, 163.21      | 3/6  |
| A7, `-nowidelut` | 166.20, 165.15, 163.43, 160.93, 161.94, 164.45      | 0/6  |

With `-nowidelut` the worst paths are the `afifo` write side (the full
compare on the voted Gray pointers into `w_fire`, which selects every
pointer copy, and the SEC-DED encoder in front of the EBR) and, on some
seeds, the hunt hit into `last_time` (6.13 ns on seed 6).

    A6n s4 clk-to-q 0.40 0.40 u_fifo.u_wgray.copy1_TRELLIS_FF_Q_9
           logic    0.18 4.28 u_fifo.u_wbin.en_LUT4_Z
           setup    0.00 5.99 u_fifo.u_wgray.copy1_TRELLIS_FF_Q_2

**Checks.** The receiver unit tests (12) pass after every step. On the A6
sources the full unit set passes (165 of 165) and so do the nine tests of
the top CI set. The upset campaign run with the top set failed one check
outside the receiver (a corrected word of the ring's link FIFO reported to
no RAM identifier), and its receiver FIFO upsets passed. The receiver
testbench now fails when a granted write finds the FIFO full. With the core
taking a token in only 3% of cycles on the start case (`+ready_pct=97
+tail_us=400`), the level peaked at 510 with no refused write, and the 8110
events of the model split exactly into 1108 delivered in order and 7002
counted as DROP_RESET. The same run with the threshold removed refused 7055
writes and failed. No receiver test in the unit list fills the FIFO, so this
run is not part of CI. The `-nowidelut` shortfall was not closed.

## 7. Closing the rx clock with `-nowidelut` (`make ooc-rx`)

The wrapper of section 1 is now committed with its constraints, and `make
ooc-rx SEED=n` rebuilds it with the image's synthesis (`proc; setattr -set
keep 1 t:$adff; synth_ecp5 -nowidelut`). The clock pad is declared at
333.34 MHz, so the rx clock is timed at 166.72 MHz, and the core clock
comes from its own pin at 120 MHz. Its figures are therefore not those of
the hand-built wrapper of sections 1 to 6. The base row is commit 048e440,
and the other rows the tree of commit b906f9a above it, each keeping
the changes of the rows above it.

| Run  | Change                                                          | rx, seeds 1 / 2 / 3 (MHz)  | core, seed 1 (MHz) | LUT4  | CCU2C | FF    |
|------|-----------------------------------------------------------------|----------------------------|--------------------|-------|-------|-------|
| base | committed source                                                | 149.52 / 159.03 / 157.90   | 146.09             | 1,489 | 85    | 1,773 |
| X1   | SEC-DED overall parity from the data alone                      | 157.31 / - / -             | 145.84             | 1,477 | 82    | 1,773 |
| X2   | tally increments registered, FIFO empty flag registered         | 162.87 / 164.64 / -        | 160.77             | 1,509 | 82    | 1,785 |
| X3   | time word window tested at both ends, FIFO full outcomes apart  | 150.56 / 167.64 / -        | 166.22             | 1,521 | 102   | 1,848 |
| X4   | hunt restart compare registered                                 | 165.98 / 156.20 / 168.46   | 143.55             | 1,544 | 102   | 1,849 |
| X5   | the three select sources picked in parallel                     | 155.18 / 167.03 / 168.49   | 158.33             | 1,733 | 105   | 1,849 |
| X6   | both next loss counts registered between slots (final)          | 173.73 / 175.28 / 175.62   | 147.38             | 1,752 | 105   | 1,879 |

LUT4, CCU2C and FF are the yosys statistics of the wrapper, which also
holds 11 TRELLIS_DPR16X4 and 2 DP16KD in every run. X6 meets the rx clock
on seeds 1 to 3, with 4.2 % margin on seed 1, and the core clock passes on
every seed (136.87 MHz at the lowest). The committed source misses the rx
clock on all three seeds with this wrapper.

**X1.** The worst path of the committed source ran from the token register
through the SEC-DED encoder of the FIFO into the EBR, eight LUTs deep,
because the overall parity was taken over the check bits as well as the
data. The encoder now takes it from the data alone, each data bit counted
once for itself and once per check bit that covers it. The code is
unchanged, and a simulation of 20,000 random words at each of the eight
widths used gives identical words (a parity over the data alone, planted
as the fault, differs in about half of them).

    base s1  clk-to-q 0.40 0.40 u_rx.u_link.u_word.out_time_TRELLIS_FF_Q_3.Q
             logic    0.18 3.67 u_rx.u_link.u_fifo.u_enc.hamming_LUT4_Z_3.F
             setup    0.18 6.69 u_rx.u_link.u_fifo.mem.0.1.DIA10

**X2.** The FIFO's write-side reset reached the tally of tokens that met a
FIFO reset through `fifo_up`. Each tally now registers its increment in a
triplicated flag before it enables the count, so a tally lags its event by
one rx cycle. The same run carries the registered empty flag of the FIFO
(Ring timing and packing, section 7), which touches only the core side here.

**X3 to X6.** The remaining paths each started at a voted control register
and ended in the word select, the time registers or the loss count. The
time word test now compares the word with both ends of its window, the
last time and the last time plus 64 stored beside it, each on its own carry
chain. The hunt restart compares the incoming offset with the lock offset
a cycle early, which is exact because the cycle before `restart[1]` takes
no hit. The select stage picks the word for each of its three sources in
parallel, so the late hunt and attempt flags only choose. The loss count
and the history change only on a slot, so both next counts are registered
in the cycle between slots, as the slot modes already were. X3 also keeps
the two outcomes of the FIFO's full test apart.

    X5 s1  clk-to-q 0.40 0.40 u_rx.u_link.u_word.u_invalid_count.copy2_TRELLIS_FF_Q_1.Q
           setup    0.00 6.44 u_rx.u_link.u_word.u_invalid_count.copy1_TRELLIS_FF_Q.M
    X6 s1  clk-to-q 0.40 0.40 u_rx.u_link.u_word.u_restart.copy0_TRELLIS_FF_Q.Q
           setup    0.00 5.76 u_rx.u_link.u_word.u_lag.copy1_TRELLIS_FF_Q_1.M

Single runs still move by up to 12 MHz with the seed and with small
changes (X3 and X5 on seed 1), so X2 to X5 were judged on more than one
seed. The select of X5 costs about 190 LUTs, and X6 was not run without it.

## 8. Both clocks on the merged RTL (`make ooc-rx`)

On the merged RTL the wrapper of section 7 missed the rx clock on seeds 1
and 2 and passed the core clock by 1 % on seed 1. The rx domain's sources
are those of 788598b, apart from a token.vh function that it does not use,
so the loss came from the synthesis and placement of the whole wrapper.
The runs below were made on 2026-12-21 on the working tree of rxfix over
commit 330d79d. The final row, the base row on seeds 1 and 2 and row Z1
are `make ooc-rx SEED=n`. The other figures ran the same yosys and nextpnr
commands on copies of the sources (the base on seed 3 on those of
330d79d). Each row keeps the changes of the rows above it.

| Run  | Change                                                          | rx, seeds 1 / 2 / 3 (MHz) | core, seeds 1 / 2 / 3 (MHz) | LUT4  | CCU2C | FF    |
|------|-----------------------------------------------------------------|---------------------------|-----------------------------|-------|-------|-------|
| base | merged source, commit 330d79d                                   | 158.55 / 152.86 / 168.95  | 121.20 / 122.37 / 126.21    | 1,898 | 102   | 2,011 |
| Z1   | FIFO level from registered pointers, drain freed before check   | 163.85 / 158.25 / -       | 121.86 / 133.30 / -         | 1,896 | 102   | 2,021 |
| Z2   | level threshold, event window and address tests as kept nets    | 170.33 / 170.85 / 170.82  | 125.19 / 120.85 / 124.84    | 1,888 | 107   | 2,021 |
| Z3   | drain check bits and output check from kept parity groups       | 174.37 / 173.88 / 181.69  | 132.14 / 140.77 / 136.00    | 1,887 | 107   | 2,021 |
| Z4   | syndromes per lane byte (final)                                 | 181.29 / 174.95 / 173.82  | 130.82 / 134.93 / 142.94    | 1,920 | 107   | 2,015 |

LUT4, CCU2C and FF are the yosys statistics of the wrapper, which also
holds 12 TRELLIS_DPR16X4 and 2 DP16KD in every run. Z4 meets both clocks
on seeds 1 to 3, with 8.7 % rx margin and 9.0 % core margin on seed 1. On
seeds 4 to 6 it gives rx 179.12, 174.86 and 165.76 MHz and core 142.80,
148.54 and 138.24 MHz, so seed 6 misses the rx clock by 0.6 %.

**Cause.** The worst rx path of the base ran from the synchronized read
pointer through the Gray-to-binary conversion, six LUTs in a chain, and the
level subtraction into the level register of `rx_word`. This is the path
from the read pointer synchronizer that limited head A in the routed image
of 2fd3e56. The other near paths were each seven or eight LUTs deep, though
their logic needs three or four: the CRC syndromes, the event window test
and the threshold compare behind the subtraction. abc9 maps the wrapper
for its shortest depth (5,496 ps in its own model, ten LUT levels, set by
the drain) and then recovers area on every other cone up to that depth.
The core clock met its target, but its paths ran from the output queue
through the kind decode and the parities into the capture register, and
from the output check through the drain's free flag into the FIFO read.

    base s1 rx    clk-to-q 0.40 0.40 u_rx.u_link.u_word.fifo_level_CCU2C_S1_2_B1_LUT4_Z_1_D_TRELLIS_FF_Q_2.Q
                  logic    0.18 4.29 u_rx.u_link.u_word.fifo_level_CCU2C_S1_3_B0_LUT4_Z.F
                  setup    0.00 6.31 u_rx.u_link.u_word.fifo_up_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    base s1 core  clk-to-q 0.40 0.40 u_rx.u_link.u_drain.out_kind_LUT4_Z_1_B_TRELLIS_FF_Q.Q
                  logic    0.18 6.04 u_rx.u_link.u_drain.pop_LUT4_Z.F
                  setup    0.00 8.25 u_rx.u_link.u_fifo.u_head.copy0_TRELLIS_FF_Q_2.M

**Z1.** `afifo` has a new parameter, LEVEL_LATE (default 0, which leaves
every other FIFO as it was). When it is set, `w_level` is formed from the
write pointer and the converted read pointer as they stood a cycle earlier,
so the conversion and the subtraction fall in separate cycles. The
receiver sets it and drops its own level register, so the level reaching
the grant compare is the same value in the same cycle as before, and the
grant, the threshold of 508 and the bound of 510 are unchanged. The old
level register was reset with the rx domain, but the compare is masked by
`up_seen`, which is reset with it. The drain's output stage now counts as
free only from the cycle after a token that fails its check is dropped, so
the check is off the FIFO read. This costs one cycle per dropped token and
changes nothing while tokens pass their checks.

**Z2 to Z4.** The compares and parities named in the table are written as
nets with the keep attribute, which bounds each cone: the threshold is a
compare on a carry chain of its own behind the subtraction, each window
compare and the address test a net of its own, each check parity a
group of at most four bits with the mark decision last, and each syndrome
bit the parity of four lane bytes. The mapped depth of the wrapper fell to
eight LUT levels (4,743 ps). Six syndrome flip-flops of Z4 held the same
function as others and were merged by synthesis. The rewritten check bits,
output check, threshold and syndromes were each proven equal to the former
expressions by a yosys SAT miter (`miter -equiv`, `sat -prove-asserts`).
The same miter found a counterexample for each planted fault: one bit left
out of a parity group (in the FIFO word and in the held token), a threshold
of 508, the mask of the next syndrome bit, and one lane byte cut to seven
bits.

    Z4 s1 rx    clk-to-q 0.40 0.40 u_rx.u_link.u_fifo.rbin_w_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.Q
                logic    0.18 4.46 u_rx.u_link.u_fifo.full_if_write_LUT4_Z.F
                setup    0.00 5.52 u_rx.u_link.u_fifo.u_full.copy1_TRELLIS_FF_Q.M
    Z4 s3 rx    clk-to-q 0.40 0.40 u_rx.u_link.u_word.event_ok_TRELLIS_FF_DI.Q
                setup    0.00 5.75 u_rx.u_link.u_word.u_state.copy1_TRELLIS_FF_Q_2.M
    Z4 s1 core  clk-to-q 0.40 0.40 u_rx.u_link.u_drain.out_kind_LUT4_Z_3_B_TRELLIS_FF_Q_1.Q
                setup    0.00 7.64 u_rx.u_send.u_credits.copy0_TRELLIS_FF_Q_1.M

**Placement spread.** The Z3 sources with two kept nets renamed and their
comments rewritten, which synthesis maps to the same cell counts, gave rx
162.92 MHz on seed 1 against 174.37, limited by the FIFO's full compare
(6.14 ns). That compare is the worst rx path of Z4 on seeds 1, 2 and 4,
five LUTs from the voted pointers into the full flag. Writing it over bit pairs with
a kept read pointer vote moved it off the worst paths (rx 171.00, 185.70,
164.53, 167.67, 175.50 and 175.32 MHz on seeds 1 to 6, without the
syndrome change), but it changes every FIFO of the image, so it was not
kept.

**Checks.** The receiver unit tests, the FIFO tests and the FIFO fill test
pass on the final sources: 15 of 15, with the fill peaking at 510 (bound
510), no granted write refused, and 1,107 of 8,110 events delivered in
order with 7,003 counted as DROP_RESET. `make -j2 -O test` passes on the
final tree (37 min 45 s on a shared machine), with 210 unit tests, 11
top-level tests and the listed miss dr3_board_reset. The image synthesizes
to 50,976 LUT4, 4,143 CCU2C and 46,973 flip-flops, which is 51 LUT4 and 8
flip-flops more and 9 CCU2C fewer than 585217a. The line coverage of the
top-level set fell from 95.5 % to 94.1 % (2,063 of 2,192 lines), because
the CRC and mask functions of `rx_word` now run only at elaboration, and
their 30 lines count as never executed.

The image was not placed and routed, so the depth that abc9 gives these
cones inside the image, whose deepest cone lies elsewhere, is not known.
`make gate-sim`, `make xstate`, `make full-rate` and the upset campaign
outside CI were not run. The one-cycle pause after a dropped token was not
simulated, because no receiver test drops a token at the drain.
