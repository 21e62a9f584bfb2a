<!-- ==========================================================================
     ooc-host.md
     Out-of-context timing of the host link
     ========================================================================== -->

# Host link, out-of-context timing

Every run used yosys 0.69 (`synth_ecp5 -top host`) and nextpnr-ecp5 0.11.1
with `--85k --package CABGA756 --speed 8 --out-of-context --placer static`
and per-clock constraints set in a pre-pack script: core 120 MHz, link
133 MHz, up 67 MHz and osc 33 MHz. The three ODDRX1F cells were replaced by
two flops each, because an out-of-context run has no I/O cell to place them
in. Runs 1 to 5 were made with seed 1 on top of commit 265ad12. Runs 6 to 20
were made on 2026-12-20 with the rtl/host working tree on top of commits
dae9736 to c8cdb35. The shared FIFO changed during them: runs 6 to 11 used
its three-stage read (EBR, fabric copy, decode into the queue), runs 12 to 20
its four-stage read with the decoded word registered (commit d55e8ba).

LUT figures count LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 from the yosys
statistics, as in runs 1 to 5. The requirement's budget for the host is
5,000 LUTs and 4 EBR.

## 1. Result

The final RTL is that of run 20. Run 14 is the RTL of commit 7944d7b timed
on the same FIFO, so the two rows below differ only in the host RTL.

| Run | Seed | core  | link  | up    | osc   | LUT   | FF    | EBR |
|-----|------|-------|-------|-------|-------|-------|-------|-----|
| 14  | 1    | 86.1  | 90.8  | 109.3 | 275.0 | 9,171 | 8,588 | 4   |
| 20  | 1    | 127.6 | 140.9 | 119.1 | 290.6 | 8,308 | 7,621 | 4   |
| 20  | 2    | 121.5 | 132.2 | 111.6 | 302.6 |       |       |     |
| 20  | 3    | 122.2 | 133.5 | 102.7 | 294.7 |       |       |     |
| 20  | 4    | 119.7 | 148.0 | 106.1 | 307.1 |       |       |     |

The lines below are from the nextpnr logs of runs 14 and 20 (seed 1).

    run 14: ERROR: Max frequency for clock 'core_clk': 86.09 MHz (FAIL at 120.00 MHz)
    run 14: ERROR: Max frequency for clock 'link_clk': 90.83 MHz (FAIL at 133.01 MHz)
    run 20: Info: Max frequency for clock 'core_clk': 127.58 MHz (PASS at 120.00 MHz)
    run 20: Info: Max frequency for clock 'link_clk': 140.85 MHz (PASS at 133.01 MHz)

## 2. Runs 1 to 5

The first five runs are kept as they were recorded.

| Run | Change before the run                                        | core  | link  | up    | osc   |
|-----|--------------------------------------------------------------|-------|-------|-------|-------|
| 1   | First complete RTL                                           | 51.9  | 57.0  | 101.5 | 252.7 |
| 2   | Framer input stage, error entry and host events registered   | 57.2  | 72.7  | -     | 240.4 |
| 3   | Register read port registered, link RAM events registered    | 64.8  | 83.1  | 108.4 | 269.6 |
| 4   | Read address registered, counter read mux without adder      | 82.5  | 84.3  | 93.1  | 280.8 |
| 5   | Lost-report count registered before ERR_LOST                 | 82.0  | 84.6  | 106.1 | 277.2 |

The up figure of run 2 was not recorded. Run 4 used 8,380 LUTs and 7,838
flip-flops, run 5 8,563 LUTs and 7,843 flip-flops, both with 4 DP16KD. Runs
4 and 5 were limited by EBR outputs that fed a SEC-DED decoder without a
register, in the telemetry FIFO on the link side and in the error queue on
the core side. The shared FIFO registers its read path since commit 51025fa.

## 3. Runs 6 to 20

The post-route maximum frequencies in MHz and the resources of each run are
given below.

| Run | Change before the run                                                  | Seed | core  | link  | up    | LUT   | FF    |
|-----|------------------------------------------------------------------------|------|-------|-------|-------|-------|-------|
| 6   | None, RTL of commit 7944d7b                                            | 1    | 88.3  | 83.4  | 114.3 | 9,099 | 8,085 |
| 7   | Framer input queue, buffer write and byte prefetch, command register, error queue write register, two-level read mux | 1 | 95.6 | 122.0 | 112.6 | 9,164 | 8,338 |
| 8   | Counter RAM, prefetch flag and error queue room registered             | 1    | 85.1  | 112.4 | 106.0 | 8,149 | 6,806 |
| 9   | Pending count taken a stage early, CRC a byte behind, telemetry FIFO room registered | 1 | 110.9 | 106.2 | 109.4 | 8,171 | 6,839 |
| 10  | Telemetry bytes from a shift register, frames counted a cycle late     | 1    | 123.2 | 128.1 | 111.7 | 8,417 | 7,182 |
| 11  | Input words in flops, increments formed ahead of the put               | 1    | 113.0 | 131.7 | 104.5 | 8,356 | 7,306 |
| 12  | Counter RAM error flags registered                                     | 1    | 114.5 | 107.0 | 111.3 | 8,385 | 7,505 |
| 13  | Length flags, commit a cycle after the close, FIFO levels registered   | 1    | 124.7 | 134.9 | 98.8  | 8,458 | 7,574 |
| 13  |                                                                        | 2    | 120.9 | 123.0 | 106.7 |       |       |
| 15  | Head input word read without a mux                                     | 1    | 118.6 | 129.2 | 106.4 | 8,430 | 7,568 |
| 15  |                                                                        | 2    | 123.9 | 121.2 | 109.7 |       |       |
| 16  | Source states and the shift register's next value formed early        | 1    | 121.5 | 130.2 | 103.1 | 8,419 | 7,574 |
| 16  |                                                                        | 2    | 122.0 | 135.4 | 106.1 |       |       |
| 17  | Input words pass through a spare register, one idle cycle per word     | 1    | 120.5 | 133.4 | 116.3 | 8,350 | 7,574 |
| 17  |                                                                        | 2    | 115.3 | 142.3 | 105.4 |       |       |
| 18  | Error slot picked by a one-hot OR                                      | 1    | 110.3 | 135.1 | 113.2 | 8,388 | 7,574 |
| 18  |                                                                        | 2    | 121.4 | 134.5 | 106.8 |       |       |
| 19  | Sequence numbers select a formed increment                             | 1    | 122.3 | 138.9 | 104.8 | 8,486 | 7,574 |
| 20  | Register writes land a cycle after the command                         | 1    | 127.6 | 140.9 | 119.1 | 8,308 | 7,621 |
| 20  |                                                                        | 2    | 121.5 | 132.2 | 111.6 |       |       |
| 20  |                                                                        | 3    | 122.2 | 133.5 | 102.7 |       |       |
| 20  |                                                                        | 4    | 119.7 | 148.0 | 106.1 |       |       |

