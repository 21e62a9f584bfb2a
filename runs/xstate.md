<!-- ==========================================================================
     xstate.md
     Four-state run of the image under Icarus Verilog
     ========================================================================== -->

# Four-state run

## 1. Method

`tb/xstate_tb.sv` runs the RTL of the whole image under Icarus Verilog 13
(`iverilog -g2012`), where every flip-flop and RAM word starts as X. It
drives the pins with the sensor and HyperRAM models of the top-level
testbench, holds the uplink idle, and waits for the ring's training before
the heads play their words (`+heads_early=1` clocks the heads from the
start of the board reset instead). The board reset is asserted at 1 ns and
released at 500 ns. From the first core edge after every domain has left
reset, the bench samples a set of control signals on their own clocks and
fails on any X or Z. The sampled signals are listed below.

| Clock | Signals                                                                                  |
|-------|------------------------------------------------------------------------------------------|
| core  | core reset, packet FIFO up flags, each head's rx valid and credit, filter, flicker and rate valids, coder word valid and intake FIFO up flag, joined, trained, training failed |
| hram  | hram reset, packet FIFO valids and readies, HyperRAM CK, CK#, CS# and RESET#, two ring level bits |
| link  | link reset, ring link valid, credit and up, downlink clock and lanes, telemetry FIFO valid and up |
| up    | up reset                                                                                 |

`make xstate` (tb/scripts/xstate.py) compiles and runs it on the words of
the basic case and fails unless the run prints a pass with at least one
sample. `make xstate-fault` forces one receiver valid to X for one core
cycle, and the run must then fail.

## 2. Cause of the unknown values

The first run held the board reset from time zero (`reg reset_n = 1'b0`).
An event simulator sees no edge in a level that is present from time zero,
so the asynchronous preset of a reset synchronizer (`posedge arst` in
`rst_sync3`) never fires for it. A synchronizer whose clock runs during the
board reset still sets through its clocked branch. The board-reset
synchronizers of the PLL domains (`u_core_brst`, `u_hram_brst` and
`u_link_brst` in rtl/top.v) and of each receiver's rx domain (`u_rx_brst`
in rtl/rx/rx_link.v) have no clock until the PLL locks at 1.30 us, or
until the head clocks start. Their chains therefore shifted from X straight
to 0 without ever asserting, and every flip-flop reset only by the board
reset kept its X. A dump of the first 3 us shows the receivers' staged
core board reset going from X to 0 at 1.30 us without being asserted, and
a watch in the hand runs of section 4 read 000 for the hram, core and link
board resets at 3 us.

Two chains of such flip-flops reached the sampled signals:

| Starting flip-flop                                    | Reset by    | Path to the sampled signal                                                                 |
|-------------------------------------------------------|-------------|--------------------------------------------------------------------------------------------|
| `u_live` in rtl/rx/rx_drain.v (tally arm), each head  | core board  | tally pulse `live && (binary != seen)` unknown once the drain's own reset ends (1.344 us), then the bad-word and resync increments, the host's counter store, the telemetry queue and the telemetry FIFO's pointers (telemetry valid from 1.63 us) |
| `u_snap_req`, `u_snap_ack_sync` in rtl/ring/ring_count.v | hram board  | the status snapshot is never taken, so `st_trained` stays 0                                |

The ring did train. Its sequencer reached its run mode at 260.53 us on the
RTL of the first run and at 261.81 us on the current RTL, where Verilator
gives 260 us, but the trained flag reaches the core side only through the
status snapshot, so the bench saw no training and reported it after 400 us.

On the device the preset acts on the level of the board reset, and every
flip-flop also starts from its configured value, so neither chain is a
design fault. The Yosys ECP5 cell model used by the gate-level run starts
each flip-flop at its set or reset value and is not affected either.

## 3. Fix

