# Ring timing and packing

All runs below were made on 2026-12-20 from the working tree, with yosys 0.69
and nextpnr-ecp5 0.11.1. Synthesis follows the image flow: `read_verilog
-defer`, `hierarchy -top ring`, `proc`, `setattr -set keep 1 t:$adff` and
`synth_ecp5 -top ring -nowidelut`. The out-of-context runs place and route
with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 133 --placer static --seed 1`. nextpnr packs ODDRX1F cells only on
pin-constrained PIOs, so in these runs the three cell types of the pins are
replaced by soft models (two flip-flops for an ODDRX1F, a gate for BB) and
the pin paths are timed only in the pinned runs of section 2.

## 1. Packing on the real pins

The ring was wrapped in a small top level that drives its packet and link
ports from registered pseudo-random sources, folds its outputs into four
probe pins in bank 0, and takes its clocks from the two PLLs of the image.
The HyperRAM lines of the image's pin constraints are copied in unchanged
(26 lines, bank 4, LVCMOS18). The oscillator is declared at 33.333 MHz, so
the derived hram, link and capture clocks sit at the 133 MHz target and
core at 120 MHz. The check is `nextpnr-ecp5 ... --lpf <wrapper lpf>
--pack-only`.

| RTL                          | Pack result                                                                              |
|------------------------------|------------------------------------------------------------------------------------------|
| IDDRX1F on cap_clk per DQ    | `ERROR: IOLOGIC 'u_ring.u_phy.g_dq[7].u_pad$IOL' has conflicting clocks 'hram_clk' and 'cap_clk'` |
| Capture in fabric flip-flops | packs: 19 TRELLIS_IO, 11 SIOLOGIC (8 DQ, CS#, CK, CK#), 2 EHXPLLL, 4 DP16KD              |

An I/O logic block has one clock, and the DQ pins carry their ODDRX1F on
hram_clk. DQ and RWDS are now sampled on both edges of cap_clk in fabric
flip-flops, and the falling-edge sample is moved to the next rising edge,
which keeps the exact IDDRX1F timing. The smoke test gives the same trained
phase (23 of 64) and the same link output as before.

## 2. Pinned place and route

The wrapper was placed and routed in full (`--placer static --seed 1`), which
times the HyperRAM pin cells and the capture flip-flops.

| Run | RTL                 | hram_clk   | link_clk   | cap_clk    | core_clk (120) |
|-----|---------------------|------------|------------|------------|----------------|
| P1  | after run 1 below   | 70.97 MHz  | 128.24 MHz | 144.47 MHz | 182.18 MHz     |
| P4  | after run 4 below   | 81.55 MHz  | 133.94 MHz | 173.22 MHz | 204.67 MHz     |
| P5  | after run 5 below   | 86.72 MHz  | 121.26 MHz | 144.36 MHz | 143.84 MHz     |
| P5C | run 5, capture held | 87.25 MHz  | 135.32 MHz | 162.13 MHz | 176.90 MHz     |
| P7C | run 7F, capture held | 97.24 MHz | 136.13 MHz | 190.62 MHz | 180.05 MHz     |

The pad-to-flip-flop routing of the read capture is not a constrained path.
P1 reports its largest value, and P5 was run with the detailed net report,
which gives every one of the 18 sample flip-flops.

    P1  Max delay <async> -> posedge cap_clk : 3.97 ns  (dq_in[6] (107,95) -> (86,69), 2.90 ns routing)
    P5  dq_in[0..7] 2.87 to 3.81 ns, rwds_in 2.04 to 2.26 ns, spread 1.77 ns

The placer pulls the capture flip-flops about 25 tiles into the fabric, so
1.77 ns of the 5 ns bit time is skew between the pins, and RWDS, which
frames the words, arrives first.

Run P5C (2026-12-20) holds the 18 sample flip-flops beside their pads
with a pre-place script. For each pad it reads the site that the LOCATE
line set (the BEL attribute of the pad cell), makes a box one tile either
side of the pad column in the two rows above it, and constrains both
samples of that pin to the box (`ctx.createRectangularRegion`,
`ctx.constrainCellToRegion`). nextpnr 0.11.1 accepts it, and the script
stops with an error when it does not find all nine pads and 18 flip-flops
(seen once, when it first looked the pads up by port name). The
flip-flops were placed at X100 to X110, Y92 to Y93, so one of them
(hr_dq[6] rising) lies one row outside its box.

    P5   dq/rwds pad to sample: min 2.04 ns  max 3.81 ns  spread 1.77 ns
    P5C  dq/rwds pad to sample: min 0.65 ns  max 0.99 ns  spread 0.34 ns
    P7C  dq/rwds pad to sample: min 0.65 ns  max 0.99 ns  spread 0.33 ns

The other clocks of P5C moved with the placement. The capture path is
still not a constrained path, so these figures come from the detailed net
report and must be read again after every full-image run.

## 3. Out-of-context runs

The table gives the routed figures at 133 MHz. Run 0 is the ring before any
change in this record.

| Run | Change                                         | hram_clk  | link_clk   | cap_clk    | core_clk   | COMB  | FF    |
|-----|------------------------------------------------|-----------|------------|------------|------------|-------|-------|
| 0   | none                                           | 65.13 MHz | 115.19 MHz | 139.86 MHz | 178.79 MHz | 6,561 | 4,505 |
| 1   | capture flops, burst plan, capture push stage  | 71.68 MHz | 110.57 MHz | 123.49 MHz | 260.21 MHz |       |       |
| 2   | burst stop registered at start                 | 79.71 MHz | 134.79 MHz | 144.13 MHz | 230.57 MHz |       |       |
| 3   | counter events registered, link room flag      | 87.37 MHz | 131.08 MHz | 127.21 MHz | 206.23 MHz |       |       |
| 4   | stop values planned, tail counter, push mux    | 86.95 MHz | 116.27 MHz | 177.02 MHz | 208.29 MHz | 6,483 | 5,228 |
| 5   | registered data window and link-up flag        | 86.39 MHz | 136.86 MHz | 162.15 MHz | 187.97 MHz | 6,420 | 5,234 |
| 6   | read unpacker on registered decisions          | 96.02 MHz | 148.26 MHz | 183.89 MHz | 215.75 MHz | 6,557 | 5,535 |
| 7   | controller flags one cycle ahead               | 98.23 MHz | 130.84 MHz | 170.85 MHz | 215.24 MHz | 6,654 | 5,685 |
| 7F  | run 7 logic, final source                      | 95.01 MHz | 151.63 MHz | 181.79 MHz | 217.82 MHz | 6,652 | 5,685 |

hram_clk, the target of this work, is still short of 133 MHz. link_clk moves
between 110 and 141 MHz from run to run with the same FIFO logic, so its
figure is placement noise around a path that has no margin (section 4).

### Run 0

    ERROR: Max frequency for clock 'hram_clk': 65.13 MHz (FAIL at 133.00 MHz)
    ERROR: Max frequency for clock 'link_clk': 115.19 MHz (FAIL at 133.00 MHz)

The hram_clk path ran from the fetch pointer's voter through the unit
count to the ring end, the minimum against the units available, the 16-unit
cap and the wrapped fetch add, 15.35 ns of carry chains in one cycle.

### Run 1

The next write and read bursts are now planned two cycles ahead into
triplicated registers: the room and near-end flags, the distance to the ring
end, the available units, the word addresses (9 x unit) and the burst
lengths. A start only selects. The write commit moved to one cycle after the
last data word, three cycles before the bus goes idle, so the plan is
current at every start, and no burst starts for two cycles after a read
flush. The room test became "16 units free" so that it no longer depends on
the staged packet. The wrapped add forms both sums at once. The capture
FIFO write gained a register stage.

    ERROR: Max frequency for clock 'hram_clk': 71.68 MHz (FAIL at 133.00 MHz)
    from u_ctrl.u_x_words.copy0 to u_count.g_head[0].u_in_ev.copy1 via ring_ctrl.v t_last, w_end, lvl_n

The new path ran from the burst length through the end-of-data compare to
the write commit and into the event counters.

### Run 2

The end of the data phase (t_stop) is stored at the burst start, and the
commit is taken from a registered flag one cycle after it.

    ERROR: Max frequency for clock 'hram_clk': 79.71 MHz (FAIL at 133.00 MHz)
    from u_ctrl.u_x_phase.copy0 to u_count.g_head[0].u_in_ev.copy0 (12.55 ns)

The write commit still fed three chained 18-bit adds of the held count.

### Run 3

The counter module registers its event inputs in triplicated registers
before summing, and every sum is arranged as two carry chains at most. The
unpacker's use of the link FIFO's ready, whose full compare is slow, was
replaced by a registered "at most 500 of 512 words" flag, which is safe
because a read burst starts only with room for all its words.

    ERROR: Max frequency for clock 'hram_clk': 87.37 MHz (FAIL at 133.00 MHz)
    from u_ctrl.u_x_phase.copy1 to u_ctrl.u_t_stop.copy0 (11.44 ns): x_done, training start, start_words + T_DATA

### Run 4

The stop time of each planned burst is computed in the plan, a three-bit
tail counter replaces the compares of t with t_stop + k, and the capture
counter's increment is formed beside the push decision.

    ERROR: Max frequency for clock 'hram_clk': 86.95 MHz (FAIL at 133.00 MHz)
    from u_ctrl.u_t.copy1 to u_ctrl.u_ser_u.copy2 (11.50 ns): data window compare, prefetch, ser_u + 1
    P4: from u_link_fifo.u_rgray_sync reset flop to u_ctrl.u_ahead (12.26 ns): link up, rewind

### Run 5

The write data window is registered a cycle ahead, and the rewind at a link
reset acts on a registered copy of the link FIFO's up flag. A read starts
only while both the flag and the FIFO are up.

    ERROR: Max frequency for clock 'hram_clk': 86.39 MHz (FAIL at 133.00 MHz)
    from u_read.u_remaining.copy0 to u_ctrl.u_ahead.copy0 (11.58 ns): unpacker end of packet, read commit, ahead
    P5: from the capture FIFO's peer synchronizer through the read word valid to u_read.u_unit_addr (11.53 ns)

Runs 3 to 5 gave the same hram_clk figure, 86 to 87 MHz, with the worst
path moving from the controller into the read unpacker. The best figure is
87.37 MHz (run 3), 65 % of the target and short of the real 100 MHz clock.

### Run 6

Run 5 was repeated first from an untouched copy of the source and gave
the same figures (86.39 MHz). The read unpacker was then rebuilt so that
each decision comes from registered state. A half is taken only while
fewer than seven bytes wait, which makes emit and take exclusive and
removes the emit credit from the take test. The byte shifter is steered
by an unprotected copy of the byte count, and bytes past the count are
cleared on the way out instead of on the way in. The SEC-DED check of a
half is split into a syndrome stage and a correction stage, a header is
judged one cycle after it is decoded, every pipeline stage loads only
while the next one was empty, and the bus word input, the link FIFO
write, the commit and the flush are registered.

    ERROR: Max frequency for clock 'hram_clk': 96.02 MHz (FAIL at 133.00 MHz)
    from u_ctrl.u_t.copy0 to u_ctrl.u_ser_u.copy0 (10.41 ns): t, end of burst, mode, start, ser_u

The link words of all eleven smoke cases are identical to run 5, word for
word.

### Run 7

The controller's end of burst (tail and drain count), end of write data,
wait counter limits, training step and window compares, the write's last
burst test and the read pointer update were each registered a cycle
ahead. The read start is passed to the unpacker one cycle late, and the
fetch pointer and ahead count then move by the burst as it was planned at
the start.

    ERROR: Max frequency for clock 'hram_clk': 98.23 MHz (FAIL at 133.00 MHz)
    from u_input.u_cur.copy0 to u_input.acc (10.18 ns): head select, word pick, byte shifter
    7F: from u_input.u_drain_slot.copy0 to u_ctrl.u_plan_counts (10.52 ns): slot length, ring-end choice, x9

Run 7F is the same logic after a withdrawn attempt was taken out again,
and its placement gives 95.01 MHz. The smoke link words are again
identical to run 5, and training ends at the same phase and time.

### Withdrawn attempt

A third register stage was tried in the burst plan (the slot length less
the units written, and the ring-end compares), with the start permissions
registered as well. It was withdrawn before timing. The new slot's
length then reached the plan one cycle after its ready flag, so the first
burst of a packet could be planned with the previous slot's length, and
the smoke case with a double error at read 1600 failed because the
shifted bursts put the error into packet data instead of a header.

## 4. Second pass (runs 7R to 14)

These runs use the same flow and options as section 3, from snapshots of
the source taken before each run, and each was also placed with seeds 2
and 3 where the table gives three figures. Runs 7R to 11 were built with
the shared FIFO before its read decode was split, and runs 7N and 12 to
14 with the split FIFO, so run 7N is the reference for the final source.
The hram_clk column lists seed 1, 2 and 3, and the other clocks are those
of seed 1. COMB and FF are the
packed TRELLIS_COMB and TRELLIS_FF counts, and every run has 4 DP16KD.

| Run | Change                                          | hram_clk (seeds 1/2/3)       | link_clk   | cap_clk    | core_clk   | COMB  | FF    |
|-----|-------------------------------------------------|------------------------------|------------|------------|------------|-------|-------|
| 7R  | run 7F source, placed again                     | 108.93 / 97.44 / 103.15 MHz  | 137.49 MHz | 155.57 MHz | 236.52 MHz | 6,651 | 5,685 |
| 7N  | run 7F source on the split FIFO                 | 103.22 / 96.31 / 86.67 MHz   | 149.84 MHz | 185.22 MHz | 239.35 MHz | 6,737 | 5,782 |
| 8   | intake split, plan from tables, drain registers | 105.92 MHz                   | 145.31 MHz | 159.85 MHz | 242.95 MHz | 6,775 | 5,971 |
| 9   | slot words stored, commit flag, carry-save      | 107.98 / 114.55 / 102.18 MHz | 131.39 MHz | 167.73 MHz | 200.16 MHz | 6,817 | 6,019 |
| 10  | start for both late flags, wrap difference      | 104.18 / 102.81 MHz          | 142.61 MHz | 175.16 MHz | 185.46 MHz | 6,879 | 6,097 |
| 11  | start halves kept apart, x_done from x_end      | 109.03 / 102.57 MHz          | 126.61 MHz | 155.01 MHz | 242.37 MHz | 7,030 | 6,097 |
| 12  | read count down, stop and window a cycle ahead  | 110.45 / 108.34 MHz          | 134.46 MHz | 171.59 MHz | 208.59 MHz | 7,062 | 6,200 |
| 13  | x_pass out of the start bundle (final)          | 119.03 / 117.48 / 112.37 MHz | 131.84 MHz | 178.09 MHz | 206.44 MHz | 7,071 | 6,200 |
| 14  | start selected after the hold value (withdrawn) | 109.09 / - / 98.61 MHz       | 133.48 MHz | 159.03 MHz | 214.96 MHz | 6,843 | 6,200 |

Run 7R shows the size of the placement noise. The run 7F source gives
95.01 MHz in section 3 and 108.93 MHz here on the same seed, where only
the file paths recorded in the netlist differ, and 97.44 and 103.15 MHz
on seeds 2 and 3. A change is therefore judged on more than one seed.

    7N: from u_input.u_drain_slot to u_ctrl.u_plan_counts (9.69 ns), the path of run 7F
    7N seed 2: from u_ctrl.u_x_phase to u_ctrl.u_ser_u (10.38 ns)

### Run 8

The intake packer now decides from its byte counts alone. The popped word,
its byte mask, the emit and restart flags and the shift count are
registered, and the 112-bit accumulator and the staging write follow one
cycle later, steered by the registered count. The staging write still
lands at least two cycles before the controller can read the slot. The
drain slot's ready flag, length and metadata are held in registers of
their own, loaded with the values that the slot will have in the next
cycle, so a new slot's length always arrives with its ready flag and the
plan reads no slot mux. The plan's second stage takes the bus words and
stop times of the three read candidates and of a burst to the ring end
from registered tables on five pointer bits, and the rest of a split
packet from the slot's stored word count less a running count of words
written, so no multiply follows a carry chain.

    ERROR: Max frequency for clock 'hram_clk': 105.92 MHz (FAIL at 133.00 MHz)
    from u_input.u_acc_n.copy2 to u_input.u_drain.copy1 (9.44 ns): meta write, slot mux, x9 of the new length

### Run 9

Each slot stores its word count (9 x units) beside its length, so the
drain registers load it without an adder. The write commit is one
registered flag (stop, write, not training and last part, a cycle ahead).
The level and ahead counts add one step and subtract another through a
carry-save stage into a single carry chain, and the wrapped pointer add
takes the step less the ring size from a table.

    ERROR: Max frequency for clock 'hram_clk': 107.98 MHz (FAIL at 133.00 MHz)
    from u_link_fifo.u_rgray_sync reset flop to u_ctrl.u_x_addr (9.26 ns): link up, read start, address mux
    seed 2: from u_read.u_commit_info to u_ctrl.u_rd (8.73 ns): commit units, difference table, wrapped add

### Run 10

The burst start is formed for both values of the two late inputs (the
link FIFO's up flag and the unpacker's busy flag), which then only select.
The unpacker sends the packet's units less the ring size with each commit,
and the write side keeps the slot's difference in a register, which is
exact because the length is steady from the ready flag to the commit.

    ERROR: Max frequency for clock 'hram_clk': 104.18 MHz (FAIL at 133.00 MHz)
    from u_read.u_in_valid to u_ctrl.u_x_addr (9.60 ns): busy, late flags folded back into the start logic

Synthesis merged the two halves again, so the late flags still passed
five LUTs.

### Run 11

Keep attributes hold the two halves apart and the late-flag AND on its
own, and the end of a burst is taken straight from its registered flag
(x_end is set only in the last cycle of a write's bus phase or a read's
drain). The read timeout compare adds one to the top three bits of the
stop time instead of a 9-bit add.

    ERROR: Max frequency for clock 'hram_clk': 109.03 MHz (FAIL at 133.00 MHz)
    from u_ctrl.u_rx_count to u_ctrl.u_t (9.17 ns): words received, end of read, t reset, start halves

### Run 12

The received-word count runs down from the burst length, so the end tests
are compares with 0 and 1 instead of an increment and a compare. The bus
stop and the read window test are registered a cycle ahead, the window
with an x_end term because a training burst can start in the cycle that
ends the last one. Without the term the window would open for one cycle
at the start of the next training read, before any data arrives.

    ERROR: Max frequency for clock 'hram_clk': 110.45 MHz (FAIL at 133.00 MHz)
    from u_capture.u_fifo.u_head to u_ctrl.u_x_pass (9.05 ns): capture word, training compare, pass flag, start halves
    seed 2: from u_ctrl.u_link_seen to u_ctrl.u_x_addr (9.23 ns): read permission, start halves

### Run 13

x_pass is read only in training, so a run start no longer loads it and it
leaves the start bundle.

    ERROR: Max frequency for clock 'hram_clk': 119.03 MHz (FAIL at 133.00 MHz)
    from u_capture.u_fifo.u_count to u_ctrl.u_rx_left (8.40 ns): capture valid, word taken, hold value, start halves
    seed 2: from u_ctrl.u_x_phase to u_ctrl.u_ser_u (8.51 ns): sequencer, hold value, start halves
    seed 3: from u_ctrl.u_rx_left to u_ctrl.u_x_pass (8.90 ns): words left, take decision, pass flag

### Run 14

The kept halves put two LUTs after every hold value. The start bundle is
now chosen first (write or read) and then selected against the hold value
by one kept start flag, so a hold value passes one LUT and the late flags
two.

    ERROR: Max frequency for clock 'hram_clk': 109.09 MHz (FAIL at 133.00 MHz)
    from u_link_fifo.u_rgray_sync reset flop to u_ctrl.u_x_phase (9.17 ns): link up, late flags, start flag, hold logic
    seed 3: 98.61 MHz, from the same flop to u_ctrl.u_x_units (10.14 ns)

Synthesis merged the hold logic with the final select, so the start flag
met four LUTs again, and both seeds came out below run 13. The change was
withdrawn, and run 13 is the final source. Runs 10, 11 and 14 are three
attempts on the same start path. The first two each moved the worst path
elsewhere, and the third lost ground.

### 4.1 Equivalence check

Every run above was checked with the ring testbench's eleven cases, which
must all pass with link words identical to a reference, and with a trace
of the HyperRAM pins (CS#, DQ and RWDS on both clock edges) and of the
packet FIFO pops, sampled a quarter period after each hram_clk edge, which
must match the reference cycle for cycle.

The shared asynchronous FIFO gained a register stage in its read decode
during this pass (between runs 11 and 12), which moves the ring's capture
and link FIFO timing by a cycle. Runs 8 to 11 were built on the earlier
FIFO and matched the earlier references word for word and cycle for
cycle. Both references were then made again from the run 7F source on the
new FIFO, and runs 12 to 14 and the final source match them in all eleven
cases on both traces. The testbench's valid and ready patterns now draw
from random streams with their own seeds, so the stimulus no longer
depends on the order in which the simulator wakes blocks. With the
earlier testbench and the new FIFO, the run 7F source and the final
source give identical link words in all eleven cases, and both fail the
double error case, whose error now falls in packet data instead of a
header (as in the withdrawn attempt of section 3).

Two planted faults were run to see the checks fail.

| Fault planted                                 | Cases   | Link words | Port trace |
|-----------------------------------------------|---------|------------|------------|
| CS# held one cycle longer after each burst    | 11 pass | identical  | 0 of 11    |
| write burst ends one cycle later              | 10 pass | 0 of 11    | 0 of 11    |

Three other faults left all three checks unchanged: the two calm cycles
after a read flush shortened to one, the link room limit lowered from 456
to 400 words, and the window flag without its x_end term. No case starts
a burst in those cycles, fills the link FIFO that far, or has data on the
bus in the first cycle of a training read, so these rules rest on the
reasoning in section 10.4 of the Functional Specification. The ring's
protocol is unchanged (the port trace is the same cycle for cycle), so
the Murphi model was not run again.

## 5. What is still open

hram_clk reaches 112.37 to 119.03 MHz out of context on seeds 1 to 3
(run 13), up from 86.67 to 103.22 MHz for the run 7F source with the same
shared FIFO and seeds (run 7N). It is above the real 100 MHz clock on
every seed but short of the 133 MHz target, so the target stays open. The
three paths named after run 7F are closed: the intake packer, the plan's
second stage and the pointer adds after a write commit no longer appear
among the worst paths, and no path is longer than 8.9 ns. The paths left
are all in the controller's sequencer, each about 8.4 to 8.9 ns:

1. The training pass flag, from the received-word count or the capture
   FIFO word through the take decision and the pattern compare (run 13
   seed 3, run 12 seed 1).
2. The received-word count and the capture FIFO's valid flag through the
   take decision into the hold value and the start select (seed 1).
3. The sequencer phase through the hold value into the start select
   (seed 2), and the link FIFO's up flag through the late-flag select
   (runs 10 and 14).

The next step is to register the training compare and the take decision
a cycle ahead, as was done for the bus stop, which also shortens the hold
value. link_clk clocks only the read side of the shared FIFO in the ring.
It gives 131.84, 147.60 and 131.01 MHz on seeds 1 to 3 of run 13 and
149.84 and 144.47 MHz in run 7N with the same FIFO logic, and its worst
path runs from the read Gray pointer to its binary copy inside that FIFO.
The figure moves with placement around that path, and a register stage
there, in the shared FIFO, is the fix. The pinned wrapper of section 2
was not placed again in this pass.

The top-level CI set was run on the run 13 source (`run_tests.py top
--jobs 2`, 2026-12-20). Nine runs pass. The upset campaign fails one
check: a corrected word of the link FIFO reports to no RAM identifier,
because the ring leaves that FIFO's corrected and uncorrectable flags
unconnected, as it has since run 0. The flags are in the link domain and
need a crossing, a RAM identifier and a word address before they can be
reported.

The final netlist packs into 7,071 TRELLIS_COMB and 6,200 TRELLIS_FF with
4 DP16KD, against 6,737 and 5,782 for run 7N. The added flip-flops are
the drain slot and plan registers, the intake stage, the running word
count and the ring-size differences, most of them triplicated.

## 6. Where the LUTs go

The following table splits the run 4 netlist (6,061 LUT4 equivalents, a
carry cell counted as two, against 6,483 TRELLIS_COMB after packing) by
block. Protected bits are the triplicated registers, each with three
flip-flops and at least one voter LUT.

| Block                    | LUTs  | FF    | Protected bits | Main users                                                        |
|--------------------------|-------|-------|----------------|-------------------------------------------------------------------|
| Controller (ring_ctrl)   | 1,665 | 1,373 | 360            | pointers, burst plan, training search, 144-bit write serializer   |
| Read path (ring_read)    | 1,242 | 727   | 86             | 112-bit unpacker with byte shifters, 72-bit SEC-DED decoder (181) |
| Counters (ring_count)    | 1,240 | 1,369 | 369            | eight 32- and 18-bit event sums, two 32-bit error counts, status  |
| Intake (ring_input)      | 811   | 346   | 78             | 112-bit packer with byte shifter, SEC-DED encoder (81)            |
| Link FIFO                | 544   | 561   | 93             | 69-bit SEC-DED decoder (182) and encoder (76), pointers           |
| Capture and its FIFO     | 296   | 392   | 61             | word alignment, 16-bit FIFO                                        |
| Top and pins             | 263   | 460   | 0              | staging RAM port, pin registers, capture flip-flops                |

In run 0 the same blocks took 1,635, 1,263, 1,310, 887, 499, 293 and 216
LUTs, 6,103 in all. The plan added 127 protected bits to the controller
and the registered events 73 to the counters, which cost 723 flip-flops but
about no LUTs, because a triplicated register with a constant enable needs
one voter LUT per bit. The unit estimate of 3,000 LUTs does not cover
SEC-DED on both sides of the HyperRAM, byte packing in and out, the event
sums of the reset-loss rule and the read training, each of which is
required.

## 7. One make target and the link FIFO's read decode

### 7.1 Flow

`make ooc-ring SEED=n` now rebuilds the out-of-context figures. The
ODDRX1F and BB cells are replaced by the fabric stand-ins of the flow (two
flip-flops and a gate for ODDRX1F, a gate for BB), the design is flattened
and its flip-flops with an asynchronous reset are kept, and `synth_ecp5
-nowidelut` follows as in the image. A pre-pack script sets each clock to
its own target: 120 MHz for core_clk and 133.33 MHz for hram_clk,
hram_clk90, cap_clk and link_clk. The script stops nextpnr when its list
of clocks is empty or names a net that the netlist does not hold, which
was seen once for each case on the rate netlist (exit code 125). The
figures of sections 3 and 4 were made with `--freq 133` for every clock
and by hand, so they do not compare one for one with those below. R0 is
commit 048e440, and R1 and R2 are the tree of commit b906f9a above it.

### 7.2 Runs

The committed source was run first, then the source with the changes
below, on seeds 1 to 3. LUT4, CCU2C and FF are the yosys statistics, and
every run also holds 27 TRELLIS_DPR16X4 and 4 DP16KD.

| Run | Source                                  | Seed | hram_clk   | link_clk   | cap_clk    | core_clk   | LUT4  | CCU2C | FF    |
|-----|-----------------------------------------|------|------------|------------|------------|------------|-------|-------|-------|
| R0  | committed                               | 1    | 116.74 MHz | 129.35 MHz | 161.66 MHz | 206.57 MHz | 5,778 | 474   | 6,307 |
| R0  | committed                               | 2    | 113.51 MHz | 137.14 MHz | 171.94 MHz | 208.38 MHz |       |       |       |
| R0  | committed                               | 3    | 120.00 MHz | 137.74 MHz | 164.04 MHz | 218.91 MHz |       |       |       |
| R1  | FIFO empty registered, encoder parity   | 1    | 109.91 MHz | 169.58 MHz | 155.11 MHz | 215.89 MHz | 5,807 | 474   | 6,313 |
| R2  | R1, full outcomes apart, pass flag late | 1    | 106.71 MHz | 160.51 MHz | 150.47 MHz | 186.74 MHz | 5,833 | 473   | 6,316 |
| R2  |                                         | 2    | 119.43 MHz | 154.06 MHz | 156.76 MHz | 174.89 MHz |       |       |       |
| R2  |                                         | 3    | 115.55 MHz | 149.25 MHz | 161.86 MHz | 230.63 MHz |       |       |       |

link_clk now meets its target on all three seeds, with at least 12 %
margin, where the committed source missed it on seed 1 and met it by 3 % on
seeds 2 and 3. hram_clk misses on every seed before and after, between
106.7 and 120.0 MHz, and R2 is not better than R0 on it (seed 1 lost
10 MHz to a longer route on the same path).

### 7.3 Link clock

The link clock clocks only the read side of the link FIFO in the ring. Its
worst path ran from the voted read Gray pointer through the empty compare
with the synchronized write pointer, the read issue decision and into the
enables of every read pointer copy, seven LUTs deep.

    R0 s1  clk-to-q 0.40 0.40 u_link_fifo.u_rgray.copy1_TRELLIS_FF_Q_8.Q
           setup    0.00 7.73 u_link_fifo.u_rgray_ahead.copy0_TRELLIS_FF_Q_4.M
           1.84 ns logic, 5.90 ns routing

The shared FIFO now registers its empty flag from the pointer that a read
leaves behind, against the synchronized write pointer of the cycle before,
as its write side already did for the full flag. A word can wait one read
cycle longer after it arrives, and an empty FIFO is never read. The
compare is off the issue path, which now starts at the output queue count.

    R2 s1  clk-to-q 0.40 0.40 u_link_fifo.u_count.copy1_TRELLIS_FF_Q_1.Q
           setup    0.00 6.23 u_link_fifo.u_rbin_ahead.copy0_TRELLIS_FF_Q_1.M
           1.48 ns logic, 4.76 ns routing

The change holds for every instance of the FIFO, so the capture FIFO can
add one hram cycle to each read burst. No pin moves otherwise. R1 also
holds the SEC-DED encoder change (Sensor link receiver, out-of-context
timing, section 7), and R2 adds the two outcomes of the full test and the
late pass flag of section 7.4.

### 7.4 hram clock

The training pass flag is now cleared a cycle after the word that fails
its compare. The flag is read only at the end of the drain, eight cycles
after the last word, so the result is unchanged, and the compare of the
capture word no longer reaches the flag in the same cycle. The training
compare did not appear among the worst paths of R2, but hram_clk is still
short of the target on every seed. The worst paths are two families, both
ending in the start bundle through the hold value and the start select:

1. The training start from the mode sequencer. The voted mode and the
   wait and step flags form the start, which loads the training burst into
   the hold value, and the hold value then passes the two select levels of
   the start bundle (R2 seeds 1 and 3, 9.37 and 8.65 ns, and R0 seed 1).
2. The write permission of a run start, from the busy flag through the
   permission and the prefetch terms into the start select (R2 seed 2,
   8.37 ns), and the capture FIFO's valid flag through the take decision
   into the hold value (R1 seed 1, 9.10 ns).

    R2 s1  clk-to-q 0.40 0.40 u_ctrl.u_mode.copy2_TRELLIS_FF_Q.Q
           logic    0.18 5.48 u_ctrl.step_last_LUT4_A.F
           logic    0.18 8.66 u_ctrl.burst_d_LUT4_Z_60.F
           setup    0.00 9.37 u_ctrl.u_x_addr.copy0_TRELLIS_FF_Q_4.M
           2.02 ns logic, 7.36 ns routing

Routing is 75 to 80 % of each path, because the controller's decisions
and the 76-bit start bundle are spread over the unit. The training start
can be registered a cycle ahead from the inputs of the flags that form it,
since the mode holds still in the cycle before every training start, and
the run start can be selected against a hold value that excludes training
starts. Neither was tried. The hram target stays open.

### 7.5 Checks

The flow change was checked by the failing runs of section 7.1. The RTL
changes were run through `make -j4 -O test` (README status), which holds
the ring in every top-level case, training included. The ring testbench of
section 4.1 and its port trace were not run again, so the shift of a read
burst by the capture FIFO's empty flag was not measured.

## 8. Start select and training start

### 8.1 Cause

The committed source was placed again first (run S0, commit 4c8e685) with
`make ooc-ring SEED=n` as in section 7.1. It gives 116.92, 109.27 and
111.33 MHz on hram_clk for seeds 1 to 3, not the R2 figures of section
7.2, because the unit fixes merged since then change the netlist. The
start select of section 7.4 is still the worst path on seed 2, where the
capture FIFO's valid flag reaches the hold value and passes both select
levels into t.

    S0 s2  clk-to-q 0.40 0.40 u_capture.u_fifo.u_r_peer.u_s0.rst_TRELLIS_FF_Q.Q
           logic    0.18 8.61 u_ctrl.burst_d_LUT4_Z_14.F
           setup    0.00 9.15 u_ctrl.u_t.copy0_TRELLIS_FF_Q_7.M
           1.84 ns logic, 7.32 ns routing

Every signal that can start a burst fans out to the 76 bits of the start
bundle, each held in three flip-flops, so each level of logic in front of
that fan-out costs a long route.

### 8.2 Changes

Both fixes of section 7.4 were made, with three smaller ones found in the
runs. None of them moves a pin or a packet pop by a cycle.

1. The training start comes from a flag registered a cycle ahead. In the
   cycle before every training start the mode, the wait count and the step
   hold still, and the end-of-burst flag is taken from its own input, so
   the flag equals the sequencer's start condition in every cycle. A
   simulation check in the controller compares the two.
2. The training start is selected last, after the run start, because the
   two never meet (a run start needs M_RUN). The hold value of the start
   select then carries no start at all. The write count is zero through
   training, so the training bundle holds only constants and the pass
   flag.
3. The run permissions are ANDed ahead of their register. The write
   permission is trained, a packet staged with room, and no read flush in
   the last two cycles, and the read permission adds the link's up flag.
   `is_trained` stands for `mode == M_RUN`, since both are set in the same
   cycle and never cleared.
4. Cycles 1, 2 and 3 of a burst come from flags registered a cycle ahead,
   for the staging prefetch and the command words on DQ. The flags are
   exact in the bus phase, the only place that reads them.
5. The capture's end test is registered for each outcome of the push and
   selected by it. The burst length holds still from well before the
   window opens to its close (section 1), so the registered test equals
   the compare it replaces.

### 8.3 Runs

The runs were made on the tree of commit 679fe79, each from a copy
of the source taken before the run. S1 holds changes 1 and 2, S2 adds the
prefetch flags of change 4 and the constant write count, S3 adds change 3,
and S4 adds the command word flags of change 4 and change 5, which is the
final source. A run of S4 without change 5 was stopped before routing.
LUT4, CCU2C and FF are the yosys statistics, and every run also holds 27
TRELLIS_DPR16X4 and 4 DP16KD.

| Run | Source                           | Seed | hram_clk   | link_clk   | cap_clk    | core_clk   | LUT4  | CCU2C | FF    |
|-----|----------------------------------|------|------------|------------|------------|------------|-------|-------|-------|
| S0  | committed                        | 1    | 116.92 MHz | 130.43 MHz | 155.11 MHz | 235.46 MHz | 5,812 | 473   | 6,389 |
| S0  |                                  | 2    | 109.27 MHz | 140.53 MHz | 151.17 MHz | 208.29 MHz |       |       |       |
| S0  |                                  | 3    | 111.33 MHz | 139.86 MHz | 143.88 MHz | 207.56 MHz |       |       |       |
| S1  | training start ahead and last    | 1    | 119.08 MHz | 145.12 MHz | 176.96 MHz | 234.69 MHz | 5,797 | 473   | 6,395 |
| S1  |                                  | 2    | 117.19 MHz | 154.94 MHz | 144.99 MHz | 203.71 MHz |       |       |       |
| S2  | S1, prefetch flags               | 1    | 118.53 MHz | 155.40 MHz | 197.32 MHz | 193.42 MHz | 5,813 | 475   | 6,401 |
| S2  |                                  | 2    | 113.52 MHz | 158.35 MHz | 145.56 MHz | 215.84 MHz |       |       |       |
| S2  |                                  | 3    | 114.38 MHz | 148.61 MHz | 200.56 MHz | 246.00 MHz |       |       |       |
| S3  | S2, run permissions registered   | 1    | 122.01 MHz | 160.21 MHz | 133.17 MHz | 240.50 MHz | 5,780 | 477   | 6,398 |
| S3  |                                  | 2    | 113.10 MHz | 170.36 MHz | 151.40 MHz | 232.18 MHz |       |       |       |
| S3  |                                  | 3    | 114.36 MHz | 163.16 MHz | 139.55 MHz | 207.34 MHz |       |       |       |
| S4  | S3, command flags, capture end   | 1    | 114.97 MHz | 149.95 MHz | 170.15 MHz | 223.06 MHz | 5,775 | 474   | 6,404 |
| S4  |                                  | 2    | 121.37 MHz | 148.90 MHz | 177.40 MHz | 230.57 MHz |       |       |       |
| S4  |                                  | 3    | 117.05 MHz | 140.65 MHz | 172.29 MHz | 216.97 MHz |       |       |       |

Against S0 the final source gains 12.1 and 5.7 MHz on seeds 2 and 3 and
loses 1.9 MHz on seed 1, where its worst path is the counters' lost count,
which these changes do not touch. The lowest seed rises from 109.27 to
114.97 MHz. hram_clk still misses 133 MHz on every seed, so the target
stays open. link_clk, cap_clk and core_clk meet their targets on all three
seeds of S4, where S0 missed link_clk on seed 1.

### 8.4 Paths

Each step removed the start-select path that its run named, and no later
run shows a path into the start bundle. The worst paths of the runs were
as follows.

| Run    | From                         | To                              | ns   | Through                                      |
|--------|------------------------------|---------------------------------|------|----------------------------------------------|
| S1 s1  | link FIFO write pointer      | u_ctrl.u_plan_flags             | 8.40 | FIFO level, `link_level <= 456`              |
| S1 s2  | u_ctrl.u_t                   | u_ctrl.u_ser_u                  | 8.53 | t = 2, prefetch, ser_u + 1, start select     |
| S2 s1  | u_ctrl.u_link_seen           | u_ctrl.u_x_words                | 8.44 | read and write permissions, start select     |
| S2 s2  | u_ctrl.u_result (trained)    | u_input.u_acc_n                 | 8.81 | intake pick, accept, byte count              |
| S2 s3  | u_ctrl.u_t                   | u_phy DQ[6] output register     | 8.74 | t = 1, 2, 3 compares, DQ word select         |
| S3 s1  | u_count.u_event_flags        | u_count.g_head[0].u_lost        | 8.20 | flush event, 32-bit lost count               |
| S3 s2  | u_ctrl.u_lvl                 | u_ctrl.u_plan_end_words         | 8.84 | lvl - ahead, nine-word table                 |
| S3 s3  | u_read.u_acc_n               | u_read.u_remaining              | 8.74 | header decision, take, remaining bytes       |
| S4 s1  | u_count.u_event_flags        | u_count.g_head[1].u_lost        | 8.70 | flush event, 32-bit lost count               |
| S4 s2  | u_ctrl.u_result (trained)    | u_input.u_acc_n                 | 8.24 | intake pick, accept, byte count              |
| S4 s3  | u_count.u_event_flags        | u_count.g_head[1].u_in_ev       | 8.54 | event flags, 18-bit event sum                |

S3 seed 1 also missed cap_clk by 0.16 MHz on the capture count, which
change 5 removes:

    S3 s1  clk-to-q 0.40 0.40 u_capture.u_pushed.copy0_TRELLIS_FF_Q_6.Q
           logic    0.18 5.13 u_capture.push_LUT4_Z.F
           setup    0.00 7.51 u_capture.u_pushed.copy1_TRELLIS_FF_Q.M

The paths left are spread over four blocks, and the same path moves by
0.5 ns between runs whose logic on it is identical (the lost count in S3
and S4 on seed 1). The counters' lost count is in the report plumbing and
was not changed here. The plan's nine-word table after `lvl - ahead`, the
unpacker's header decision, the intake packer's accept and the link FIFO
level compare are the next paths in the ring's own blocks.

### 8.5 Checks

An equivalence testbench (not part of the tree) ran the committed
controller and the changed one side by side on the same random inputs,
with 1,000 ring units, 100 wait cycles and eight training steps, a staged
packet that holds still until its release, occasional read flushes, link
drops and resets, and compared every output in every cycle. Forty runs of
50,000 cycles each matched, each with about 100 to 250 write commits and
60 to 150 read starts. It failed on three planted faults: the step start
taken at wait count 29 (cycle 229), the flag for t = 2 taken from t = 2
(cycle 1,351) and a read allowed in the cycle after a flush (one run of
three). The same testbench for the capture, with both clocks free-running
and random strobes, matched on 20 runs of 400 windows and failed at once
when the end test ignored the push. The controller's simulation check of
change 1 fired on the wait count fault.

`make -j4 -O test` on the final source passed lint, pins, the model tests
(120), the unit set (194), the boundary fault run, the mutants (10), the
synthesis checks and the pack. The top-level CI set passed nine of ten
runs, and dr3_resets failed its reset-placement check (`1 of 2 resets of
domain 3 found a packet open`): the second hram reset, at 2,466,877 ns,
found both packet positions at 0. The committed source (S0) was run on
the same case with `run_tests.py top --only dr3_resets` and fails in the
same way, with the same reset times, packet positions, token, packet and
link cycle counts, so the miss is not caused by these changes. Its cause
was not looked into. The ring testbench of section 4.1 and the
pinned runs of section 2 were not run.

## 9. Report queues, capture and intake registers

### 9.1 Cause

The committed source (run T0, commit 788598b) was placed again first with
`make ooc-ring SEED=n`. hram_clk gives 100.83, 93.23 and 99.73 MHz on
seeds 1 to 3 and link_clk 129.95, 121.74 and 119.20 MHz, so both miss
133.33 MHz on every seed. The error report queues added since section 8
put two new paths at the top. In hram_clk the capture FIFO's error flags
leave its output queue read without a register and reach the write
pointers of their report queue. In link_clk the report queue compares its
16-bit lost count with zero in front of its own write enables.

    T0 s1  hram  u_capture.u_fifo.u_w_peer -> u_cap_reports.u_fifo.u_wbin_ahead  9.92 ns (1.65 logic, 8.26 routing)
    T0 s1  link  u_link_reports.u_lost_ded -> u_link_reports.u_fifo.u_wbin_ahead  7.70 ns (1.65 logic, 6.04 routing)

Once these were registered, each run named another path of 8 to 9 ns,
among them the three of section 8.4 (the counters' lost count, the intake
packer's accept and the plan table) and the unpacker's header and byte
count decisions, the start select, the training compare, the link FIFO
level compare, the unpacker's SEC-DED flag and the DQ word select. Every
path was 75 to 85 % routing.

### 9.2 Changes

The changes are listed by block. Items 1, 2, 3 and 10 move the ring's
timing by one cycle, items 4 and 6 delay a count and a level by one
cycle, and none changes the ring's protocol. Every flag registered ahead
has a simulation check against the test it stands for.

1. Capture. The capture FIFO's word, valid flag and error flags are
   registered before the controller and the error reports, so every read
   word arrives one hram cycle later. The capture count's end test
   compares the count with a registered copy of the burst length less
   one, instead of the incremented count with the length.
2. Packet FIFO. Each packet FIFO ends in a two-word output stage whose
   front word is the intake packer's input. The FIFO is read only while
   the second word is free, so the path of the routed image from head B's
   coder FIFO through the intake into the FIFO's read address is now cut
   by registers at the intake, and a packet pop comes one cycle later.
3. Intake. The packer's open flag and the fill slot's free flag are
   registered together, which delays the first packet after training by
   one cycle.
4. Counters. The losses of a cycle are registered in two parts (the held
   part with the discards, and the ring part without an add) and summed
   into the lost count a cycle later through a carry-save stage. The lost
   counts therefore lag by one cycle.
5. Report queue (rtl/common/err_cross.v, shared). Nonzero flags of the
   two lost counts are registered beside them. Each count moves by a step
   chosen from the registered input, and the queue's ready flag only
   enables that step. The queue is offered a write whenever a report
   arrives or a lost record waits, which writes exactly as before because
   the FIFO writes only with room. Ports and cycle behaviour are unchanged.
6. Plan. The short-read word table takes four bits of `lvl - ahead`, since
   a short read has fewer than 16 units. The link FIFO level is registered
   where it leaves the FIFO, so the plan's 456-word limit and the
   unpacker's 500-word limit see it one cycle later.
7. Controller. The received-word count's tests for zero and one, the
   drain's last cycle and the write commit's unit step are registered a
   cycle ahead. The training compare is registered apart from the take
   decision and joined after the register. The start select is formed
   against the registered state with x_busy and t cleared, which is the
   hold value in every cycle where a burst can start, and the sequencer's
   hold value passes one select on `!x_busy || x_end`. The training
   patterns come from tables on three bits of t and of the words left,
   which removes a carry chain from the DQ word select.
8. Unpacker. The byte count's tests for zero and for seven or more are
   registered beside the count. The commit's unit count is zero outside a
   commit, so the level and ahead sums add it without a select.
9. Unpacker SEC-DED. A syndrome above K + R is taken as uncorrectable,
   which equals the decode of every position, because check bits sit at
   the powers of two and data bits at every other position in order.
10. Unpacker busy. The busy flag is registered, so a read that waits for
    it starts one cycle later.

### 9.3 Runs

The intermediate steps were run on copies of the working tree of ringfix
taken before each run, with seed 1 and mostly seed 2. The hram_clk figures
show that no single step decides the result. Step F lost 14 MHz on seed 1
against step E, and its worst path lay in the training compare, which F
did not touch.

| Step | Adds                                                   | hram_clk s1 | hram_clk s2 | link_clk s1 |
|------|--------------------------------------------------------|-------------|-------------|-------------|
| A    | capture flags, loss stage, queue flags, FIFO stage     | 112.31 MHz  | 115.71 MHz  | 134.55 MHz  |
| B    | intake room flag, four-bit plan table                  | 103.20 MHz  |             | 114.90 MHz  |
| C    | capture output register, received-word flags           | 113.73 MHz  |             | 129.30 MHz  |
| D    | queue counts formed for both ready values              | 121.46 MHz  |             | 154.97 MHz  |
| E    | byte count flags, commit unit steps                    | 123.21 MHz  |             | 140.33 MHz  |
| F    | unpacker busy registered                               | 108.92 MHz  | 119.22 MHz  | 149.32 MHz  |
| G    | queue step form, training compare split, start on idle | 123.38 MHz  | 123.20 MHz  | 155.98 MHz  |
| H    | start bundle kept as one select                        | 120.03 MHz  | 110.27 MHz  | 144.05 MHz  |
| I    | link level registered, drain flag                      | 126.68 MHz  | 114.90 MHz  | 143.62 MHz  |
| J    | SEC-DED bound                                          | 124.16 MHz  | 121.60 MHz  | 159.74 MHz  |
| K    | pattern tables, capture length less one, flag terms    | 119.26 MHz  | 118.53 MHz  | 149.28 MHz  |
| T1   | loss sum in two registered parts (final)               | 126.36 MHz  | 123.35 MHz  | 122.46 MHz  |

A lost record registered from the next values of its terms was tried
after T1 and withdrawn. It made the record depend on the queue's ready
flag and gave link_clk 113.46 MHz on seed 1.

The committed source and the final source compare as follows. LUT4, CCU2C,
DPR16X4 and FF are the yosys statistics, and both hold 4 DP16KD.
hram_clk90 has no path of its own clock in these runs, so nextpnr gives
it no figure.

| Run | Source    | Seed | hram_clk   | link_clk   | cap_clk    | core_clk   | LUT4  | CCU2C | DPR16X4 | FF    |
|-----|-----------|------|------------|------------|------------|------------|-------|-------|---------|-------|
| T0  | committed | 1    | 100.83 MHz | 129.95 MHz | 153.78 MHz | 145.88 MHz | 7,324 | 650   | 79      | 8,337 |
| T0  |           | 2    | 93.23 MHz  | 121.74 MHz | 154.82 MHz | 131.93 MHz |       |       |         |       |
| T0  |           | 3    | 99.73 MHz  | 119.20 MHz | 154.23 MHz | 128.40 MHz |       |       |         |       |
| T1  | final     | 1    | 126.36 MHz | 122.46 MHz | 172.09 MHz | 157.85 MHz | 7,569 | 668   | 79      | 8,782 |
| T1  |           | 2    | 123.35 MHz | 150.53 MHz | 200.16 MHz | 155.50 MHz |       |       |         |       |
| T1  |           | 3    | 111.79 MHz | 153.94 MHz | 181.59 MHz | 158.18 MHz |       |       |         |       |

hram_clk rises by 12 to 30 MHz on every seed but still misses 133.33 MHz,
so the target stays open. link_clk meets it on seeds 2 and 3 and misses it
on seed 1 by 8 %, and cap_clk and core_clk meet theirs on every seed. The final
source adds 245 LUT4, 18 CCU2C and 445 flip-flops (3.3, 2.8 and 5.3 %),
most of the flip-flops in the triplicated loss parts, flags and output
registers.

The worst paths of T1 are these:

    T1 s1  hram  u_read.u_hold -> u_read.code_parity  7.91 ns (half select, syndrome tree, parity; 6.08 routing)
    T1 s1  link  u_link_reports.u_any -> u_link_reports.u_fifo.mem (WD)  8.17 ns (lost record select, SEC-DED encoder; 6.33 routing)
    T1 s2  hram  u_count.u_event_flags -> u_count.g_head[1].u_in_ev  8.06 ns (discard select, 18-bit held sum; 5.86 routing)
    T1 s3  hram  u_count.u_event_flags -> u_count.g_head[1].u_ring_ev  8.94 ns (push select, 32-bit ring sum; 6.34 routing)

The paths left lie in five blocks, each 7.9 to 8.9 ns with one to three
routes of 1.5 to 3.2 ns. The unpacker's half select and syndrome, the
counters' held and ring event sums, the report queue's write data into
its distributed RAM, the start select after the link FIFO's up flag, and
the intake packer's byte count are the next paths. The event sums take
their head and event selects after the registered event flags, and a
carry-save form of them, as used for the lost count, is the next step.

### 9.4 Checks

Each simulation check added here was seen to fail once. The ring checks
were run on a copy of the source in which each fault is armed by a
plusarg, with the dr1_rejoin case, and the unarmed copy passed the whole
case with no check firing. The report queue was checked with its own
testbench and against the committed queue.

| Check                                          | Fault planted                               | Result               |
|------------------------------------------------|---------------------------------------------|----------------------|
| received-word flags (ring_ctrl)                | rx_one loaded from rx_left == 3             | fires                |
| start outside idle or last cycle (ring_ctrl)   | can_start forced at t = 20                  | fires                |
| drain end flag (ring_ctrl)                     | flag loaded at t = 5                        | fires                |
| commit steps (ring_ctrl)                       | commit units sent outside a commit          | fires                |
| byte count flags (ring_read)                   | seven-or-more test at six                   | fires                |
| read started while busy (ring_read)            | busy held low and the unpacker kept busy    | fires                |
| burst length in the window (ring_capture)      | length copy less two                        | fires                |
| intake room flag (ring_input)                  | flag taken from the other slot              | fires                |
| lost count flags (err_cross)                   | flag after a send taken from count != 2     | fires (err_cross_tb) |

The report queue's testbench passes, and a testbench (not part of the
tree) that runs the committed and the changed queue side by side on random traffic with a
random core-side ready (40 phases of 2,000 cycles, 13,540 lost records)
found no difference in any output or count. With the lost SEC record's
address changed to 1 it found differences at once. The unpacker's SEC-DED
bound was compared with the shared decoder (secded_correct), whose
position decode the ring's decoder used before, for all 256 values of
syndrome and parity with no difference, and with the bound lowered by one
it differed in one. The intake FIFO testbench passes with the output
stage and fails in its fault mode.

The boundary check (flow/check_boundary.py) was run with the intake FIFOs
and the ring in boxes of their own. pkt_data leaves flip-flops, pkt_valid
and pkt_up leave the voters of triplicated flip-flops, and the ring's
pkt_a_ready and pkt_b_ready stay combinational, ending at the output
stage. The committed source was not run this way.

`make -j2 -O test` on the final source passed lint, pins, the model tests
(128), the flow tests, the region test, the unit set, the synthesis checks
and the mutants (13 caught, 12 void, none missed). top-sim passed ten
cases and the listed miss dr3_board_reset, with 95.6 % line coverage, and
failed dr3_resets on the testbench's own reset-placement check (`1 of 3
resets of domain 4 found a packet open`). Two of its three link resets,
at 1,012.1 and 2,172.1 us after the origin, now find no packet open on the
link, since the case keeps reset times tuned to the earlier packet timing.
The model comparison of the same run passes its 24 checks, and the case
is listed in tests/known_misses.tsv. make stops after that failure, so
pack, boundary-fault and sync-inputs-fault were run after it with
`make -j2 -O pack boundary-fault sync-inputs-fault`, and all three passed.
The packed image holds 65,517 of 83,640 TRELLIS_COMB (78 %), 47,696
TRELLIS_FF and 130 DP16KD. The committed source was not packed in this
work, so the image's growth is not measured.

### 9.5 Not checked

The full image was not placed with these changes, so the intake path of
section 9.2 item 2 is shown by the netlist and not by a routed figure. The
pinned runs of section 2 and the ring testbench of section 4.1 were not
run. The Murphi ring model was not run again, since the packet handshake
and its order are unchanged and only the cycle of each pop moves. The lag
of the link FIFO level (500 and 456 words of 512, at most three more
written in the lag) and of the lost counts rest on the reasoning of the
Functional Specification, section 10.4, and no case fills the link FIFO
to its limit. The unpacker busy check rests on a planted fault that keeps
the unpacker busy, because no case starts a read while the unpacker is
still working.

## 10. Unpacker, counters, intake and report queues

### 10.1 Cause

The committed source (run U0, commit a50fa8a) was placed first with `make
ooc-ring SEED=n`. hram_clk gives 112.07, 121.82 and 118.19 MHz on seeds 1
to 3, and the other clocks meet their targets. Seed 1 ends in the
unpacker's commit, where the link FIFO's up flag passes the emit, the
packet end and the 42-bit commit select. Seeds 2 and 3 end in the
counters, where the registered event flags select each head's operands
and three LUTs and two carry chains follow before the held count.

    U0 s1  u_link_fifo.u_r_peer -> u_read.u_commit_info  8.92 ns (1.48 logic, 7.45 routing)
    U0 s2  u_count.u_event_flags -> u_count.g_head[1].u_in_ev  8.21 ns (2.26 logic, 5.95 routing)
    U0 s3  u_count.u_event_flags -> u_count.g_head[0].u_in_ev  8.46 ns (2.15 logic, 6.32 routing)

As in section 9, each fix moved the worst path to another block at 7.5 to
8.8 ns, 75 to 85 % of it routing. Twelve steps were placed on three to six
seeds each, and the paths they named lay in the half decode, the counters,
the intake packer's slot write, byte count, byte mask and event count, the
capture and link report queues, the plan's second stage, the training
search and the start select.

### 10.2 Changes

Items 3 and 9 move a count or a report by one hram cycle. Every other item
keeps the ring cycle for cycle.

1. Half decode. The syndrome and parity of both halves are formed from
   the bus words and registered with the unit, so the half select only
   picks an 8-bit result ahead of the correction stage.
2. Unpacker. The link FIFO's up flag gates only the push, the commit and
   one kept restart net. The byte count and packet flags move on the emit
   test without it, because the link-down restart overrides them in the
   same cycle. The take decisions are kept whole.
3. Counters. Each head's accepted less discarded events and its commit,
   discard and push operands are registered, with the reset and flush
   clear terms beside them. Each held count is then one carry-save stage
   and one carry chain, and every count moves one cycle later than in the
   committed source.
4. Intake slot write. The write at the end of FLUSH comes from a flag
   registered a cycle ahead. A packet enters FLUSH with at least one byte
   waiting, so the flag only follows the count and the half index through
   FLUSH. The drain registers take the slot write last.
5. Intake byte count. The count after each outcome is formed for both
   heads' words (start and continuation), and the state only selects.
6. Intake bytes and event count. The byte mask is applied to both heads'
   words ahead of the head select, and the event count of a start word
   has its own accept test from a start flag per head.
7. Report queue (rtl/common/err_cross.v, shared). The pending flags of the
   lost counts are formed for both values of the queue's ready flag,
   which then only selects. Ports and cycle behaviour are unchanged.
8. Link reports. The link FIFO's report flags are registered as valid and
   type, so the link queue's write data starts at a flip-flop.
9. Capture reports. The capture FIFO's report is registered again beside
   its queue. The queue crosses to the core, so the cycle only shifts a
   report against the core clock. The SEC and DED counts are taken where
   the report is found, as before.
10. Controller. The longer-run flag of the training search compares the
    registered run length plus one with the best length, which holds
    still for many cycles around its use at the end of a training read.
    The plan's short-read test and write split test are kept as single
    nets, and the full-length read candidates are selected before them.

### 10.3 Runs

The steps were placed from copies of the working tree taken before each
run, with `make ooc-ring SEED=n BUILD=<folder>`, several seeds side by
side. The table gives hram_clk for each seed.

| Step | Adds                                                  | s1     | s2     | s3     | s4     | s5     | s6     |
|------|-------------------------------------------------------|--------|--------|--------|--------|--------|--------|
| U0   | committed source                                      | 112.07 | 121.82 | 118.19 |        |        |        |
| A    | items 1, 2 (commit part) and 3                        | 117.21 | 126.97 | 133.39 | 123.90 |        |        |
| B    | drain registers take the slot write last              | 117.52 | 124.32 | 127.11 | 121.85 |        |        |
| C    | items 7 and 10 (run flag), take decisions kept        | 127.49 | 113.77 | 124.16 | 128.37 | 136.48 | 128.07 |
| D    | items 4, 5 and 9, short-read test kept                | 120.44 | 131.30 | 134.16 | 133.03 | 117.23 | 131.49 |
| E1   | write split test kept, restart net                    | 128.93 | 130.72 | 128.11 | 123.59 |        |        |
| E2   | E1, up flag selects the start last (withdrawn)        | 122.17 | 129.68 | 119.63 | 125.96 |        |        |
| F    | E1, full-length read candidates, commit data gated    | 132.15 | 133.35 | 129.85 | 126.86 |        |        |
| G    | F, item 6 byte mask                                   | 133.37 | 127.88 | 126.49 | 126.10 |        |        |
| H    | G, commit select as in U0, byte masks kept            | 135.78 | 114.57 | 130.63 | 130.82 |        |        |
| I    | H, item 6 event count                                 | 120.48 | 123.69 | 129.89 | 128.87 |        |        |
| J    | I, item 8 (final)                                     | 131.93 | 125.17 | 133.39 |        |        |        |
| K    | J, read start on the registered up flag (withdrawn)   | 126.57 | 131.32 | 135.01 | 128.92 |        |        |

Keep attributes preserve a net but do not make its loads use it. In step
F the commit data was gated with the up flag ahead of the end decision,
and synthesis still formed each bit from the shared end-and-up net, while
the 42 kept gating LUTs stayed on as loads of the up flag. Step H
returned the commit select to its committed form.

Run K let a read start in the cycle the link FIFO's up flag falls and
took the flag from the read permission alone. It removed the start-select
path from seeds 1 and 2, but seed 1 then ended in another block at
126.57 MHz, and it changes a rule of the Functional Specification,
section 10.4, so it was withdrawn. Run J is the final source.

The committed and the final source compare as follows. LUT4, CCU2C and FF
are the yosys statistics, and both hold 79 TRELLIS_DPR16X4 and 4 DP16KD.

| Run | Source    | Seed | hram_clk   | link_clk   | cap_clk    | core_clk   | LUT4  | CCU2C | FF    |
|-----|-----------|------|------------|------------|------------|------------|-------|-------|-------|
| U0  | committed | 1    | 112.07 MHz | 139.70 MHz | 193.20 MHz | 142.88 MHz | 7,465 | 667   | 8,782 |
| U0  |           | 2    | 121.82 MHz | 157.04 MHz | 180.64 MHz | 147.56 MHz |       |       |       |
| U0  |           | 3    | 118.19 MHz | 146.26 MHz | 183.55 MHz | 141.02 MHz |       |       |       |
| J   | final     | 1    | 131.93 MHz | 159.01 MHz | 170.59 MHz | 137.93 MHz | 7,833 | 685   | 9,193 |
| J   |           | 2    | 125.17 MHz | 144.20 MHz | 166.69 MHz | 127.58 MHz |       |       |       |
| J   |           | 3    | 133.39 MHz | 152.11 MHz | 190.08 MHz | 143.27 MHz |       |       |       |

hram_clk rises by 20, 3 and 15 MHz and meets 133.33 MHz on seed 3 only,
so the target stays open. Seed 1 misses it by 1.1 %. link_clk, cap_clk and
core_clk meet their targets on every seed, and no seed has a hold
violation (the timing summary was run by hand on seeds 1 and 2, where make
stops at the nextpnr error). The final source adds 368 LUT4, 18 CCU2C and
411 flip-flops (4.9, 2.7 and 4.7 %), most of the flip-flops in the
counters' operand registers. Across the steps from F on, seed 1 reached 133.37 and
135.78 MHz and seeds 2 and 3 reached 133.35 and 135.01 MHz, but no source
met seed 1 and one of seeds 2 and 3 together. A small change can move a
seed by 15 MHz (H and I on seed 1, where I only changes the intake's
event count select).

The worst paths of the final source are these:

    J s1  u_link_fifo.u_r_peer -> u_ctrl.u_x_phase  7.58 ns (up flag, late_ok, start select; 6.11 routing)
    J s2  u_count.u_snap_req -> u_count.snap_ded  7.99 ns (snapshot enable to 214 flip-flops; 7.23 routing)
    J s3  u_ctrl.u_x_phase -> u_ctrl.u_ser_u  7.50 ns (t = 2 flag, prefetch, start select; 5.84 routing)

The link FIFO's up flag reached the start select on four of the last
eight seeds that missed. It comes from the FIFO's own synchronizers, and
the only cut inside the ring is the rule change of run K. The status
snapshot's enable needs a registered copy of its take flag, which moves
the snapshot against the core side's handshake and was not tried.

### 10.4 Checks

Each retimed or restructured block was compared with the committed
source. The yosys runs read both sources, flatten them, match them with
`equiv_make` and prove the matched signals with `equiv_simple` and
`equiv_induct`, and each was seen to fail on a planted fault.

| Block      | Compared with                              | Result                        | Planted fault                          | Result          |
|------------|--------------------------------------------|-------------------------------|----------------------------------------|-----------------|
| ring_input | committed                                  | 2,482 of 2,482 proven         | slot write flag, half index inverted   | 47 unproven     |
| ring_read  | committed with item 1 only                 | 2,306 of 2,306 proven         | restart without the up flag            | 26 unproven     |
| ring_ctrl  | committed with the run flag of item 10     | 6,263 of 6,263 proven         | short-read test at 16 units or fewer   | 1 unproven      |
| err_cross  | committed                                  | 2,962 of 2,962 proven         | sec flag ready term without ded_any    | 1 unproven      |

The slot write flag is registered where the committed source decides
combinationally, so its proof rests on induction over the flag, and it
holds without a reachability bound. The proof of ring_read against the
committed source itself did not finish in 40 minutes of `equiv_simple`,
so item 1 rests on a simulation check instead.

The counters were run in a testbench (not part of the tree) beside the
committed module on random events with flushes and domain resets, and the
new held, ring, lost and pushed counts equal the committed ones one cycle
later in 1,599,992 comparisons on each of four seeds (46 to 71 domain
resets and 736 to 812 flushes). The comparison failed at once with the
carry-save constant wrong and with the flush term left out of the ring
clear.

Three simulation checks were added, and each fired in the basic case
(`run_tests.py top --only basic`) with a fault planted in a copy of the
working tree at step F or G, where the checks are those of the final
source.

| Check                                        | Fault planted                             | Result |
|----------------------------------------------|-------------------------------------------|--------|
| held syndrome and held half (ring_read)      | first half's syndrome from the wrong byte | fires  |
| longer-run flag and run lengths (ring_ctrl)  | flag from the run length without the step | fires  |
| slot write flag and flush state (ring_input) | half index test inverted                  | fires  |

The half select of the syndromes swapped between halves passed the basic
case, because both halves of an error-free unit have a zero syndrome. Only
a case with a HyperRAM upset (dr11_hram_flip) can show that fault.

The controller's existing commit check read commit_write before its
declaration, which Icarus rejects, so the controller's checks now follow
the next-state declarations. The ring then compiles under Icarus without
SYNTHESIS defined, and the proof of ring_ctrl above was run after the
move.

`make lint` passes on the final source, and `make unit` passed 211 tests
with none failed, on the final source and on run J. The top-level set was
run on a copy of run J, which differs from the final source only in that
move, the place of one declaration in the intake and comments. It
(`run_tests.py top --jobs 4`, the command of `make top-sim` with four
jobs) passed 11 cases with none failed, and dr3_board_reset is the listed
miss. Line coverage is 94.1 % (2,186 of 2,323 lines). dr3_resets passes
its reset-placement check in this run. The final source was placed again
on seeds 1 to 3 and gives the figures of run J to the hundredth of a MHz.

### 10.5 Not checked

The full image was neither synthesized nor placed with these changes, so
the triplication count of the new operand, clear and slot write registers
and the boundary checks were not run, and `make test`, the fault modes of
the unit and top-level sets, the gate-level and four-state runs were not
made. The pinned runs of section 2 and the ring testbench of section 4.1
were not run, so the port trace was not compared cycle for cycle. The
one-cycle lag of the counts (item 3) and of the capture reports (item 9)
rest on the reasoning above and on the top-level cases. The Murphi ring
model was not run again, since no packet handshake, pointer or burst
moves. Seeds beyond 3 were placed only for the intermediate steps.

## 11. Registered link up flag

The link FIFO's up flag reached the controller's burst start select
straight from the FIFO's synchronizer, which the full image places beside
the FIFO's EBR (routed hram path of 91db8c7 seed 2, runs/pnr-full.md).
The controller now registers the flag on entry and acts only on that copy
(bf9c72c); the rewind acts on it registered again, so the order of start
and rewind is unchanged and the whole controller sees the flag one cycle
later, as if the synchronizer had one more stage. The top-level CI set
passed 11 cases with the change (`run_tests.py top --jobs 4`), dr3_resets
included.

`make ooc-ring SEED=n`, hram_clk against 133.33 MHz:

| Tree | Seed 1 | Seed 2 |
|---|---|---|
| 91db8c7 (README table before) | 124.1 | |
| bf9c72c | 122.6 | 134.4 |
| 79d71bb | 122.6 | |

On seed 1 the worst path (8.16 ns against 7.50 ns) is now the write
commit: the commit flag leaves the controller, releases the input's
staging slot and selects the drain register's next value, five LUTs with
6.86 ns of routing across 30 rows. link, cap and core meet with 22%, 43%
and 25% margin. In the full image hram met by 17% to 23% on the seeds of
79d71bb that routed.

## 12. Link quiet flag in the status snapshot

`make ooc-ring SEED=1` on 74f11c6, whose status snapshot carries the
link-quiet flag and whose intake FIFOs keep their reset-loss sums on the
board reset: hram 135.9, link 143.7, cap 179.4 and core 145.9 MHz against
133.3, 133.3, 133.3 and 120, all met. Seed 1 missed hram on 79d71bb
(122.6 MHz, section 11); the change adds no logic to that path, so the
difference is the placement's.
