# Synchronizer inputs from flip-flops

Every level synchronizer of the image now samples flip-flops of its source
domain. Chain k of each triplicated synchronizer takes copy k of its source
register (`tmr_reg_copies` and `sync_level_copies`), and a synchronizer of a
reset level takes the three reset synchronizer outputs themselves. Two
sources were logic rather than a register. The HyperRAM read window is now
registered in the ring controller from the next state of its terms, and
the reset controller returns copy k of its copy k's request flag as copy k
of the acknowledge. Neither change adds a cycle (Functional Specification,
section 2.2).

## 1. Check on the synthesized netlist

The check, `flow/check_sync_inputs.py`, runs at the end of `make synth`. It finds
every flip-flop driving a net named `<instance>.meta` and fails when the
data input of that flip-flop is not driven by the Q output of another
flip-flop. The following table gives its results on two netlists made by
`make synth` with the committed flow/synth.ys.

| Netlist | First stage bits | From a flip-flop | From a LUT |
|---|---|---|---|
| d44c701 (before) | 930 | 0 | 930 |
| tree of commit 6434000 | 930 | 930 | 0 |

The 930 bits are 156 single-bit first stages (52 synchronizers) and 774
bits of Gray-coded buses. On d44c701, 150 of the single-bit stages were
driven by a voter or its inverse and six by further logic:

    FAIL u_ring.u_capture.u_window.u_s0.meta[0]: driven by LUT4 u_ring.u_capture.u_window.u_s0.d_LUT4_Z (net u_ring.cap_window)
    FAIL u_host.u_uplink.u_ack_sync.u_s0.meta[0]: driven by LUT4 u_host.u_uplink.u_ack_sync.u_s0.d_LUT4_Z (net u_host.reset_ack)
    first stages 930, from flip-flops 0
    0 passed, 930 failed

On the working tree:

    first stages 930, from flip-flops 930
    930 passed, 0 failed

The routed crossing record counted 162 single-bit inputs on the netlist of
2fd3e56, whose coder still had its own request synchronizer. That
synchronizer is not in the RTL checked here.

## 2. Checks on bad inputs

`make sync-inputs-fault` synthesizes tests/cases/sync_inputs_bad.v and
runs the check on it. It must fail on the three chains of a
`sync_level_tmr` fed by a `tmr_reg` voter and on a plain `sync_level` fed
by an AND gate, and pass the three chains fed copy by copy:

    FAIL u_bad_sync.u_s0.meta[0]: driven by LUT4 u_bad_sync.u_s0.d_LUT4_Z (net bad)
    FAIL u_gated_sync.meta[0]: driven by LUT4 u_gated_sync.d_LUT4_Z (net u_gated_sync.d)
    3 passed, 4 failed

The ring controller carries a testbench assertion that the registered
window equals the window formed from its terms in every cycle outside
reset. It was run once with the registered window built from the training
flag in place of the read flag (bit 73 of the burst start bundle instead of
bit 74), with `run_tests.py top --only basic`. The run stopped on the
assertion in the first training burst:

    FAIL basic: simulation (11 s): [151750000] %Error: ring_ctrl.v:742: Assertion failed in top_tb.dut.u_ring.u_ctrl: top_tb.dut.u_ring.u_ctrl: registered capture window differs from its terms

## 3. Cost

Yosys reported the following cells for the two netlists.

| Figure | d44c701 | tree of commit 6434000 | Change |
|---|---|---|---|
| LUT4 | 49,417 | 49,487 | +70 |
| CCU2C | 4,139 | 4,137 | -2 |
| LUT4 equivalents | 57,695 | 57,761 | +66 |
| TRELLIS_FF | 45,983 | 45,986 | +3 |
| DP16KD | 130 | 130 | 0 |
| Protected bits with three copies | 7,583 | 7,584 | +1 |

The three flip-flops are the registered read window. The added LUTs are
the voters of the three chains that used to share one input, and the
window's next-state term.

## 4. Results and what was not run

`make -j4 -O test` on the tree of commit 6434000 gave the results in the
following table.

| Target | Result |
|---|---|
| model-test | 120 passed |
| lint, pins, pack | passed (246 pin checks) |
| unit | 198 passed, 0 failed |
| synth | 7,584 protected bits with three copies, boundary check passed, 930 synchronizer inputs passed |
| mutants | 9 caught, 15 void, none missed |
| boundary-fault, sync-inputs-fault | passed |
| top-sim | 10 passed, 1 failed (dr3_resets), 1 listed miss (dr3_board_reset); line coverage 95.5% |

dr3_resets fails the testbench's own check that each listed reset lands
inside a packet: the second hram reset, 2,466.9 us after the origin, finds
packet position 0 at both heads. The RTL of d44c701 with the same
testbench gives the same reset times, the same packet positions and the
same error, so the failure does not come from this change. It is listed in
tests/known_misses.tsv, but the test runner accepts a listed miss only for
failed comparisons, so `make top-sim` still exits 1 on it. The testbench
of d44c701 did not build (it read a ready signal of the receiver's
crossing, which no longer exists), and it now counts the crossing's valid
pulses instead.

Not run: place and route of the changed netlist, so the routed crossing
check has not been repeated on it, and no timing figure is given. The
reset requests from the reset controller to the asynchronous inputs of the
reset synchronizers are formed in LUTs and are outside this check.