Run 6 repeated the failures of runs 4 and 5 in new places. The core path ran
from the command FIFO's output queue through the read wait, the write
decode and a staged register's enable (11.3 ns), and the link path from the
byte buffer's EBR output (4.26 ns clock to output) through its decoder into
the header capture (12.0 ns). The framer now holds its input words in
registers and chooses their source when a word is loaded, writes the buffer
a cycle after the put, and prefetches buffer bytes through the EBR register
and a fabric register into a four-byte queue. Commands are executed from a
holding register, reports enter the error queue through a write register,
and the register read port picks within the global block, the head settings
and the counters first and between them a cycle later.

Runs 7 to 9 each moved the limit to a new path: the error queue's full flag
into the slot choice (10.5 ns), the read pointer compare into its enable
(8.2 ns), the counter RAM's pending mux, adder and encoder into the RAM write
(11.8 ns), and the byte choice of the telemetry packet into the word packer
(9.0 ns). Each was cut by registering the late term where the protocol
allows it. Room for a FIFO write is judged from a registered level, which
can only have grown by the writes in flight. The CRC takes each byte a cycle
after it is sent, so the first CRC byte waits one cycle. Telemetry bytes
leave from the top of a shift register instead of a mux on the byte count.

From run 10 on, the leading paths were short, and the result moved by up
to 10 % between seeds and by up to 20 % between netlists that differed in a
few cells (runs 11 and 12). Runs 11 to 20 removed one or two logic levels
from whichever path led that run: the put and word-end logic of the framer's fill side, the
counter RAM's error flags, the length compares, the commit pointer update,
the level compares before the FIFO room flags, the one-hot slot pick and the
write decode of the register file.

## 4. Resources

The counter RAM holds the 22 head counters that count single events
(everything but DROP_FULL and DROP_RESET) as 39-bit SEC-DED words in
distributed RAM, written back by one adder, with a 5-bit or 7-bit
triplicated pending count per counter. A pass visits every counter in 22
cycles and also scrubs it. It replaced 22 triplicated 32-bit counters and
most of the read mux. The other changes added registers for timing. The
register file figures below come from `synth_ecp5 -top host_regs` on each
RTL, the unit figures from runs 14 and 20.

| Block                                 | LUT before | LUT after | FF before | FF after |
|---------------------------------------|-----------:|----------:|----------:|---------:|
| Register file, counters and read mux  |      5,569 |     3,600 |     4,160 |    2,855 |
| of which the counter RAM              |          - |     1,260 |         - |      614 |
| Whole unit                            |      9,171 |     8,308 |     8,588 |    7,621 |

The configuration registers still take about 2,400 LUTs, because each of
the 412 staged and committed bits is a triplicated register with an enable
and a voter per copy. The three shared FIFOs take about 1,300.

## 5. Behaviour at the ports

Every change adds latency only. The unit's smoke testbench passes on the
final RTL, and without its counter RAM checks also on the RTL of commit
7944d7b. It includes a check that the frame waiting behind a 256-byte frame
starts 8 link cycles (the sync word) after that one ends.

| Change                                  | Added latency                                   |
|-----------------------------------------|-------------------------------------------------|
| Frame start after a packet is committed | 5 link cycles when the link is idle             |
| Copy of a FIFO word into the buffer     | 1 link cycle per 7-byte word                    |
| Command execution                       | 1 core cycle, plus 1 for a read                 |
| Register write                          | 1 core cycle                                    |
| Register read port                      | 1 core cycle                                    |
| Error report into the queue             | 1 core cycle                                    |
| ERR_LOST                                | 1 core cycle more, 2 in all                     |
| Telemetry packet                        | 1 core cycle before the CRC                     |
| Head counters in the counter RAM        | Count up to 25 core cycles old, 0 for 25 cycles after a core reset |
| LINK_FRAMES and LINK_EVENTS             | 1 link cycle                                    |

The counter RAM reports its errors as RAM 148 with the counter's slot
({head, index}) as the address.

## 6. Open

