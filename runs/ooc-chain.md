<!-- ==========================================================================
     ooc-chain.md
     Out-of-context timing of the flicker, rate and coder units
     ========================================================================== -->

# Flicker detector, rate controller and coder, out-of-context timing

All runs were made on 2026-12-20 on the working tree above commit 6a5d7d0,
with yosys 0.69 (`synth_ecp5`) and nextpnr-ecp5 0.11.1 (`--85k --package
CABGA756 --speed 8 --out-of-context --freq 120 --placer static`, default
seed). Each unit was read with the shared primitives it uses and nothing
else, for example:

    yosys -p "read_verilog -Irtl/common rtl/coder/coder.v rtl/common/tmr.v \
        rtl/common/secded.v rtl/common/sync.v rtl/common/afifo.v; \
        synth_ecp5 -top coder -json build/chain/coder/coder.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json build/chain/coder/coder.json --freq 120 --placer static \
        --report build/chain/coder/report.json

The target is 120 MHz for the core clock. The coder also holds the read side
of its packet FIFO on the hram clock, whose target is 133 MHz. The `--freq`
option sets 120 MHz for both clocks, so the hram figure is checked against
133 MHz by hand below.

## 1. Result

The table below gives the final figures. Cell counts are from the yosys
statistics and clock figures from nextpnr.

| Unit    | LUT4 | CCU2C | DPR16X4 | FF   | EBR | MULT | core clock         | hram clock |
|---------|------|-------|---------|------|-----|------|--------------------|------------|
| `flick` | 990  | 133   | 0       | 980  | 3   | 0    | 122.09 MHz, PASS   |            |
| `rate`  | 906  | 246   | 0       | 927  | 0   | 0    | 131.72 MHz, PASS   |            |
| `coder` | 3417 | 231   | 30      | 2789 | 6   | 0    | 121.51 MHz, PASS   | 121.36 MHz, FAIL at 133 MHz |

The protected bits were counted in each netlist by the names of the three
copies of every `tmr_reg`. Every instance has three equal copies: 83 bits in
`flick`, 127 in `rate` and 388 in `coder`. The rate unit's products of
rate and dt are shift-and-add adders, and no unit uses a multiplier block.

The final critical paths are the update recurrence of the detector and the
level recurrence of the rate controller, as intended.

    flick: Source e_state_TRELLIS_FF_Q_21.Q ... setup e_state_TRELLIS_FF_Q_27.CE
           2.59 ns logic, 5.60 ns routing
    rate:  Source u_level_p.copy2[1] ... level recurrence
           2.56 ns logic, 5.03 ns routing

The coder's core path is its packet-control recurrence (the size test on
the body length and the open and close decision). Its hram path lies inside
the shared FIFO, from the EBR word through the decoder into the output
queue.

    coder, core: Source u_packet.copy1 ... u_packet.copy1, 2.41 ns logic, 5.82 ns routing
    coder, hram: Source u_fifo.word_c ... u_fifo.queue, 2.03 ns logic, 6.21 ns routing

## 2. Fixes

Each unit failed its first run. The table below gives the figure of the run
that followed each change, in run order.

| Unit  | Change                                                              | core clock |
|-------|---------------------------------------------------------------------|------------|
| flick | First run                                                           | 101.49 MHz |
| flick | Lock decision moved to the write stage, K and fl_en switch there    | 119.42 MHz |
| flick | Interval tests run on both candidate states, bypass select after    | 114.77 MHz |
| flick | Tests as single carry chains on tick-relative bases from stage C    | 116.75 MHz |
| flick | Decision folded into a moved term and a match term                  | 122.09 MHz |
| rate  | First run                                                           | 118.62 MHz |
| rate  | Whole-token test on the level alone, against a precomputed need     | 131.72 MHz |
| coder | First run (CRC as a nested loop)                                    | 88.09 MHz  |
| coder | CRC next state as flat parities of 88 inputs                        | 87.09 MHz  |
| coder | FIFO room test registered one state ahead, byte window as a shift   | 100.18 MHz |
| coder | Room limit precomputed, assembled word left unprotected             | 112.59 MHz |
| coder | Body-range test one stage early, decoder flags registered           | 122.85 MHz |
| coder | Same source on the afifo with a registered read path                | 101.18 MHz |
| coder | Delta compares as equalities, codes formed after the register       | 104.56 MHz |
| coder | First code selected in the assembly stage, reset-loss sums added    | 74.99 MHz  |
| coder | Reset-loss sums behind two register stages                          | 113.49 MHz |
| coder | Deltas registered before the code choice, hram inputs registered    | 121.51 MHz |

In the detector the one-cycle recurrence is the update of a region that the
previous token also touched. Its first form had two carry chains in series
(the age, then its compare with P + tol) followed by the lock decision.
Moving the lock decision one stage later and turning every interval test
into one chain on a base that does not depend on the region state removed
one chain and three LUT levels. The aged case compares P against limits
precomputed from tol.

