<!-- ==========================================================================
     full-rate.md
     Both heads at full event rate through the top level
     ========================================================================== -->

# Full-rate run

## 1. Case and checks

`make full-rate` was run on 2026-12-21 on the tree of commit 2453d0f
(over commit 048e440). It builds the top-level testbench in Verilator 5.046
without coverage (`-O3`) and plays tests/cases/full_rate.json through the
pins: 10.6 ms of scene per head, noise at 660 Hz per pixel (50.7 Mevents/s)
from 40 us on, one blinking source and two moving targets per head, then a
200 us tail. The filter (W = 32, N = 1) and the flicker detector run with
their defaults. The scene spans two full sweep passes of 4.096 ms. The
budget registers are written over the uplink to give four phases, as the
following table shows. Each write lands 16 us before a tick, away from the
sweep's stall after the tick.

| Case time   | Write (both heads)  | Effect                                                          |
|-------------|---------------------|-----------------------------------------------------------------|
| 64 us       | P = 512 (2/us)      | Coded rate below the link's, the ring stays empty               |
| 128 us      | D = 8,192           | Sustained bucket held at 8,192 events                           |
| 2,496 us    | P = 1,984 (7.75/us) | Burst at the peak rate, above the link's, until the bucket empties |
| 5,984 us    | R = 256 (1/us)      | Coded rate far below the link's, the ring drains                |

Besides the checks of every top-level run (model comparison event for
event, frames, count identity, testbench checks), `tb/scripts/full_rate.py`
checks the rate log that the testbench writes every 10 us: each head's
event rate over the scene, no model loss other than filter, flicker and
budget, a ring write rate within 700 Mb/s over every 500 us window, a fill
of at least 1,000 units while the ring write rate exceeds the link's, a
drain to at most 32 units before the scene ends, and the 200 us latency
of every packet whose life falls while the ring holds at most 32 units.
Rates are counted in 7-byte packet FIFO words taken by the ring and by
the host, so they include headers, CRC and padding.

## 2. Result

Every check passed. The run took 20 min of wall time (671 s of
simulation for 14 ms at 26.7 us/s, the rest building and the model), with
the build folder build/full-rate.

    PASS top-level checks: 671 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS event rate: head a 50.91, head b 51.01 Mevents/s, at least 50
    PASS losses: head a: DROP_FILTER 12134, DROP_FLICKER 84, DROP_BUDGET 490952, CODED 34466;
         head b: DROP_FILTER 12228, DROP_FLICKER 37, DROP_BUDGET 491979, CODED 34464, no other loss
    PASS ring budget: peak 687.2 Mb/s over 500 us (limit 700), 766.1 Mb/s over 100 us
    PASS ring fill: level peak 5008 units at 5020 us, ring write rate 289.7 Mb/s above the link rate before it
    PASS ring drain: level 16 units at 8020 us, 0 at the scene end
    PASS latency: 176 + 177 packets with the ring empty, worst 109.7 us (a), 113.5 us (b), limit 200 us;
         0 late, 0 not placed; worst of all packets 1725.1 us

Each head accepted about 538,000 events and coded 34,466 (a) and 34,464
(b) in 717 packets, and the counters of the last telemetry frame equal the
model's, with DROP_FULL, DROP_RESYNC, DROP_RESET, BAD_WORDS and LOST at
zero. The measured rates of each phase are given in the following table
(Mevents/s per head, Mb/s for both heads together).

| Phase                   | Case time (us)  | Events a       | Events b       | Ring write     | Link           | Ring level at end (units) |
|-------------------------|-----------------|----------------|----------------|----------------|----------------|---------------------------|
| Start, peak bucket full | 0 to 500        | 46.47          | 46.83          | 331.3          | 331.3          | 0                         |
| Ring empty              | 500 to 2,500    | 50.59 to 51.10 | 50.80 to 51.52 | 169.8 to 174.0 | 169.8 to 173.7 | 0                         |
| Burst                   | 2,500 to 5,000  | 50.53 to 51.28 | 50.62 to 51.73 | 662.7 to 671.1 | 397.0 to 406.3 | 4,944                     |
| Sustained rate          | 5,000 to 6,000  | 51.00 to 51.17 | 50.75 to 50.87 | 381.2 to 397.5 | 396.4 to 401.6 | 4,896                     |
| Drain                   | 6,000 to 8,000  | 50.43 to 51.18 | 50.94 to 51.21 | 82.4 to 91.1   | 397.6 to 401.1 | 64                        |
| Ring empty again        | 8,000 to 10,500 | 50.48 to 50.94 | 50.71 to 51.40 | 82.4 to 90.9   | 82.4 to 152.3  | 0                         |