Run 20 meets every target on seeds 1 and 3, with 6 % margin on seed 1. Seed
2 misses the link target at 132.2 MHz (7.56 ns against 7.52 ns) and seed 4
the core target at 119.7 MHz (8.36 ns against 8.33 ns).

The seed 2 path is the framer's byte recurrence: the put of a byte, the
word and packet end it causes, and the packet state it updates. Runs 11, 13,
15 and 17 each took a level out of it (words in flops, length flags, a head
word without a mux, a spare register in front of it). The seed 4 path runs
from the telemetry byte count through the byte handshake into the sequence
numbers. In both, the spread between seeds is larger than what is left, so
a further level must come out before the unit closes on every seed.

Hold timing and the routed placement of the three copies were not checked.
The LUT count stays 66 % over the budget of 5,000.

## 7. One make target and the image's synthesis

`make ooc-host SEED=n` now rebuilds the host figures. It replaces the three
ODDRX1F cells by the fabric stand-ins of the flow, keeps every flip-flop
with an asynchronous reset, synthesizes with `synth_ecp5 -nowidelut` as the
image does, and sets the four clocks in a pre-pack script (core 120, link
133.33, up 66.67 and osc 33.33 MHz). The runs of sections 1 to 6 were
synthesized without `-nowidelut`. Both runs below were made on seed 1, the
first on commit 048e440 and the second on the tree of commit b906f9a
above it. The host RTL is the same in both, and the second has the shared
FIFO's registered empty flag, its separated full outcomes and the SEC-DED
encoder's shallower parity (Ring timing and packing, section 7, and Sensor
link receiver, out-of-context timing, section 7).

| Source                 | core       | link       | up         | osc        | LUT4  | CCU2C | FF    |
|------------------------|------------|------------|------------|------------|-------|-------|-------|
| committed              | 111.11 MHz | 113.70 MHz | 110.30 MHz | 188.71 MHz | 6,765 | 583   | 8,117 |
| shared cells changed   | 122.44 MHz | 130.51 MHz | 114.76 MHz | 188.54 MHz | 6,823 | 582   | 8,126 |

With the image's synthesis the host misses the link clock on seed 1, and
the committed source misses core and link. The worst paths are the
host's own:

    core  clk-to-q 0.40 0.40 u_telem.u_count.copy0_TRELLIS_FF_Q_1.Q
          setup    0.00 8.17 u_telem.shift_TRELLIS_FF_Q_32.CE
    link  clk-to-q 0.40 0.40 u_tel_fifo.u_r_peer.u_s1.rst_TRELLIS_FF_Q.Q
          setup    0.00 7.66 u_tel_fifo.u_count.copy1_TRELLIS_FF_Q_2.M

The link path runs from the telemetry FIFO's read reset through its up
flag, the framer's load decision and its pop into the FIFO's output count.
The core path is the telemetry byte count into the shift register enable.
No host RTL was changed, and seeds 2 and 3 were not run.

## 8. Merged RTL with the report queues and token checks

The runs below used `make ooc-host` on the working tree of branch hostfix,
on top of commit 330d79d, with the installed tools of section 7. The error
report queues and the token checks were merged after run 20.

### 8.1 Cause

On the merged RTL the host missed core and link on seed 1. Both worst paths
ran through logic that the report queues added.

    ERROR: Max frequency for clock 'core_clk': 106.17 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock 'link_clk': 123.76 MHz (FAIL at 133.33 MHz)
    core  clk-to-q 0.40 0.40 u_telem.g_intake[8].u_head.copy2_TRELLIS_FF_Q_1.Q
          setup    0.00 9.42 u_telem.g_intake[8].u_first.copy1_TRELLIS_FF_Q_21.M
    link  clk-to-q 0.40 0.40 u_tel_reports.u_lost_ded.copy0_TRELLIS_FF_Q_8.Q
          setup    0.00 8.08 u_tel_reports.u_lost_ded.copy1_TRELLIS_FF_Q_3.M

The core path formed an intake's fill as tail minus head, then the store
decision, the loss flags and the enable of the first-loss register, in
eight LUTs. The link path compared a report queue's 16-bit lost count with
zero, decided a send and selected the next count. In the routed full image
of 048e440 (Full place and route of the whole image, routed run of 048e440)
the worst core path ran from the telemetry byte count into the sequence
numbers (12.7 ns) and the worst link path from the framer's byte index into
its packet state (11.0 ns). A LUT-depth count of the netlist found further
paths of nine and ten levels: the priority pick of the intakes, the error
queue's valid into the packet start and header, the status word address
formed by adders from the byte count, and the counter RAM's read port
decoder.

### 8.2 Fix

Each path was cut where a compare or a decision could be taken from a
register. No port of the unit changed.

| Block                | Change                                                                                  |
|----------------------|-----------------------------------------------------------------------------------------|
| Error intake         | Fill and a waiting flag registered per source beside the pointers, a lost uncorrectable report known from the fill alone, the source picked in groups of four, the write register loaded on every free cycle |
| Packet generator     | Last byte of a phase flagged a byte ahead, end of packet acted on a cycle later, error queue output seen a cycle late, status word address stepped by a page and offset register with the next word kept beside it, read wait judged from a registered copy of the status flag |
| Counter RAM          | Read port registers the data bits and the syndrome instead of the codeword               |
| Framer               | Byte index compares registered, source states of the staged word and the open packet registered, packet state closed from registered terms, read pointer kept one issue ahead, header fields taken a cycle after their fetch, source of the next load chosen a cycle ahead |
| Link RAM reports     | Valid and type of each report registered before the report queue                        |
| Report queue (shared)| Whether each lost count is above zero registered beside it, both outcomes of the queue's ready formed ahead, a waiting count offered to the queue without its ready |

