<!-- ==========================================================================
     gate-sim.md
     Smoke test on the synthesized netlist
     ========================================================================== -->

# Gate-level smoke test

## 1. Flow

`make gate-sim` (tb/scripts/gate_sim.py) takes the netlist of `make synth`
(build/synth/top.json), writes it as Verilog with Yosys 0.69 (`read_json;
hierarchy -top top; chtype -map TRELLIS_IO GATE_IO; chtype -map DP16KD
GATE_DP16KD; write_verilog -noattr`) and builds it in Verilator 5.046 with
the Yosys ECP5 cell models, read in place from `yosys-config
--datdir`/ecp5/cells_sim.v. The clock and I/O cells that the library has
only as black boxes (EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX1F) come
from tb/prims/ecp5_prims.v, as in the RTL runs. Two cells are renamed to
models of the testbench:

| Library cell | Model       | Reason                                                                          |
|--------------|-------------|---------------------------------------------------------------------------------|
| TRELLIS_IO   | GATE_IO     | the library tests T for a floating value, which Verilator rejects ("tristate in top-level IO") |
| DP16KD       | GATE_DP16KD | the installed library declares DP16KD as an empty black box                      |

Before the build, gate_sim.py fails if any cell of the netlist is still a
black box of the library. GATE_DP16KD covers the two modes that synth_ecp5
maps to, 18-bit true dual port and 36-bit pseudo dual port without output
registers, and stops the run on any other setting. `make gate-ram`
(tb/scripts/gate_ram.py) checks it first: it synthesizes both shapes
(tests/cases/gate_ram.v), renames the cells the same way and compares the
netlist with the RTL under Icarus Verilog (tb/gate_ram_tb.v).

The bench, tb/gate_tb.sv, drives and observes only the pins and the
top-level net st_trained, with the sequence and output files of the
top-level testbench, so the model comparison, frame checks and 200 us
latency check of a top-level run apply unchanged. The smoke case is
tests/cases/basic.json cut to 300 us. The generated C++ is compiled without
optimization, because at `-Os` single files of up to 3.8 MB took more than
ten minutes each.

## 2. Cause of the first failure

The first runs (tree of commit 2453d0f over commit 048e440) trained
the ring, but no packet reached it and both downlink lanes stayed low. The
Yosys 0.69 library installed here has DP16KD as a `(* blackbox *)` module
with parameters and ports but no body. With the flow's `-Wno-lint`,
Verilator builds such a module without a warning and leaves its outputs at
zero, so every one of the
image's 130 block RAMs read as zero: the filters' stores (100), the
flicker detectors, the receivers' and coders' memories, the intake FIFOs,
the ring's link FIFO and the host's framer and telemetry FIFOs. The ring's
training uses no block RAM, which is why it still trained at 260.5 us. No
fault of the netlist or of the design was involved. The block RAM counts
above are those of the new netlist of section 3.

## 3. Runs

The runs below were made on the tree of commit 43141b6, with the
build folders build/gate-ram, build/gate-ram-fault and build/gate. The
netlist was synthesized again from that tree (`make synth`, 43,301 LUT4,
3,659 CCU2C, 39,425 TRELLIS_FF, 314 TRELLIS_DPR16X4, 130 DP16KD), because
the registered unit boundaries and intake FIFOs had changed the RTL since
the first runs. Every figure was made with about 45 jobs running on the
machine's 15 cores.

| Run                                   | Result                                                           |
|---------------------------------------|------------------------------------------------------------------|
| `make gate-ram`                       | pass, 7,141 reads compared, 0 differences                        |
| `make gate-ram-fault` (library DP16KD) | fault seen, 7,141 reads compared, 7,141 differences              |
| `gate_sim.py --library-ram` (by hand) | fails as it must, "no behaviour for DP16KD", before the build  |
| `make gate-sim`                       | pass, compare 30 passed, frames 3 passed, latency 12 packets, worst 55.8 us (a) and 54.3 us (b) |

