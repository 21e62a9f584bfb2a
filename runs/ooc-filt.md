<!-- ==========================================================================
     ooc-filt.md
     Out-of-context timing of the timestamp store and filter
     ========================================================================== -->

# Timestamp store and filter, out-of-context timing

Runs 1 to 7 were made on 2026-12-20 on top of commit 1d191cd with the
rtl/filt sources of that day (not yet committed). Runs 8 to 11 were made
later the same day on the working tree above commit 7799ab6, where run 7's
sources are committed. All runs used yosys 0.69 (`synth_ecp5 -top filt`)
and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--out-of-context --freq 120 --placer static`, default seed). The target is
120 MHz for the 90 MHz core clock. The unit includes its sweep. Runs 8 to
11 were made with

    yosys -p "read_verilog -Irtl/common rtl/filt/filt.v rtl/filt/filt_map.v \
        rtl/filt/filt_ram.v rtl/filt/sweep.v rtl/common/tmr.v rtl/common/secded.v; \
        synth_ecp5 -top filt -json build/filt/ooc-final/filt.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json build/filt/ooc-final/filt.json --freq 120 --placer static \
        --report build/filt/ooc-final/report.json

## 1. Runs

Runs 2 to 7, 9 and 10 each fixed the worst path of the run before. Run 8
added the error report queue and run 11 trimmed its output select. LUT4
counts are logic cells, CCU2C cells hold two LUTs each. The following
table gives every run.

| Run | Change                                      | LUT4   | CCU2C | FF    | EBR | MULT | Fmax (MHz)  |
|-----|---------------------------------------------|--------|-------|-------|-----|------|-------------|
| 1   | first synthesis                             | 15,274 | 1,055 | 3,988 | 50  | 51   | 19.88 FAIL  |
| 2   | explicit block select, no multiplies        | 7,484  | 349   | 3,988 | 50  | 0    | 87.06 FAIL  |
| 3   | division moved into a stage s0 of its own   | 7,782  | 350   | 4,074 | 50  | 0    | 94.46 FAIL  |
| 4   | sweep grant added one cycle later           | 7,773  | 353   | 4,110 | 50  | 0    | 109.99 FAIL |
| 5   | sweep slot paid one cycle later             | 7,945  | 356   | 4,113 | 50  | 0    | 117.76 FAIL |
| 6   | N compared in s8                            | 7,905  | 362   | 4,117 | 50  | 0    | 109.29 FAIL |
| 7   | payment no longer tests the owed count      | 7,958  | 359   | 4,117 | 50  | 0    | 122.70 PASS |
| 7a  | run 7 again on commit 7799ab6               | 7,958  | 359   | 4,117 | 50  | 0    | 122.70 PASS |
| 8   | report queue of slot records                | 8,043  | 365   | 4,137 | 50  | 0    | 117.65 FAIL |
| 9   | head record copied into a register          | 8,194  | 368   | 4,278 | 50  | 0    | 114.03 FAIL |
| 10  | record written from s6                      | 8,449  | 365   | 4,288 | 50  | 0    | 129.63 PASS |
| 11  | one RAM number sum after the class select   | 7,940  | 360   | 4,290 | 50  | 0    | 122.58 PASS |

The 50 EBR are DP16KD cells in 512 x 36 mode (one read and one write port
each), one per block. From run 8 the unit also holds 35 TRELLIS_DPR16X4
cells, the 16 x 140 distributed RAM of the error report queue.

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

Run 7a repeats run 7 on the committed sources and gives the same figures,
so the later runs compare against it directly. Run 8 replaced the
per-class report slots, which lost a report when its class was still
waiting, by a queue of one record per slot. The distributed RAM read of
the head record then fed the class pick and the report registers:

    Info:   clk-to-q  0.40  0.40 Source u_queue_head.copy2_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  8.50 Source err_a_TRELLIS_FF_Q_2.M
    Info: 2.36 ns logic, 6.14 ns routing
    ERROR: Max frequency for clock 'clk': 117.65 MHz (FAIL at 120.00 MHz)

Run 9 copies the head record into a register and picks from that copy.
Its worst path then ran from the repeat test of s5 into the write enable
of the distributed RAM:

    Info:   clk-to-q  0.40  0.40 Source rep_age_TRELLIS_FF_Q.Q
    Info:      setup  0.27  8.77 Source records.0.12$DPRAM_COMB3.WRE
    Info: 2.42 ns logic, 6.35 ns routing
    ERROR: Max frequency for clock 'clk': 114.03 MHz (FAIL at 120.00 MHz)

Run 10 registers the found mask and writes the record from s6, where the
addresses and error types of the slot are already registered. Run 11 sums
the RAM number once after the class select instead of once per class. The
report logic no longer appears in the worst path, which is now in the
neighbourhood map:

    Info:   clk-to-q  0.40  0.40 Source st_x[1]_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.16 Source rd_addr[2]_TRELLIS_FF_Q_39.DI
    Info: 1.84 ns logic, 6.32 ns routing
    Info: Max frequency for clock 'clk': 122.58 MHz (PASS at 120.00 MHz)

The netlist of run 11 holds 96 flip-flops in each copy, the 86 of run 7
and the two 5-bit queue pointers. The LUT4 count moves by several hundred
between runs that change little (runs 9 to 11), so the cost of the queue
cannot be read from one pair of runs. The figures of run 11 against run 7a
are given in the following table.

| Figure            | Run 7a | Run 11 |
|-------------------|--------|--------|
| LUT4              | 7,958  | 7,940  |
| CCU2C             | 359    | 360    |
| TRELLIS_DPR16X4   | 0      | 35     |
| FF                | 4,117  | 4,290  |
| FF per TMR copy   | 86     | 96     |
| Fmax (MHz)        | 122.70 | 122.58 |

## 3. Not checked

Every run was made on the default seed only, and run 11 meets the target
with a margin of 2.1 %. The placement of the three copies in separate
regions is not constrained out of context and was not checked.

## 4. With the image's synthesis

`make ooc-filt SEED=n` synthesizes with `-nowidelut`, as the image does,
which the runs above did not. It was run on seeds 1 to 3 on commit 048e440
and on the tree of commit b906f9a above it, where the filter's RTL is
unchanged and the shared SEC-DED encoder takes its overall parity from the
data alone (Sensor link receiver, out-of-context timing, section 7). The
figures are given in the following table.

| Source       | Seed 1     | Seed 2     | Seed 3     |
|--------------|------------|------------|------------|
| 048e440      | 115.11 MHz | 101.20 MHz | 118.30 MHz |
| working tree | 108.34 MHz | 119.06 MHz | 123.96 MHz |

The filter misses 120 MHz with `-nowidelut` on seed 1 of both sources and
meets it only on seed 3 of the working tree. The spread between seeds is
larger than the difference between the sources, so the encoder change is
not seen in these figures. The worst paths are the filter's own: the sweep's
owed count through the slot choice into the block and class registers on
seed 1, and the pixel address into the view stage on seed 2.

    seed 1  clk-to-q 0.40 0.40 u_sweep.u_owed.copy2_TRELLIS_FF_Q.Q
            setup    0.00 9.23 u_sweep.u_class.copy1_TRELLIS_FF_Q_2.M
    seed 2  clk-to-q 0.40 0.40 own_addr[10]_TRELLIS_FF_Q_8.Q
            setup    0.00 8.40 s6_view_TRELLIS_FF_Q_4.DI

## 5. Sweep and slot choice with the image's synthesis

A fresh run of `make ooc-filt SEED=1` on commit 4c8e685 gave 109.87 MHz.
The worst path no longer ran through the owed count but from the input
crossing's buffer count, through the token's time (the crossing offers a
word in its arrival cycle), the tick subtraction and the two adders of the
grant product into the grant register:

    clk-to-q 0.40 0.40 u_recv.u_count.copy0_TRELLIS_FF_Q.Q
    logic    0.18 3.65 u_recv.out_data_LUT4_Z_16.F          (in_time[5])
    logic    0.33 6.96 ... CCU2C                            (grant product)
    setup    0.00 9.10 u_sweep.u_granted.copy0_TRELLIS_FF_Q_5.M
    2.97 ns logic, 6.13 ns routing

Seeds 2 and 3 of the same commit ended on the same grant register (110.78
and 113.47 MHz).

The tick step is now registered with a flag for the token that made it,
and the grant is formed from that register, so a grant reaches the owed
count two cycles after its token instead of one (Functional Specification,
sections 4.4 and 6). This alone gave 120.74 MHz on seed 1, with the
neighbourhood map next. Three further changes followed the paths of seeds
1 to 3:

- The owed count is cleared in the cycle of a JOIN and in the cycle after
  it. The grant register then no longer waits for the JOIN test of the
  token in the crossing, and the grants of tokens taken just ahead of the
  JOIN are still dropped, as before.
- The payment is netted with the grant off the owed register, so the owed
  sum is one carry chain, and a flag for an owed count above one is kept
  beside the count. The slot decision reads that flag and bit 0 of the
  count instead of a 12-bit compare.
- The wait and clear of a JOIN reach the input and the sweep through a
  flag of their own (`u_busy`). In the runs before this change the clear
  flag was placed, on seeds 1 and 3, beside the write port of the store it
  clears, 2.1 to 2.3 ns of routing away from the slot choice:

      clk-to-q 0.40 0.40 u_clear.copy2_TRELLIS_FF_Q.Q
      routing  2.13 3.58 clear_active (64,24) -> (64,63)
      setup    0.00 8.90 u_sweep.u_class.copy0_TRELLIS_FF_Q_2.M

The flight-table compares of s5 (class, block and address of each of the
five words in flight) are also made one stage early on the same pipeline
values, because the address into the merge was the worst path of seed 2
in section 4. Only the entry select and the priority chain remain in s5.

The figures are given in the following table. Every run is `make ooc-filt
SEED=n`, and LUT4, CCU2C and FF are the yosys statistics.

| Source                        | Seed 1     | Seed 2     | Seed 3     | LUT4  | CCU2C | FF    |
|-------------------------------|------------|------------|------------|-------|-------|-------|
| commit 4c8e685                | 109.87 MHz | 110.78 MHz | 113.47 MHz | 7,945 | 360   | 4,365 |
| tick step registered only     | 120.74 MHz |            |            | 7,954 | 357   | 4,395 |
| tree of commit 7d999d6  | 130.12 MHz | 129.52 MHz | 130.94 MHz | 8,061 | 348   | 4,438 |

The worst paths of the final source are the block select after the EBR
read on seeds 1 and 3 (4.26 ns clock-to-output of the EBR) and the
neighbourhood map on seed 2:

    seed 1  clk-to-q 4.26 4.26 g_class[1].g_block[2].u_ram.mem.0.0.DOB10
            setup    0.00 7.68 s4_raw_TRELLIS_FF_Q_358.DI
    seed 2  clk-to-q 0.40 0.40 st_y[1]_TRELLIS_FF_Q.Q
            setup    0.00 7.72 rd_addr[2]_TRELLIS_FF_Q_18.DI

`make unit-filt` passes on the final source. The extra grant cycle lets
one more token in ahead of the stall that follows a JOIN, and the peak
fill of the rx FIFO stays at 504 entries (Functional Specification,
section 4.4). No CI test fills the rx FIFO to that peak, so this figure is
derived and not measured.

`make -j4 -O test` on the final source passes every target but `top-sim`,
where the case dr3_resets fails the bench's own check that two resets of
each domain land inside a packet. Its second hram reset finds no packet
open, which points to the packets moved by the later grant. The cause is
not traced and the case is not re-timed (tests/known_misses.tsv).

## 6. Token check off the crossing buffer

With the token checks of section 12.4 of the Functional Specification in
place, `make ooc-filt SEED=1` gave 71.42 MHz. The worst path ran from the
head pointer of the crossing receiver through its distributed RAM read,
the kind compares and time correction of the check, the corrected kind,
the COMMIT copy and the TIME range subtraction into the input state,
about 14 ns. The kind compare (at most one bit off a mark code) was
written as `differ & (differ - 1)`, which yosys maps to a carry chain:

    clk-to-q 0.40 0.40 u_recv.u_head.copy0_TRELLIS_FF_Q_2.Q
    logic    0.18 2.15 u_recv.buffer.0.10$DPRAM_COMB1.F
    logic    0.35 4.22 ... CCU2C                            (token.vh kind compare)
    ERROR: Max frequency for clock 'clk': 71.42 MHz (FAIL at 120.00 MHz)

The filter now checks and corrects the token as it leaves the receiver
and holds the result (good flag, corrected kind and time, address fields
and the received check bits) in a two-entry input stage. The receiver is
read only while the stage's spare entry is empty, so its ready comes from
a register and not from the decision. The stage holds both valid flags in
a triplicated register. A token is decided one cycle later than before and
nothing else changes, and the credit scheme of the crossing is untouched.
With the stage alone the worst path still ran from the receiver's head
pointer through the kind compare carry chain, now ending at the stage
register (115.30 MHz). The kind compare is therefore written as seven
equality compares, which gives the same result on all 64 x 64 pairs of
kind and code and maps to LUTs only. The compare is shared by every unit
that checks tokens.

The figures are given in the following table. Every run is `make
ooc-filt SEED=n`, and LUT4, CCU2C, DPR16X4 and FF are the yosys statistics.

| Source                                | Seed 1     | Seed 2     | Seed 3     | LUT4  | CCU2C | DPR16X4 | FF    |
|---------------------------------------|------------|------------|------------|-------|-------|---------|-------|
| with token checks, before this change | 71.42 MHz  |            |            | 8,583 | 392   | 47      | 4,768 |
| input stage only                      | 115.30 MHz |            |            |       |       |         |       |
| tree of commit 468f98a          | 118.15 MHz | 118.25 MHz | 119.05 MHz | 8,625 | 396   | 47      | 4,868 |

The input path no longer appears in the worst path of the final source.
Seed 1 now ends in the error report queue, from the registered ready of
the report interface through the record's remaining-report select into
the triplicated count of lost reports (`u_lost_sec`):

    clk-to-q 0.40 0.40 ready_seen_TRELLIS_FF_Q.Q
    logic    0.18 3.33 several_LUT4_Z_B_LUT4_Z.F
    logic    0.33 6.81 ... CCU2C                            (u_lost_sec sum)
    setup    0.00 8.46 u_lost_sec.copy0_TRELLIS_FF_Q_6.M
    2.73 ns logic, 5.73 ns routing
    ERROR: Max frequency for clock 'clk': 118.15 MHz (FAIL at 120.00 MHz)

Seed 2 ends on the same lost-report count (from `held_record`). Seed 3
ends on the input decision, from the TIME reference through the range
subtraction and the JOIN test into the wait flag:

    clk-to-q 0.40 0.40 u_reference.copy0_TRELLIS_FF_Q_2.Q
    setup    0.00 8.40 u_wait.copy1_TRELLIS_FF_Q.M
    2.69 ns logic, 5.70 ns routing

The unit still misses 120 MHz on every seed, by 0.8 % to 1.5 %. Seeds 2
and 3 ran nextpnr with the make target's options on the netlist of the
seed 1 run. The seeds before this change other than seed 1 were not run. The statistics of the stage-only run were not kept.
`make unit-filt` passes on the final source (14 cases, every record
matches). The check result sits in the input stage for one or two cycles
before it is used, and an upset of the stage's good flag or corrected
time in that window is not detected by the filter itself. The other units
that use the shared kind compare (rx, flick, rate, coder) were not timed
again out of context.

## 7. Report queue, range decision and input stage

On the working tree of branch filtcoder above commit 330d79d, whose filter
sources are those of section 6, `make ooc-filt SEED=1` gave 118.15 MHz, as
in section 6. The first fixes follow the three paths of that section.

The lost counts of the report queue now form both sums from registers,
the count plus the lost record's additions and the same less one, and the
send decision picks one of them after the carry chains. A count is sent
only when it is above zero, so the sum less one never wraps. A JOIN is
taken without the range test, which it never has, so the time compare no
longer reaches the wait and clear flags. The TIME range test compares the
upper 12 time bits with those of the reference and with the same bits plus
one, which are stored in the reference's triplicated register beside it,
and orders the low bytes. The 20-bit subtraction is gone. The reference is
enabled by every good TIME, COMMIT or JOIN and reloads its own value for
one out of range, so the range test reaches it only through its data.

These changes moved the worst paths to the report pick and the input
stage. The RAM number of a picked report was the sum 5 x class + block
after the pick, and it is now a table of constants per class, formed from
the held record beside the pick. The input stage now holds the received
time with the select of the mark's time copy, and the corrected time is
formed after the stage register, where its select stands level with the
reference voter ahead of the range compare. The runs that followed ended
in the neighbourhood map and in the sweep's word pointer. The map's frame
edge tests now come registered from s0, and each class word selects its
one column and one group directly instead of through a priority over the
nine neighbours. The three column residues always differ and the rows of
one group parity all hold the same group, so the select is unique. A SAT
miter of the old and the new map over every input (yosys `sat -prove`)
found no difference, and the same miter with the row select changed fails.
The select also saves about 650 LUT4. The sweep's block and class wrap
tests are kept as nets of their own, so the slot decision enters each
enable in its last LUT. The report pick is written as wide reductions,
because the running OR over the classes had been mapped as a chain that
also carried the free-cycle test of the lost counts, and the four
saturated sums of the lost counts are kept as nets.

The decision itself was then limited by ABC's mapping of the range test
and the take, which put five LUTs between the low-byte carry chain and the
out-of-range flag, and the commit decision into the slot data:

    clk-to-q 0.40 0.40 in_pol_TRELLIS_FF_Q.Q
    logic    0.33 2.94 $nextpnr_CCU2C_19                  (low-byte order)
    logic    0.18 5.89 in_far_LUT4_Z.F
    logic    0.18 7.96 take_LUT4_D_Z_LUT4_Z_1.F
    setup    0.00 8.69 u_sweep.u_tick.copy1_TRELLIS_FF_Q_7.M
    ERROR: Max frequency for clock 'clk': 115.13 MHz (FAIL at 120.00 MHz)

The two upper compares, the kind test, the out-of-range flag, the consume
and the take are now kept as nets (`keep` attributes), so the flag is one
LUT after the compares and the take one LUT after the flag. A COMMIT's kind
and fields are replaced from s0 to s1 on the registered commit flag
instead of at the s0 load, which keeps the commit decision off the slot
data. The outputs are the same in every cycle. Only the s0 register of a
commit slot holds the TIME token's fields one cycle longer, and the map
results of that slot are not used.

The runs are given in the following table. Every run is `make ooc-filt
SEED=n` on the working tree at that step, and LUT4, CCU2C and FF are the
yosys statistics (DPR16X4 stays at 47).

| Step                                             | Seed 1 | Seed 2 | Seed 3 | LUT4  | CCU2C | FF    |
|--------------------------------------------------|--------|--------|--------|-------|-------|-------|
| merged RTL, section 6                            | 118.15 | 118.25 | 119.05 | 8,625 | 396   | 4,868 |
| lost sums, JOIN take                             | 116.62 |        |        | 8,664 | 405   | 4,868 |
| range compare on the reference plus one          | 126.68 | 119.90 | 119.63 | 8,680 | 405   | 4,904 |
| RAM number table                                 | 118.93 | 118.55 |        | 8,673 | 399   | 4,904 |
| time corrected after the stage                   | 115.90 | 113.95 |        | 8,699 | 399   | 4,906 |
| map select, edge flags, wrap nets, pick          | 108.40 |        |        | 8,124 | 399   | 4,910 |
| kept consume, take and flag                      | 121.17 | 116.51 | 126.33 | 8,161 | 399   | 4,910 |
| commit replaced from s0 to s1                    | 115.13 |        | 116.78 | 8,116 | 402   | 4,910 |
| kept range compares (final)                      | 121.29 | 127.21 | 125.22 | 8,185 | 399   | 4,910 |

Figures are in MHz. A variant that formed the neighbour columns and rows
in s0 instead of the direct select reached 122.10 and 120.88 MHz on seeds 1
and 2 at 8,773 LUT4 and was not kept. Between neighbouring steps the same
path moves by more than 10 MHz with the placement, so a step's own gain cannot
be read from one seed.

The final source meets 120 MHz on seeds 1, 2 and 3. Its worst path on seed 1
runs from the held record through the pick's remainder test into the
report queue's head pointer, and on seed 2 from an EBR output through the
block select, a path of the filter before the merge:

    seed 1  clk-to-q 0.40 0.40 held_record_TRELLIS_FF_Q_20.Q
            logic    0.18 5.60 several_LUT4_Z.F
            setup    0.00 8.24 u_queue_head.copy1_TRELLIS_FF_Q_2.M
    seed 2  clk-to-q 4.26 4.26 g_class[9].g_block[4].u_ram.mem.0.0.DOB16
            setup    0.00 7.86 s4_raw_TRELLIS_FF_Q_347.DI

The figures of the merged RTL and the final source are given in the
following table.

| Figure            | Merged RTL | Final  |
|-------------------|------------|--------|
| LUT4              | 8,625      | 8,185  |
| CCU2C             | 396        | 399    |
| TRELLIS_DPR16X4   | 47         | 47     |
| FF                | 4,868      | 4,910  |
| FF per TMR copy   | 207        | 219    |
| Fmax seed 1 (MHz) | 118.15     | 121.29 |
| Fmax seed 2 (MHz) | 118.25     | 127.21 |
| Fmax seed 3 (MHz) | 119.05     | 125.22 |

The 12 added flip-flops per copy are the stored upper reference bits plus
one. The final source is 440 LUT4 smaller, most of it from the map's
direct select.

A testbench outside the project's sets ran the committed filter and the
final one side by side on the same random token stream (marks, far and
backward TIME tokens, flipped kind, time and check bits, RAM upsets of one
and two bits, and long stretches with the report interface not ready) and
compared every output in every cycle. In 5,632,237 cycles with 100,000
tokens, 991 commits, 1,094 reports and 45 lost-count reports no output
differed. The same run with the sum less one of the lost counts
changed to less two fails. `make unit-filt` passes on the final source.

Still open: the margins are 1.1 % on seed 1, 6.0 % on seed 2 and 4.4 %
on seed 3. The seed 1 path and the input stage's check path (the
crossing's count through the buffer read and the parity trees into the
stage, about nine LUT levels) remain within a few tenths of a nanosecond
of the target. Out of context the crossing's link inputs are ports without
timing, so the path of a word offered in its arrival cycle, from the
receiver's link register across the device through the token check into
the stage, is not timed here. The lost-record additions are three bits
wide and count the found words of one slot modulo 8, as the source always
has. The stage now holds the copy select where it held the corrected
time, and an upset of either in the one or two cycles before use is, as in
section 6, not detected by the filter itself. The full image was not
placed with these sources.
