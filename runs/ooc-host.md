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