The bench now starts with `reset_n` high, pulls it low at 1 ns and
releases it at 500 ns, so every preset sees an edge as on the device. No
RTL was changed. The bench's control list was also brought to the credit
crossings of the current RTL (rx and ring link credits replace the former
readies, the intake FIFO flags are added), since the former names no longer
elaborate.

## 4. Result

The runs below were made on the tree of commit 43141b6, with the
build folder build/xstate. The two hand runs used the previous bench
(reset held from time zero) with a watch of the ring sequencer's mode.

| Run                                          | RTL                        | Result                                                                 |
|----------------------------------------------|----------------------------|------------------------------------------------------------------------|
| hand run, previous bench                     | first run's (commit 2453d0f) | 30,474 unknown, first at 1.63 us on the link clock, sequencer in run mode at 260.53 us, not trained after 300 us |
| hand run, previous bench                     | working tree               | 30,472 unknown, sequencer in run mode at 261.81 us, not trained after 300 us |
| `make xstate`                                | working tree               | pass, 95,540 samples, 0 unknown, trained (heads on at 262.36 us), 1,062 + 1,062 words sent |
| `make xstate-fault`                          | working tree               | fault seen, 95,547 samples, 1,863 unknown, first on the core clock     |

`make xstate` took about 5 minutes for 282 us of image time.

    1355556 xstate_tb: every domain out of reset, sampling
    262355556 xstate_tb: heads on
    xstate_tb: 95540 samples, 0 unknown, 1062 + 1062 words sent
    PASS xstate_late: 95540 samples, 0 unknown

## 5. Not covered

Only the listed control signals are sampled, so unknown data is not
reported. A dump of the first 3 us shows the filter's RAM write enables
(`wr_en` in rtl/filt/filt.v) unknown for 22 ns after the core reset ends,
because the pipeline registers that feed them have no reset and the core
clock runs for only five cycles of the reset. Icarus skips a write with an
unknown enable, and on the device those registers start from zero, so no
write is made. The run with the heads clocked through the board reset
(`+heads_early=1`) was not made, because it simulates less than 10 us in
7 minutes.

## Run on the merged image

`make xstate` was run on commit 32c4a89 (token checks, error report
queues, registered boundaries and synchronizer inputs merged) and passed:

    PASS xstate_late: 95540 samples, 0 unknown

`make xstate-fault` was not run again on this commit.

## Run on the retimed units

Icarus no longer elaborated the image of a50fa8a: the filter read its
commit copy from the slot time array, and the ring's sequencer checked its
commit flag, before either was declared. Verilator accepts this, Icarus
does not. Commit 059b7c2 moves both declarations up. `make xstate` on it
passed:

    PASS xstate_late: 95880 samples, 0 unknown

The run on commit 91db8c7, with the triplicated boundary flags and the
host and ring retiming, gave the same line. `make xstate-fault` on commit
f593ff1 (the same RTL) saw its forced unknown, as it must:

    FAIL xstate_forced (fault seen): 95887 samples, 1 unknown, first on the core clock (001000000000000000011110)

The run on commit 6dd2013 (the RTL of release 1.0, 79d71bb) gave the same
line. The fault run was not repeated on it.

The run on the RTL of release 1.1 (74f11c6, run from the tree of commit
989cb4d) gave the same line:

    PASS xstate_late: 95880 samples, 0 unknown

The fault run was not repeated on it.

The run on commit c51335a (RTL of c3a4c99 with the simulation checks of
ae0a095 and 31dc1b4) gave the same line:

    PASS xstate_late: 95880 samples, 0 unknown

`make xstate-fault` on c51335a saw its forced unknown, as it must:

    FAIL xstate_forced (fault seen): 95887 samples, 1 unknown, first on the core clock (100000000000000000011110)

The run on a clean checkout of commit 3ce0135 (RTL of 9ff693b) gave the
same line:

    PASS xstate_late: 95880 samples, 0 unknown

`make xstate-fault` on the same checkout saw its forced unknown, as it
must:

    FAIL xstate_forced (fault seen): 95887 samples, 1 unknown, first on the core clock (100000000000000000011110)