In the coder the long paths came from logic placed after status that is
itself deep: the FIFO level (a Gray decode and a subtraction inside the
FIFO), the SEC-DED decoders, and the packet decision in the control stage.
Each was cut by a register or by precomputing the value a state earlier.
The extra registers cost no throughput: a full packet is still copied in 47
to 51 cycles, which the four packet slots absorb (Functional Specification,
section 9.3).

## 3. Not met or not checked

The coder does not meet the 133 MHz target of the hram clock. The path is
the shared FIFO's read side and needs a change there.

The coder's 3,417 LUT4, 231 carry cells and 30 LUT-RAM cells exceed the
3,000 LUTs of the requirement's estimate by about 14%. About 400 LUTs are the
voters of 388 protected bits. The reset-loss sums added about 200 and the
extra register stages of the last row about 120. The detector (990 + 133)
and the rate controller (906 + 246) are well inside their estimates of
3,500 and 1,500.

The hram-clock figure of the coder is the read path of the shared `afifo`,
from its EBR through the SEC-DED decoder into its output queue, with no
logic of the coder on it. Timing of the whole chain in place, with the TMR
regions of the floorplan, was not run here.

## 4. Coder with the image's synthesis

`make ooc-coder SEED=n` synthesizes with `-nowidelut`, as the image does,
which the runs above did not. It was run on seeds 1 to 3 on commit 048e440
and on the tree of commit b906f9a above it. The coder's RTL is the same
in both. The working tree's shared FIFO registers its empty flag and keeps
the two outcomes of its full test apart, and its SEC-DED encoder takes the
overall parity from the data alone (the ring and receiver records,
section 7). `--freq 120` sets both clocks, so the hram figure is checked
against 133 MHz by hand. The figures are given in the following table.

| Source       | core, seeds 1 / 2 / 3 (MHz) | hram, seeds 1 / 2 / 3 (MHz) |
|--------------|-----------------------------|-----------------------------|
| 048e440      | 118.11 / 115.73 / 119.83    | 133.16 / 142.90 / 134.93    |
| working tree | 112.33 / 119.25 / 124.29    | 154.73 / 132.17 / 144.82    |

The core clock misses 120 MHz with `-nowidelut` on every seed of the
committed source and on seeds 1 and 2 of the working tree. The worst core
path is the packet-control recurrence of section 1 on both seeds, so the
shift between sources is placement. The hram clock meets 133 MHz on every
seed of the committed source by 0.1 to 7 %, and on seeds 1 and 3 of the
working tree, where seed 2 misses it by 0.9 %.

    seed 1  clk-to-q 0.40 0.40 u_packet.copy0_TRELLIS_FF_Q_8.Q
            setup    0.00 8.90 u_packet.copy0_TRELLIS_FF_Q_69.M

The hram path of seed 2 runs inside the shared FIFO, from its read reset
through the up and valid flags and the pop into the output queue count.
The host's link clock is limited by the same path in its telemetry FIFO
(Host link, out-of-context timing, section 7).

## 5. Coder packet control with the image's synthesis

The worst core path of the coder on the working tree above commit 4c8e685
ran from the body length through its size compare into the close decision
and on into the packet state. On seed 1 it ended in the run flag, on
seed 2 in the word count, where the late write decision also entered a
carry chain as the carry input:

    seed 1  clk-to-q 0.40 0.40 u_packet.copy1_TRELLIS_FF_Q_43.Q  (body_bytes[3])
            logic    0.35 2.63 size_close ... CCU2C (8-bit compare)
            setup    0.00 8.15 u_packet.copy0_TRELLIS_FF_Q_32.M
    seed 2  clk-to-q 0.40 0.40 u_packet.copy0_TRELLIS_FF_Q_12.Q  (body_bytes[1])
            logic    0.35 6.57 write_word ... CCU2C (word + write_word)
            setup    0.00 8.41 u_packet.copy0_TRELLIS_FF_Q_57.M

The size test is now held in the packet state as three flags, one for
each code length of 1, 2 and 5 bytes, each set when the body length is
above 240 less that length. The flags are formed from the appended length
beside the decision and cleared when a packet opens, so the decision reads
one flag chosen by the code kind instead of an 8-bit compare. The word
count takes the incremented count or the old one by the write decision,
which keeps that decision out of the carry chain. The packet state grows
from 71 to 74 protected bits, and the length register of the control stage
(`m_limit`) is gone.

The remaining worst path is the packet decision itself, ten LUT levels
with the voter, of which 6.1 ns is routing. The runs were made with `make
ooc-coder SEED=n`. The figures are given in the following table.