The counter RAM's update path keeps its codeword register, because a
register of data bits behind the syndrome would let one upset be written
back as a valid word. The shared report queue behaves as before cycle for
cycle. A testbench outside the project ran the old and the new queue side
by side for 2.4 million source cycles with the reader held off for long
stretches, reached the saturated counts and a source reset, and found no
difference in the output or the counts. The same bench failed on a copy
with the saturation term removed.

The following latencies were added, each on a path that no test checks
cycle by cycle.

| Change                                    | Added latency                     |
|-------------------------------------------|-----------------------------------|
| Error packet after its entry reaches the queue output | 1 core cycle          |
| Gap between two telemetry packets         | 1 core cycle                      |
| Read request cleared after its response   | 1 core cycle                      |
| Read after a status packet                | 1 core cycle                      |
| Frame source change at a packet boundary  | up to 1 link cycle                |
| Frame header fields for LINK_FRAMES and LINK_EVENTS | 1 link cycle, before the frame is counted |

### 8.3 Result

The final RTL is that of run 31 below. The following table gives its
post-route maximum frequencies in MHz beside those of the merged RTL, with
the yosys statistics. The LUT column counts LUT4 + 2 x CCU2C + 6 x
TRELLIS_DPR16X4, as in section 1.

| Source     | Seed | core   | link   | up     | osc    | LUT4   | CCU2C | DPR16X4 | FF     | LUT    |
|------------|------|--------|--------|--------|--------|--------|-------|---------|--------|--------|
| merged RTL | 1    | 106.17 | 123.76 | 124.64 | 182.62 | 10,002 | 770   | 248     | 11,328 | 13,030 |
| merged RTL | 2    | 106.16 | 109.39 | 108.10 | 183.35 |        |       |         |        |        |
| run 31     | 1    | 121.02 | 136.50 | 114.36 | 191.42 | 10,121 | 748   | 248     | 11,570 | 13,105 |
| run 31     | 2    | 127.60 | 133.48 | 96.11  | 174.79 |        |       |         |        |        |
| run 31     | 3    | 113.51 | 103.59 | 90.48  | 173.25 |        |       |         |        |        |

Run 31 meets every target on seeds 1 and 2, and `make ooc-host` passes,
with no hold violation in the post-route analysis. The margin is 0.8 % on
the core clock of seed 1 and 0.1 % on the link clock of seed 2. Seed 3
misses both. Its link path runs from the telemetry report queue's full flag
through the loss decision into the enable of its first-loss register, with
8.36 ns of its 9.65 ns in routing, and its core path is the counter RAM's
adder and encoder into the distributed RAM (8.81 ns). The unit grows by 75
LUTs and 242 flip-flops, most of them the triplicated flags and counts of
the error intake.

    Info: Max frequency for clock 'core_clk': 121.02 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'link_clk': 136.50 MHz (PASS at 133.33 MHz)
    seed 1  core  u_regs.u_count.u_slot_read  -> u_regs.u_count.u_pending_taken  8.26 ns
            link  u_framer.u_half             -> u_framer.u_sent                 7.33 ns
    seed 2  core  u_telem.u_fill              -> u_telem.u_word_ahead            7.84 ns
            link  u_ring_recv.u_count         -> u_framer.u_take_tel             7.49 ns
    seed 3  core  u_regs.u_count.u_pending_taken -> u_regs.u_count.store         8.81 ns
            link  u_tel_reports.u_fifo.u_full -> u_tel_reports.u_first           9.65 ns

The steps of this work are given in the following table as runs 21 to 31,
each adding its change to the one before. Run 25 met both targets on seeds
1 and 3. It also registered the counter RAM's update path behind the
syndrome, which run 26 withdrew for the reason of section 8.2. The worst
paths moved between runs and seeds among the framer's fill side, the report
queues' write sides inside the shared FIFO, the counter RAM's pending-count
mux and the telemetry byte handshake, with routes of 1 to 2 ns between LUTs
across the unit's spread over four clock domains.

| Run | Change before the run                                                        | Seed 1 core / link | Seed 2 core / link | Seed 3 core / link |
|-----|------------------------------------------------------------------------------|--------------------|--------------------|--------------------|
| 21  | Intake fill registered, phase end flag, error queue seen late, counter RAM syndromes registered, byte index compares, read pointer ahead | 108.23 / 128.45 | | |
| 22  | Lost uncorrectable report from the fill, status addresses as a table         | 112.30 / 125.94    | 114.03 / 120.99    |                    |
| 23  | Waiting flags and a prefix pick, header fields from current, report valid and type registered, lost counts' zero flags, address adders restored | 114.93 / 137.25 | 111.09 / 117.98 | 115.27 / 123.93 |
| 24  | Status address stepped by a register, end of packet a cycle later            | 115.09 / 117.86    | 118.86 / 133.01    |                    |
| 25  | Source picked in groups of four, waiting count offered without ready         | 121.55 / 136.15    | 114.89 / 120.26    | 123.11 / 137.48    |
| 26  | Read wait from a registered status flag, update path back to its codeword    | 121.02 / 128.30    |                    |                    |
| 27  | Packet state closed from registered terms                                    | 115.37 / 121.40    |                    |                    |
| 28  | Report queue counts selected by the ready                                    | 125.99 / 123.38    | 118.75 / 132.19    | 127.96 / 115.14    |
| 29  | Next load source chosen a cycle ahead                                        | 110.99 / 130.46    | 117.90 / 133.73    |                    |
| 30  | Next status word kept beside the address                                     | 121.70 / 126.10    | 114.97 / 131.27    |                    |
| 31  | Source states of the staged word and the open packet registered as such     | 121.02 / 136.50    | 127.60 / 133.48    | 113.51 / 103.59    |