Each figure is the range over the 500 us windows of the phase.
The first phase counts from the scene start and includes the 40 us of idle
time words. In the burst the ring took 666.7 Mb/s on average and at most
687.2 Mb/s over a 500 us window, against the 700 Mb/s budget, while the
link carried 397 to 406 Mb/s. The level rose to 5,008 units (80 kB) and
fell back to 16 units about 2 ms after the lower R was written. Over 100 us windows the
ring write rate reached 766.1 Mb/s, because packets are copied whole and
the peak bucket allows short bursts, so the budget is checked over 500 us.

## 3. Findings on the way

The first runs of the short case (tests/cases/full_rate_short.json, the
same scene over 1.6 ms) found three faults in the test setup, fixed before
this run:

- The power-up seed of the CI set made the stale-configuration assertion
  of rtl/top.v fire before the first core edge in this build. The run takes
  `+verilator+seed+3` instead. The assertion has no reset guard for the
  cycles before the synchronizers set, which is listed in the README.
- The testbench logged a commit from a random cfg_take at the first core
  edge. Commits are now logged only after the case origin.
- Two register writes for one head at the same time, or a write that lands
  while the rx FIFO holds a backlog of time words, commit in the image at a
  time word that was sent before the write. The model assigns a write only
  to a time word sent after it, so the comparison refused the run ("commit
  at 30001 us has no register write"). The writes were moved away from the
  ticks and spread out. The model's rule is listed in the README.
- With events from the first word slot the receiver dropped 32 events of
  head B as DROP_RESYNC before its first lock. The scene now starts its
  noise, targets and source at 40 us (new scene key noise_start).

## 4. Checks seen to fail

`make full-rate-fault` runs the short case with every limit set so that no
run can meet it (event rate 1,000 Mevents/s, DROP_FILTER forbidden, ring
budget 1 Mb/s, fill of 2^20 units, a negative drain level, latency 1 us)
and with the fault inputs of a top-level run. All seven checks failed, as
they must:

    FAIL top-level checks: 406 s, compare: 433 passed, 20 failed, frames: 3 passed, 0 failed,
         bad reads: 3 passed, 1 failed, bad errors: 3 passed, 1 failed, bad counters: 1 passed, 2 failed,
         testbench: fail
    FAIL event rate: head a 50.80, head b 51.09 Mevents/s, at least 1000
    FAIL ring budget: peak 683.2 Mb/s over 500 us (limit 1), 766.1 Mb/s over 100 us
    FAIL latency: 39 + 38 packets with the ring empty, worst 116.7 us (a), 111.6 us (b), limit 1 us; 77 late
    7 of 7 checks failed on their bad input

The short case also fails the drain check without a fault, because its
1.6 ms scene ends before the ring can drain, so only the full case shows
that check passing.

## 5. Not run or not checked

The number of sweep passes was not counted; the scene length covers two.
The latency check covers only packets whose life falls while the ring
holds at most 32 units, as the requirement states; 1,725 us was the worst
with the ring filled. Upsets, resets and clock drift beyond the CI set's
were not part of this run.

## 6. Run on the merged image

`make full-rate` was run again on the RTL of commit 788598b (token checks,
error report queues, registered boundaries and the new flicker rule
merged), on an otherwise idle share of the machine. The first attempt on
commit 32c4a89 stopped at 1.3 us on the stale-configuration check, which
had been armed without a reset edge; commit 788598b arms it only after a
seen unit reset. Every check then passed:

    PASS top-level checks: 776 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS event rate: head a 50.91, head b 51.01 Mevents/s, at least 50
    PASS losses: head a: DROP_FILTER 12134, DROP_FLICKER 548, DROP_BUDGET 490488, CODED 34466; head b: DROP_FILTER 12228, DROP_FLICKER 331, DROP_BUDGET 491685, CODED 34464, no other loss
    PASS ring budget: peak 687.2 Mb/s over 500 us (limit 700), 766.1 Mb/s over 100 us
    PASS ring fill: level peak 5008 units at 5020 us, ring write rate 289.7 Mb/s above the link rate before it
    PASS ring drain: level 16 units at 8020 us, 0 at the scene end
    PASS latency: 177 + 178 packets with the ring empty, worst 118.2 us (a), 121.4 us (b), limit 200 us; 0 late, 0 not placed; worst of all packets 1725.9 us

The flicker drops rose (84 and 37 before, 548 and 331 now) with the
random-order rule of the detector, which the model predicts event for
event. `make full-rate-fault` was not run again.

## 7. Run on the retimed units

`make full-rate` was run on the RTL of commit a50fa8a, after the
receiver, filter, flicker, ring and host retiming, beside place-and-route
and test jobs. Every check passed with the same figures as on 788598b,
which shows that the retiming changed no event, packet or ring level of
this scene:

    PASS top-level checks: 887 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS event rate: head a 50.91, head b 51.01 Mevents/s, at least 50
    PASS ring budget: peak 687.2 Mb/s over 500 us (limit 700), 766.1 Mb/s over 100 us
    PASS ring fill: level peak 5008 units at 5020 us, ring write rate 289.7 Mb/s above the link rate before it
    PASS latency: 177 + 178 packets with the ring empty, worst 118.2 us (a), 121.4 us (b), limit 200 us; 0 late, 0 not placed; worst of all packets 1725.9 us

The loss and drain lines are those of section 6. The run was repeated on
commit 91db8c7, after the triplicated boundary flags and the host and
ring retiming, with the same figures on every line (651 s of simulation).
`make full-rate-fault` on commit f593ff1 (the same RTL) ended with every
check failing on its bad input, as it must:

    7 of 7 checks failed on their bad input

The run was repeated on commit 6dd2013, with the RTL of release 1.0
(79d71bb: registered link up flag in the ring controller, triplicated
packet word valid, registered receiver tally pulse), again with the same
figures on every line and 707 s of simulation:

    PASS top-level checks: 707 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS ring drain: level 16 units at 8020 us, 0 at the scene end
    7 passed, 0 failed

The run was repeated on commit d4022ed, with the RTL of release 1.1
(74f11c6: RESET_LOSS link term taken while the link path is quiet,
reset-loss sums on the board reset, up reset held until the core takes
its frame), again with the same figures on every line and 915 s of
simulation. A first run on the same RTL failed at 500 ns with "ring
training failed": the bench took the random initial value of the trained
and failed flags for the ring's state before the core reset reached
them; the bench now waits for the trained flag to fall before it rises.

    PASS top-level checks: 915 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS latency: 177 + 178 packets with the ring empty, worst 118.2 us (a), 121.4 us (b), limit 200 us; 0 late, 0 not placed; worst of all packets 1725.9 us
    7 passed, 0 failed

The run was repeated on commit c51335a, with the RTL of c3a4c99 (command
FIFO kept across an up reset, every counter RAM word scrubbed) and the
bench that waits for the voted core reset's release before the training
check, again with the same figures on every line and 440 s of simulation:

    PASS top-level checks: 440 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS ring budget: peak 687.2 Mb/s over 500 us (limit 700), 766.1 Mb/s over 100 us
    PASS latency: 177 + 178 packets with the ring empty, worst 118.2 us (a), 121.4 us (b), limit 200 us; 0 late, 0 not placed; worst of all packets 1725.9 us
    7 passed, 0 failed

`make full-rate-fault` on c51335a ended with every check failing on its
bad input, as it must:

    7 of 7 checks failed on their bad input

The run was repeated on a clean checkout of commit 3ce0135, with the RTL
of 9ff693b (the counter RAM's read port reports its errors), with the
same figures on every line and 463 s of simulation:

    PASS top-level checks: 463 s, compare: 1452 passed, 0 failed, frames: 3 passed, 0 failed
    PASS ring budget: peak 687.2 Mb/s over 500 us (limit 700), 766.1 Mb/s over 100 us
    PASS latency: 177 + 178 packets with the ring empty, worst 118.2 us (a), 121.4 us (b), limit 200 us; 0 late, 0 not placed; worst of all packets 1725.9 us
    7 passed, 0 failed

`make full-rate-fault` on the same checkout ended with every check
failing on its bad input, as it must:

    7 of 7 checks failed on their bad input