| Source                        | Seed 1     | Seed 2     | Seed 3     | LUT4  | CCU2C | FF    |
|-------------------------------|------------|------------|------------|-------|-------|-------|
| commit 4c8e685                | 122.64 MHz | 118.84 MHz | 124.60 MHz | 2,714 | 157   | 1,952 |
| tree of commit 7d999d6  | 122.68 MHz | 121.60 MHz | 127.57 MHz | 2,717 | 161   | 1,956 |

LUT4, CCU2C and FF are the yosys statistics of the synthesis. Seeds 1 and
2 of the working tree were run before two new declarations were folded
into existing lines and a comment shortened, which leaves the logic as it
is, and seed 3 on the final text. The coder
meets 120 MHz on all three seeds, by 1.3 % on seed 2. `make unit-coder`
passes on the final source. Its outputs hold 23 packets with bodies of
236 to 240 bytes, within one code of the limit, which points to size
closes. The closes by kind were not counted.

## 6. Coder packet control after the token checks

On the working tree of branch filtcoder above commit 330d79d, where the
coder checks its input tokens (Functional Specification, section 12.4),
`make ooc-coder SEED=1` gave 118.81 MHz. The worst path ran from the run
length in the packet state through the extend test (`run_len != 63`), the
size close and the open decision into the packet state, ten LUT levels
with the voter:

    clk-to-q 0.40 0.40 u_packet.copy0_TRELLIS_FF_Q_11.Q       (run_len[0])
    logic    0.18 1.98 run_active_LUT4_D_Z_LUT4_Z.F
    logic    0.18 4.38 size_close_LUT4_Z.F
    logic    0.18 5.78 do_open_LUT4_Z.F
    setup    0.00 8.42 u_packet.copy1_TRELLIS_FF_Q_59.M
    ERROR: Max frequency for clock 'clk': 118.81 MHz (FAIL at 120.00 MHz)

The kind tests of the control stage, which the token checks had turned
into one-bit-off compares of the mark codes, are now made a stage early
and registered as four flags (event, LOST, JOIN and COMMIT) in place of
the 6-bit kind. The run flag now drops when a run reaches 63 bytes, which
the extend test used to check against the run length, so extend reads
the flag alone. The packet state keeps its 74 protected bits.

The figures are given in the following table. Every run is `make
ooc-coder SEED=n`, and LUT4, CCU2C and FF are the yosys statistics
(DPR16X4 stays at 14 and EBR at 2).

| Source              | Seed 1     | Seed 2     | Seed 3     | LUT4  | CCU2C | FF    |
|---------------------|------------|------------|------------|-------|-------|-------|
| merged RTL          | 118.81 MHz | 128.70 MHz | 131.48 MHz | 2,827 | 161   | 1,981 |
| working tree        | 131.94 MHz | 128.12 MHz | 125.13 MHz | 2,810 | 161   | 1,979 |

The merged RTL missed on seed 1 only. The coder now meets 120 MHz on all
three seeds, by 4.3 % on seed 3, which lost 6.35 MHz against the merged
RTL while seed 1 gained 13.13 MHz. Its worst paths end in the descriptor register of the copy on seed 1 and in
the packet state on seeds 2 and 3:

    seed 1  clk-to-q 0.40 0.40 desc_q_TRELLIS_FF_Q_19.Q
            setup    0.00 7.58 u_cp_desc.copy0_TRELLIS_FF_Q_18.M
    seed 3  clk-to-q 0.40 0.40 u_packet.copy2_TRELLIS_FF_Q.Q
            setup    0.00 7.99 u_packet.copy1_TRELLIS_FF_Q_40.M

A testbench outside the project's sets ran the committed coder and this
one side by side on the same random token stream (runs of up to 100
neighbours on a row, marks, flipped kind, time and check bits, body and
descriptor RAM upsets, random FIFO levels, resets and read error
requests) and compared every output in every cycle. In 490,176 cycles
with 300,000 tokens, 6,035 packets and runs up to the 63-byte limit no
output differed. The same run with the run flag dropped at 62 instead of 63 fails. `make unit-coder`
passes. The rows of the planted-fault table on the coder's moved lines
are void, and rows 32 to 35 plant the same faults on their new lines.

## 7. Coder reset-loss path on the board reset

`make ooc-coder SEED=n` on 74f11c6, whose reset-loss hand-out to
DROP_RESET is on the board reset. Seed 1 gave 112.8 MHz against 120
(missed), seeds 2 and 3 133.3 and 121.5. Seed 1's path is the packet
state of section 6 (the open packet's last flag through the flush and
extend decisions into the packet register, 10 LUT levels, 8.87 ns, 6.67 ns
routing), which the change does not touch; on 79d71bb the same seed gave
129.5. In the full image on the same RTL core_clk met on four seeds
(pnr-full.md, tenth attempt).