### 8.4 Behaviour at the ports

`make -j2 -O test` ran on the final RTL. The unit testbenches gave 210
passed, including the report queue's own testbench, and the top-level CI
set 11 passed with dr3_board_reset as its listed miss. Every compared
top-level run matched the model byte for byte, the upset runs were masked
and repaired, and line coverage was 95.5 % (2,093 of 2,191 lines), so the
added latencies of section 8.2 change nothing that the tests check.

### 8.5 Not checked

Seed 3 of the merged RTL was not run. The margins of run 31 are smaller
than the spread between seeds, as seed 3 shows, so a further change in the
unit or its shared cells can move either clock below its target again. The
report queues' paths inside the shared FIFO and the counter RAM's write
path are the likeliest to need a further register. Hold timing beyond nextpnr's own analysis, the full image and
the placement of the copies were not checked, and the routed full image's
paths of section 8.1 were not timed again. The shared FIFO's own paths,
its write enable fan-out and its read issue count, were not changed.

### 8.6 With the ring's report queue

The report queue of runs 21 to 31 and the ring's version of the same
change (runs/ooc-ring.md, section 9) were written side by side, and the
merged tree keeps the ring's. Both take the lost-count compares off the
queue's write and behave as before cycle for cycle. `make ooc-host` on
the merged tree (commit of this section) gave the following figures in
MHz.

| Seed | core   | link   | up     | osc    |
|------|--------|--------|--------|--------|
| 1    | 120.55 | 149.50 | 127.19 | 181.72 |
| 2    | 121.09 | 124.52 | 119.09 | 192.90 |

Seed 1 meets every clock, and seed 2 misses the link clock by 6.6%. The
paths of seed 2 were not read.

## 9. Four seeds of the merged RTL

The runs below used `make ooc-host SEED=n BUILD=build/<run>/s<n>` on the
working tree of this section, on top of the tree of section 8.6, with the
installed tools of section 7. The four seeds of a run were made side by
side from the same sources, and run 37 on a copy of the tree that held its
framer change. Runs 32 to 35 each add their change to the one before, and
runs 36 and 37 each tried one more change on top of run 35. Both were
withdrawn, so the final RTL is that of run 35.

### 9.1 Cause

The tree of section 8.6 met every clock on seed 1 only, with 0.5 % margin
on the core clock. Seeds 2 and 3 missed the link clock and seed 4 both.

    seed 1  Info: Max frequency for clock 'core_clk': 120.55 MHz (PASS at 120.00 MHz)
    seed 2  ERROR: Max frequency for clock 'link_clk': 124.52 MHz (FAIL at 133.33 MHz)
    seed 3  ERROR: Max frequency for clock 'link_clk': 130.38 MHz (FAIL at 133.33 MHz)
    seed 4  ERROR: Max frequency for clock 'core_clk': 108.35 MHz (FAIL at 120.00 MHz)
    seed 4  ERROR: Max frequency for clock 'link_clk': 126.04 MHz (FAIL at 133.33 MHz)

The worst paths of the four seeds are given in the following table.

