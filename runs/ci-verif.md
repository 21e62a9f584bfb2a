<!-- ==========================================================================
     ci-verif.md
     CI run with the receiver fill, crossing and board reset tests
     ========================================================================== -->

# CI run with the new tests

## 1. Run

`make -j4 -O test XING=build/xing-copy/xing.v` was run on 2026-12-21 from
02:48 to 03:18 UTC on the tree of commit 2453d0f (over commit
048e440). XING pointed the crossing test at a copy of rtl/common/xing.v
as committed later in 3f4f509, because this tree has none. The
synthesis netlist of the same RTL was already built (`make synth`, 17 min
from 01:23 UTC), so synthesis and its checks did not run again, and pack
used that netlist. The machine ran about 34 jobs on 15 cores throughout.

Every target passed, with one listed miss.

| Target     | Result                                                              |
|------------|---------------------------------------------------------------------|
| model-test | 113 passed (4 min 58 s)                                             |
| lint, pins | passed, 246 pin checks                                              |
| unit       | 169 passed, 0 failed (166 before, plus xing, xing_skid, rx_start_fill) |
| top-sim    | 10 passed, 0 failed, 1 listed miss (dr3_board_reset)                |
| pack       | passed                                                              |
| mutants    | 7 passed                                                            |

The wall time was 29 min 31 s (52 min of user time). The CI figure of 18
min in the README was taken on a clean copy with a lighter load, so the two
cannot be compared. The new tests add about 100 s of simulation to the
top-level set (dr3_board_reset), two crossing builds of 62 s and 46 s and
3.6 s of receiver simulation to the unit set. Run alone on this machine,
`make top-sim` had taken 20 min 38 s at 01:26 to 01:47 UTC without the
board test.

## 2. Line coverage

The top-level CI set covers 1,843 of 1,936 RTL lines (95.2%), unchanged
from before, against the 90% target. The board reset test adds no line
that the other tests miss.

## 3. Receiver FIFO fill

Test rx_start_fill runs the receiver testbench on the start case with the
core taking a token in 3% of cycles (`+ready_pct=97 +tail_us=400`, seed 9),
the hand run of runs/ooc-rx.md, section 6. It checks that the FIFO level
rises above the grant threshold of 508 and stops at the bound of 510 of
the Functional Specification, section 4.4, with no granted write refused,
that the delivered events are the model's in order and every TIME token a
model token in time order, that the model's events equal those delivered
plus DROP_RESET, and that the other receiver counters equal the model's.

    PASS rx_start_fill: level peak 510 (threshold 508, bound 510), 0 refused,
         1108 of 8110 events delivered, DROP_RESET 7002, failed: none

Its fault inputs (a peak of at least 513, one model event more, the first
two delivered events swapped and BAD_WORDS one higher) were applied once by
calling the check on the same run, and all four checks failed:

    level peak 510 (threshold 508, bound 510), 0 refused, 1108 of 8111 events delivered,
    DROP_RESET 7002, failed: level, order, count, counters

A first version required every delivered token in model order and failed
the good run, because a TIME token can move against the events around a
refused write. Only events are now held to the model's order.

## 4. Registered stream crossing

Test xing passed on all eight pairs with no word lost, and xing_skid lost
48,710 words over its eight pairs and so passed (runs/xing-unit.md).

## 5. Board reset

Test dr3_board_reset pulls reset_n low for 1 us at 637,272 ns of case time,
150 ns into a packet copy of head B, so that both receivers, the core, the
packet FIFO (21 words of head B in flight) and the link (2 words) are inside
a packet. Every first-access check of the testbench passed: both JOIN
tokens came first, 82 ns after their releases, the read queued in the
first up cycle after every domain was released was answered, the ring
opened after training with packets waiting in both coder FIFOs, and the
first link FIFO word started a packet.

The model comparison fails one check and the test is listed in
tests/known_misses.tsv:

    FAIL head a join point after the core reset at 637272 ns: no time word between the reset
         and the JOIN packet gives that packet

The same case with 3 Hz noise and the reset at 640 us passed all 15
comparison checks, but there the hram reset found no packet open, which
the testbench counts as an error. The cause of the join point failure was
not traced.

## 6. Not run

Synthesis and its checks were not run again. `make unit-fault` and `make
top-sim-fault` were not run as whole targets; the fault inputs of the new
receiver check were applied by hand as described, and the crossing test's
inverted expectation runs in CI. `make full-rate`, `make gate-sim` and
`make xstate` are outside CI (runs/full-rate.md, runs/gate-sim.md,
runs/xstate.md).
