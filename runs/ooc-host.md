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