| Seed | Clock | From                          | To                               | Delay   | Routing |
|------|-------|-------------------------------|----------------------------------|---------|---------|
| 1    | core  | u_regs.u_count.u_pending_taken | u_regs.u_count.store (write data) | 8.29 ns | 5.99 ns |
| 2    | core  | u_regs.u_count.u_pending_taken | u_regs.u_count.store (write data) | 8.26 ns | 5.81 ns |
| 2    | link  | u_buffer_reports.u_any        | u_buffer_reports.u_fifo.mem      | 8.03 ns | 6.38 ns |
| 3    | link  | u_tel_fifo.u_count            | u_tel_fifo.u_count (through the framer's load) | 7.68 ns | 5.84 ns |
| 4    | core  | u_telem.u_fill                | u_telem.u_word_ahead             | 9.23 ns | 7.39 ns |
| 4    | link  | u_buffer_reports.u_any        | u_buffer_reports.u_fifo.mem      | 7.93 ns | 6.28 ns |

Seeds 2 and 4 were routed again with `--detailed-timing-report` to list
every late endpoint. Besides the paths above, the late link endpoints were
the lost counts of both report queues (9 on seed 2, 22 on seed 4) and the
framer's byte count and frame flags, and the late core endpoints on seed 4
were the counter RAM's pending count and the status word. Within 10 % of
the period lay many more, in the error intakes, the period counter, the
commit flags, the framer's load decision and its byte head. Every one of
these paths passed six to eight LUTs, counting the voter of each
triplicated register, and 75 to 80 % of its delay was routing, at 0.7 to
1.5 ns a net across the unit's spread. The spread moves with the seed, so
any path of that depth can lead on some seed.

### 9.2 Fix

Each path was cut where a decision could be formed a cycle ahead from
registers, or where a stage could be added without a change at the ports.
The changes are listed in the following table.

| Block               | Change                                                                                  | Behaviour at the ports |
|---------------------|-----------------------------------------------------------------------------------------|------------------------|
| Counter RAM         | New word held a cycle as a codeword before its write, with the slot and the enable triplicated | Counts a cycle older |
| Counter RAM         | Pending count picked by one-hot flags of the slot read                                  | Unchanged |
| Packet generator    | Byte offered, word completed and output free kept as flags, formed for both outcomes of the byte handshake | Unchanged |
| Packet generator    | Status word step formed in the cycle after each change of the word ahead                | Unchanged |
| Packet generator    | Microsecond and period ticks registered from the count, period compare registered      | One case, below |
| Register file       | Field strobes decoded from the command's address and registered beside the write       | Unchanged |
| Framer              | Buffer byte encoded after its register                                                  | Unchanged |
| Framer              | Frame end and fetch formed in the first half of each byte, room in the byte queue registered | Unchanged |
| Report queue (shared) | Saturated counts flagged beside the counts, lost record terms copied into flip-flops | Unchanged |

An upset in the held codeword of the counter RAM is a single-bit error
that the next visit of the slot corrects and reports, as for any word of
the RAM. The lost record terms of the report queue are plain flip-flops
reloaded every cycle from triplicated state, so an upset lasts one cycle,
as in the registered inputs of the queue. The report queue is shared with
the ring (its link, capture and HyperRAM report queues and its intake), so
the change reaches the ring unit as well. The first form of the lost
record (run 33) was mapped with its select on the flip-flops' LSR inputs,
and that path led the link clock on seeds 2 to 4 of run 33. Run 34 copies
the terms instead.

The counter RAM's read port returns a count up to 28 core cycles old
instead of 27 and reads as zero for one cycle longer after a core reset,
and the specification gives the new figures. A TELEM_PERIOD write that
lands in the cycle of a period tick is seen one period (1,024 core cycles)
later. No other output changes in any cycle.

### 9.3 Equivalence

Each registered flag has a check in the RTL, ignored by synthesis, that
reports an error in any cycle in which the flag differs from the terms that
it replaces. The unit and top-level testbenches run with these checks.
Each changed module was also run side by side with its RTL of section 8.6
in a Verilator testbench outside the project, with random stimulus, resets
and stalls, and every output compared in every cycle. The SAT check used
yosys `sat -tempinduct` on the framer, with the byte buffer's read data as
a free input and every triplicated register starting at its reset value.

| Check                         | Stimulus                                          | Result |
|-------------------------------|---------------------------------------------------|--------|
| Packet generator side by side | 4,000,000 cycles, 505,059 packet words            | 0 differences |
| Framer side by side           | 3,000,000 cycles, 22,939 frames                   | 0 differences |
| Report queue side by side     | 3,000,000 source cycles, 691,448 records of which 456,667 lost records, saturated counts reached | 0 differences |
| Counter RAM side by side      | 1,000,000 cycles, 271 planted single-bit upsets, 201 reports | RAM equal to the old RAM an edge earlier at every compared edge, read port zero flag a cycle later, error reports equal |
| Framer SAT induction          | Frame end, fetch and byte queue room equal to their terms, byte queue bound | Proven at induction length 1 |

The packet generator bench keeps TELEM_PERIOD writes out of the tick's
cycle. An earlier build of the bench that allowed them diverged at cycle
1,960,046, 46 cycles after such a write, as expected. The counter RAM bench
compares after the sweep of each reset, because a write in flight at a
reset is dropped by the new RAM and landed by the old one, and the sweep
rewrites every word before the read port shows it.

Every check was seen to fail on a planted fault, listed in the following
table. The register file's check ran in a small bench of random writes
that passes on the final RTL (20,000 cycles, 9,876 writes).

| Planted fault                                            | Check that caught it |
|----------------------------------------------------------|----------------------|
| Completion flag formed from the wrong fill               | Packet generator bench, 49,974 differences, and the handshake check |
| Status word step not formed                              | Step check |
| Microsecond tick a count early                           | Tick check |
| Fetch formed without the half byte                       | Framer flag check |
| Byte queue room counting an issue as none                | Framer flag check |
| Write slot of the counter RAM taken a cycle early        | Counter RAM bench, 7,194,160 differences |
| One-hot slot shifted by one                              | One-hot check |
| Saturation compare at 0xFFFE replaced by 0xFFFD          | Report queue flag check |
| Lost record flag copied from the current flag            | Lost record check |
| Field strobe of head 1 decoded at the next field         | Strobe check |
| Incoming byte left out of the frame end                  | SAT check, not proven at induction lengths 1 to 3 |

The framer bench did not catch the last fault, because its traffic never
lets the byte queue run empty inside a packet.

`make lint`, `make unit` and `make top-sim` passed on the final RTL. The
unit set gave 211 passed and 0 failed. The top-level CI set gave 11 passed
and 0 failed, with dr3_board_reset as its listed miss, every compared run
matching the model, the upset runs masked and repaired, and line coverage
of 94.3 % (2,194 of 2,326 lines). No check in the RTL fired in these runs.

### 9.4 Result

The following table gives the post-route maximum frequencies in MHz of the
tree of section 8.6 and of run 35 on seeds 1 to 4, with the yosys
statistics. The LUT column counts LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4,
as in section 1.

| Source       | Seed | core   | link   | up     | osc    | Result              |
|--------------|------|--------|--------|--------|--------|---------------------|
| Section 8.6  | 1    | 120.55 | 149.50 | 127.19 | 181.72 | met                 |
| Section 8.6  | 2    | 121.09 | 124.52 | 119.09 | 192.90 | link missed         |
| Section 8.6  | 3    | 127.58 | 130.38 | 118.46 | 195.27 | link missed         |
| Section 8.6  | 4    | 108.35 | 126.04 | 104.40 | 176.65 | core, link missed   |
| Run 35       | 1    | 123.21 | 136.99 | 99.63  | 182.42 | met                 |
| Run 35       | 2    | 125.83 | 130.34 | 110.88 | 189.54 | link missed         |
| Run 35       | 3    | 119.85 | 124.44 | 87.09  | 200.60 | core, link missed   |
| Run 35       | 4    | 121.37 | 130.12 | 100.01 | 180.44 | link missed         |

| Source      | LUT4   | CCU2C | DPR16X4 | FF     | LUT    | EBR |
|-------------|--------|-------|---------|--------|--------|-----|
| Section 8.6 | 9,995  | 748   | 248     | 11,570 | 12,979 | 4   |
| Run 35      | 10,150 | 754   | 248     | 11,854 | 13,146 | 4   |

    seed 1  Info: Max frequency for clock 'core_clk': 123.21 MHz (PASS at 120.00 MHz)
    seed 1  Info: Max frequency for clock 'link_clk': 136.99 MHz (PASS at 133.33 MHz)
    seed 2  ERROR: Max frequency for clock 'link_clk': 130.34 MHz (FAIL at 133.33 MHz)
    seed 3  ERROR: Max frequency for clock 'core_clk': 119.85 MHz (FAIL at 120.00 MHz)
    seed 3  ERROR: Max frequency for clock 'link_clk': 124.44 MHz (FAIL at 133.33 MHz)
    seed 4  ERROR: Max frequency for clock 'link_clk': 130.12 MHz (FAIL at 133.33 MHz)

Run 35 meets every clock on seed 1, with 2.7 % margin on both the core and
the link clock, and does not meet the target of this section. Seeds 2 and
4 miss the link clock by 2.2 and 2.4 %, and seed 3 misses the core clock
by 0.1 % and the link clock by 6.7 %. The core clock now meets its target
on seeds 1, 2 and 4, with 1.1 to 4.9 % margin. The up clock fell on every
seed, to 87.09 MHz at worst, which is still 31 % above its target. No
uplink logic was changed, so the fall comes from the placement. The
post-route analysis found no hold violation on any seed of run 35
(`flow/timing_summary.py`, run again by hand on seeds 2 to 4 because
nextpnr stops the make target on a missed clock).

The worst paths of run 35 are given in the following table. Most of them
now start inside the shared FIFO, at its reset synchronizers or its output
count, or run through the framer's fill side and load decision.

| Seed | Clock | From                                | To                              | Delay   | Routing |
|------|-------|-------------------------------------|---------------------------------|---------|---------|
| 1    | core  | u_cmd_fifo.u_count                  | u_cmd_fifo.u_count (through pop) | 8.11 ns | 6.46 ns |
| 1    | link  | u_tel_fifo read reset synchronizer  | u_framer.u_take_tel             | 7.29 ns | 5.64 ns |
| 2    | core  | u_telem.u_queue read reset synchronizer | u_telem.u_queue.u_count     | 7.95 ns | 6.11 ns |
| 2    | link  | u_framer.u_byte_zero                | u_framer.u_byte_index           | 7.67 ns | 6.02 ns |
| 3    | core  | u_buffer_reports.u_fifo read reset synchronizer | u_buffer_reports.u_fifo.u_count | 8.35 ns | 6.51 ns |
| 3    | link  | u_framer.u_staged                   | u_framer.u_byte_last            | 8.03 ns | 6.38 ns |
| 4    | core  | u_regs.u_count.u_pending_taken      | u_regs.u_count.word_held        | 8.24 ns | 6.04 ns |
| 4    | link  | u_tel_fifo read reset synchronizer  | u_framer.u_take_tel             | 7.68 ns | 6.03 ns |

The steps are given in the following table, with the core and link
figures in MHz of each seed.

| Run | Change before the run                                                        | Seed 1 core / link | Seed 2 core / link | Seed 3 core / link | Seed 4 core / link |
|-----|------------------------------------------------------------------------------|--------------------|--------------------|--------------------|--------------------|
| 32  | Counter RAM word held before its write, byte handshake flags, buffer byte encoded after its register | 119.60 / 119.90 | 119.60 / 120.85 | 119.12 / 118.37 | 119.67 / 139.26 |
| 33  | Frame end and fetch a half byte ahead, report queue saturation flags and lost record register, status word step ahead, one-hot pending pick | 118.53 / 101.10 | 125.47 / 138.10 | 113.30 / 107.34 | 124.61 / 132.98 |
| 34  | Lost record terms copied, ticks and period compare registered                | 116.13 / 110.82    | 133.14 / 131.56    | 120.11 / 122.40    | 123.02 / 137.59    |
| 35  | Field strobes registered, byte queue room registered (final)                 | 123.21 / 136.99    | 125.83 / 130.34    | 119.85 / 124.44    | 121.37 / 130.12    |
| 36  | Report address taken on every cycle without a pending lost report (withdrawn) | 121.68 / 127.86   | 116.89 / 128.67    | 123.12 / 126.98    | 118.15 / 129.32    |
| 37  | Framer's put written out from the registers, next load source formed for a load and for none (withdrawn) | 114.67 / 128.12 | 126.02 / 130.62 | 120.38 / 124.75 | 125.44 / 138.43 |

Each step shortened the paths that it aimed at, and each moved the worst
path of some seed to another path of about the same depth. Run 36 took the
queue's ready flag off 72 enables of the report address and lost the link
clock on every seed, seed 1 included. Run 37 changed only the framer's
logic between the same registers, which `equiv_simple` and `equiv_induct`
proved equal to run 35 (3,156 of 3,156 equivalence points, and 2 left
unproven on a planted fault), and it met every clock on seed 4 but lost
both on seed 1. Both were withdrawn. Between runs the result moved by up to
20 % on one seed, more than the margins that any run reached.

### 9.5 Not checked

The target of this section is not met. A further level must come out of
the paths of the table above, and several of them lie in the shared FIFO
(the read side's reset and output count, which feed every pop) and in the
framer's fill recurrence and load decision. The read-mux paths of the
register file (the read address into the global and head blocks) and the
error intakes' priority pick into their counts were also close on some
seeds and were not changed.

Run 35 was timed out of context only. The full image, the placement of
the copies and hold beyond nextpnr's own analysis were not checked. The
ring was run out of context once, on seed 1, with and without the changed
report queue, and the figures in MHz are given in the following table.
Both miss hram_clk, as the ring's own record reports for its tree, and no
clock that met its target misses it with the change. Seeds 2 to 4 of the
ring were not run.

| Report queue  | hram_clk | link_clk | cap_clk | core_clk |
|---------------|----------|----------|---------|----------|
| Section 8.6   | 112.07   | 139.70   | 193.20  | 142.88   |
| Run 35        | 125.39   | 148.61   | 162.21  | 143.72   |

The side-by-side benches ran outside the project and are not part of
`make test`, but the checks in the RTL are. The SAT proof covers the
framer's send side only, and the other retimed flags rest on the benches
and the checks in the RTL. The register file's field strobes were checked
by their check in the RTL only, in the small bench and the top-level runs.

## 10. Command FIFO with its taken pointer

`make ooc-host SEED=n` on 74f11c6, whose command FIFO counts the words
taken at its output in a second Gray pointer, the uplink holding a reset
request until the core has taken the reset frame, and whose framer and
register file form the RESET_LOSS link term from two quiet flags.

| Seed | core (120) | link (133.3) | up (66.7) | osc (33.3) |
|---|---|---|---|---|
| 1 | 118.6 (missed) | 144.7 | 101.3 | 149.8 |
| 2 | 127.0 | 123.6 (missed) | 92.2 | 194.4 |
| 3 | 125.7 | 132.6 (missed) | 110.7 | 181.1 |

Seed 1's core path runs from the command FIFO's output count through its
voter back into the count (8.43 ns, 6.95 ns of it routing). The pop that
moves the count now also enables the taken pointer, so its fan-out grew
by the pointer's copies. The link clock misses on seeds 2 and 3 as it did
on seeds 2 to 4 of section 9. In the full image on the same RTL every
clock met on four seeds (pnr-full.md, tenth attempt).

## 11. Command FIFO on the up board reset, every counter word scrubbed

`make ooc-host SEED=n` on 31dc1b4 (host RTL of c3a4c99), whose command
FIFO has no taken pointer and whose write side is on the up-domain board
reset, and whose counter sequencer visits a spare word after each pass.
The three seeds were run side by side, each with its own build folder.

| Seed | core (120) | link (133.3) | up (66.7) | osc (33.3) |
|---|---|---|---|---|
| 1 | 129.9 | 133.4 | 124.9 | 188.3 |
| 2 | 125.6 | 119.5 (missed) | 124.5 | 195.6 |
| 3 | 116.2 (missed) | 136.1 | 89.2 | 180.0 |

Seed 1 meets every clock, link by 0.05%. Seed 3's core path is the
command FIFO's output count again, from the write pointer's peer
synchronizer into the count (8.60 ns, 6.95 ns routing); seed 2's link
path runs from the telemetry FIFO's read-side valid stage into its read
pointer (8.37 ns, 7.07 ns routing). The up clock gained on seeds 1 and 2
(124.9 and 124.5 against 101.3 and 92.2) with the 6-bit wait counter gone.
In the full image on the same netlist the host's clocks met on all four
seeds (pnr-full.md, eleventh attempt).

## 12. Counter RAM port reports

`make ooc-host SEED=n BUILD=build/ooc-seed<n>` on the RTL of 9ff693b,
whose counter RAM port passes its error flags to a fourteenth report
intake. The three seeds were run side by side.

| Seed | core (120) | link (133.3) | up (66.7) | osc (33.3) |
|---|---|---|---|---|
| 1 | 129.1 | 130.8 (missed) | 125.9 | 194.6 |
| 2 | 127.4 | 140.3 | 99.4 | 189.0 |
| 3 | 125.8 | 129.4 (missed) | 119.5 | 199.8 |

Seed 2 meets every clock. The link misses of seeds 1 and 3 lie in the
framer, whose RTL has not changed: from the room flag into the byte-last
flag (7.64 ns, 5.99 ns routing) and from the ring receiver's count into
the telemetry take (7.72 ns, 6.07 ns routing). The core clock meets on
every seed. Its limits are the read port's address into the configuration
read mux (seed 1, 7.74 ns), the error queue's write count (seed 2) and
the intake's priority into the link side's intake count (seed 3, 7.95
ns), which the new intake joins in the last group of four. In the full
image on the same netlist the host's clocks met on all four seeds
(pnr-full.md, twelfth attempt).
