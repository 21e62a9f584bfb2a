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
start of the board reset instead). From the first core edge after every
domain has left reset, it samples a set of control signals on their own
clocks and fails on any X or Z:

| Clock | Signals                                                                                  |
|-------|------------------------------------------------------------------------------------------|
| core  | core reset, packet FIFO up flags, each head's rx, filter, flicker and rate valids and the rx and filter readies, joined, trained, training failed |
| hram  | hram reset, packet FIFO valids and readies, HyperRAM CK, CK#, CS# and RESET#, two ring level bits |
| link  | link reset, link FIFO valid, ready and up, telemetry FIFO valid and up, downlink clock and lanes |
| up    | up reset                                                                                 |

`make xstate` (tb/scripts/xstate.py) compiles and runs it on the words of
the basic case and fails unless the run prints a pass with at least one
sample. `make xstate-fault` forces one receiver valid to X for one core
cycle, and the run must then fail.

## 2. Result

`make xstate` was run on 2026-12-21 on the working tree of branch verif
(over commit 048e440) and failed, as the hand runs before it had. It took
5 min 54 s for 421 us of image time, with the build folder build/xstate.

    FAIL xstate_late: 142800 samples, 41974 unknown, first on the link clock (...x1000x1)

Every domain left reset at 1.36 us, and from 1.63 us on the link-side
control signals were unknown:

    1355556 xstate_tb: every domain out of reset, sampling
    1630000 xstate_tb: ERROR unknown link control bit: ...x1000x1
    401355556 xstate_tb: ERROR ring not trained after 400 us

The unknown bits are the host's ready to the ring's link FIFO and the
telemetry FIFO's valid. A dump of the host from 1.40 to 1.65 us, made by
hand on the same compile, traced them back, in this order, through the
telemetry FIFO's output count and read pointer, its synchronized write
pointer, the telemetry queue's write valid, the lost-report count
(err_lost) and the counter store's pending counts, to the counter
increments that reach the host at the first core edge after the release
(1.41 us): DROP_RESYNC, BAD_WORDS, SEC and DED of both heads. Those come
from the receivers and the FIFO error reports, whose rx domains have no
clock yet at that time. Once the telemetry FIFO's pointers are unknown,
the X holds through the framer's feedback. The flip-flop where the X
starts was not found.

The ring also did not train within 400 us, where the same RTL trains at
260 us in Verilator, so the heads then played 1,062 words each into an
untrained image. Whether an unknown value stops the training was not
traced.

On the device every flip-flop and EBR starts from the bitstream's initial
value, so these are simulation results until a flip-flop that reaches a
control output without a reset is named. They are listed in the README.

## 3. Not run

A hand run with the heads clocked through the board reset simulated less
than 10 us in 7 minutes and was stopped, so it gave no result.
`make xstate-fault` was not run, because the plain run already fails on an
X. The check has not been seen to pass, and no unit was run alone.
