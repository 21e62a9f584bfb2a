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

