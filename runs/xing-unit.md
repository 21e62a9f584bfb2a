<!-- ==========================================================================
     xing-unit.md
     Registered stream crossing unit testbench runs
     ========================================================================== -->

# Registered stream crossing, unit testbench

## 1. Testbench

`tb/unit/xing_tb.sv` was written from the port list and rules of the
registered stream crossing (Interface Specification), not from the design's
halves. It holds eight sender and receiver pairs with `pipe_reg` stages on
the forward and credit paths, each given CREDITS equal to the round trip
(sender register, forward stages, receiver register, credit stages, plus
one) unless stated. Every pair runs the same sequence at full source load:
a throughput window after reset, every out_ready pattern of 1 to 8 cycles
repeated three times from steady flow, every 8-cycle pattern and its mirror
from a full receiver, a drain, 20,000 cycles of random patterns (refusal
shares of 90, 50, 10, 3 and 70%, source shares down to 60%, and runs of
random length), a drain, a second throughput window and a last drain.

The checks are made on every cycle. Words carry a pair number and a
sequence number, so a lost, repeated or reordered word is seen at the
output and after each drain. Words sent and not yet credited back, counted
at the sender's ports, must stay between 0 and CREDITS, and words held by
the receiver must not exceed DEPTH. With out_ready high, every cycle of the
window must take a word. Inputs change on the falling edge, and in_ready
and every signal between the halves must keep its value when in_valid and
in_data change, and also when they are toggled and restored inside the
cycle, which shows they leave flip-flops and that in_ready does not follow
the source.

The pairs are given in the following table.

| Pair | Forward stages | Credit stages | CREDITS | DEPTH |
|------|----------------|---------------|---------|-------|
| 0    | 0              | 0             | 3       | 3     |
| 1    | 1              | 0             | 4       | 4     |
| 2    | 0              | 1             | 4       | 4     |
| 3    | 2              | 3             | 8       | 8     |
| 4    | 3              | 1             | 7       | 7     |
| 5    | 1              | 4             | 8       | 8     |
| 6    | 1              | 1             | 7       | 10    |
| 7    | 2              | 2             | 4       | 4     |

Pair 6 has two credits and three entries to spare. Pair 7 has three
credits fewer than its round trip, so its throughput check is left out and
only the loss and order checks apply.

## 2. Results

The design's halves (rtl/common/xing.v before it was committed, copied
into the build folder with its pipe.v) pass every check, built with the
unit flags of `tb/scripts/run_tests.py`. A behavioural stand-in, written
for the testbench's development and not kept, gave the same words on every
pair.

| Halves                     | Pairs | Words per pair   | Lost | Repeated | Errors |
|----------------------------|-------|------------------|------|----------|--------|
| rtl/common/xing.v          | 8     | 19,271 to 30,461 | 0    | 0        | 0      |
| behavioural stand-in       | 8     | 19,271 to 30,461 | 0    | 0        | 0      |
| tb/unit/xing_skid.v        | 8     | 23,584 to 32,277 | 3,896 to 7,253 per pair | 0 | 799,286 |

The skid buffer pair of the last row is the case of the review finding on
registered ready: the receiver holds two words and its ready is
registered and sent back as a level, so every refusal at full load loses
the words still in flight. It is built in CI as test `xing_skid`, which
passes only when the testbench fails it with lost words, and with
`make unit-fault` the two builds swap places.

A mutant of the design with one credit more than CREDITS after reset was
also run once by hand. It stops at 95 ns on the design's own assertion
(credit returned beyond the count) before the testbench's count check
could report.

## 3. Not run

`make unit` in this working tree reads rtl/common/xing.v, which is not in
it yet, so its `xing` test fails with missing sources until the crossing
is merged; `make unit XING=<file>` points it at another copy. The
testbench does not reset the pair in mid-traffic, because the interface
states no rule for words in flight at a reset.