The build took 28 minutes (verilation 17 minutes, compile 11 minutes) and
the run 933 s for 1 ms of image time (1.43 us/s). The ring trained at
261.8 us, and the HyperRAM model saw 153 accesses, 24 more than the 129
of the training alone in the first runs:

    261833333 gate_tb: ring trained
    hyperram: 140 reads, 13 writes, 153 doubled latency, 0 unknown reads, 0 flips, 0 errors
    gate_tb: 46874 + 46883 words sent, 2 uplink frames, 101558 link cycles
    PASS gate_smoke: 934 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed,
         latency: 12 packets, worst 55.8 us (a), 54.3 us (b), limit 200 us

The RAM model check compares the netlist and the RTL on every read of a
word that is not being written in the same cycle, so a read and a write
of the same word on two ports is not checked.

## 4. Not run

`make gate-sim-fault` was not run, because of its build time. The run
was not repeated on the first netlist (commit 048e440) with the RAM model,
so that netlist's pass is inferred, not shown. The GATE_DP16KD model has
no output registers and no synchronous reset, neither of which the image
uses. An Icarus build of the netlist
was not tried. Because of its build time, the target is a release target
outside CI.

## Run on the merged image

`make gate-sim` was run on the netlist of commit 54b6e92 (`make synth`,
59,498 LUT4 equivalents), whose RTL is that of commit 788598b apart from a
simulation-only check, and passed:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 887 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.3 us (b), limit 200 us

`make gate-sim-fault` was not run.

## Run on the retimed units

`make gate-sim` was run on the netlist of commit a50fa8a (`make synth`,
60,249 LUT4 equivalents), after the receiver, filter, flicker, ring and
host retiming, and passed:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 970 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 200 us

`make gate-sim-fault` was not run.

The run was repeated on the netlist of commit 91db8c7 (`make synth`,
52,183 LUT4 + 4,331 CCU2C, triplicated boundary flags and the host and
ring retiming) and passed:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 824 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 200 us

`make gate-sim-fault` on commit f593ff1 (the same RTL as 91db8c7) saw
its planted faults, as it must:

    PASS gate_smoke (fault seen): 769 s, compare: 10 passed, 12 failed, frames: 3 passed, 0 failed, bad reads: 3 passed, 1 failed, bad errors: 3 passed, 1 failed, bad counters: 1 passed, 2 failed

The run on the netlist of release 1.0 (`make synth` on 79d71bb, run from
commit 6dd2013) passed with the same figures:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 713 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 200 us

The fault run was not repeated on it.

The run on the netlist of release 1.1 (`make synth` on the RTL of 74f11c6,
run from commit 814bddc, whose bench waits for the trained flag to fall
before it rises) passed with the same figures:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 1065 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 200 us

A first run of that netlist passed in 1,015 s (bench of 989cb4d); a
second, beside a CI run, reached the top-level runner's 1,200 s time-out,
which is why the gate-level run now has a time-out of its own (3,600 s).
The fault run was not repeated on it.

The run on the netlist of the RTL of c3a4c99 (`make synth` on 31dc1b4,
52,239 LUT4 + 4,353 CCU2C, the netlist that was placed and routed; run
from commit c51335a) passed with the same figures:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 517 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 200 us

`make gate-sim-fault` on the same netlist, run from c51335a, saw its
planted faults, as it must:

    PASS gate_smoke (fault seen): 510 s, compare: 10 passed, 12 failed, frames: 3 passed, 0 failed, bad reads: 3 passed, 1 failed, bad errors: 3 passed, 1 failed, bad counters: 1 passed, 2 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 1 us, testbench: fail

The run on the netlist of the RTL of 9ff693b (`make synth` on 9ff693b,
52,462 LUT4 + 4,362 CCU2C, the netlist that was placed and routed; run
from a clean checkout of commit 3ce0135) passed with the same figures:

    PASS gate_ram: 7141 reads compared, 0 differences
    PASS gate_smoke: 674 s, compare: 30 passed, 0 failed, frames: 3 passed, 0 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 200 us

`make gate-sim-fault` on the same netlist and checkout saw its planted
faults, as it must:

    PASS gate_smoke (fault seen): 640 s, compare: 10 passed, 12 failed, frames: 3 passed, 0 failed, bad reads: 3 passed, 1 failed, bad errors: 3 passed, 1 failed, bad counters: 1 passed, 2 failed, latency: 12 packets, worst 55.8 us (a), 54.4 us (b), limit 1 us, testbench: fail
