# Synthesis with registered unit boundaries

Every unit output now leaves a flip-flop, the receiver-to-filter and
ring-to-host streams cross on credits, and each coder's packet FIFO stands
beside the ring as its intake FIFO (Functional Specification, sections 2.3
and 9.3). Both runs are `make synth` with the committed flow/synth.ys: the
first on 048e440, the second on the tree of commit 129ef11.

Yosys reported the following cells.

| Figure | 048e440 | tree of commit 129ef11 | Change |
|---|---|---|---|
| LUT4 | 41,560 | 42,214 | +654 |
| CCU2C | 3,213 | 3,277 | +64 |
| LUT4 equivalents | 47,986 | 48,768 | +782 |
| TRELLIS_FF | 37,678 | 38,963 | +1,285 |
| DP16KD | 130 | 130 | 0 |
| TRELLIS_DPR16X4 | 278 | 314 | +36 |
| Protected bits with three copies | 5,739 | 5,855 | +116 |

The flip-flops are the output registers of the units (token streams,
configuration, commit handshake, counter pulses, error reports), the word
and input registers on the coder-to-intake path and the crossing registers.
The distributed RAM holds the three 6-word crossing buffers. The protected
bits are the credit counters, the buffer pointers and the intake FIFO's
write gate.

The boundary check reads the hierarchical netlist that the same run writes
before flattening.

    python3 flow/check_boundary.py --json build/synth/hier.json
    output bits read only inside their own box 128
    excepted output bits 28:
    1481 passed, 0 failed

Run alone on the RTL of 048e440, as `make boundary` runs it, the same
check fails on 545 output bits, among them the receiver's token valid (a voter), the
filter's ready and token valid (logic), the packet FIFO outputs of both
coders, the ring's link FIFO outputs and the host's ready and
configuration (voters). It also reports the two intake FIFO instances as
missing there.

Place and route was not run on this netlist, so no timing figure is given.
