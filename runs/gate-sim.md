<!-- ==========================================================================
     gate-sim.md
     Smoke test on the synthesized netlist
     ========================================================================== -->

# Gate-level smoke test

## 1. Flow

`make gate-sim` (tb/scripts/gate_sim.py) takes the netlist of `make synth`
(build/synth/top.json), writes it as Verilog with Yosys 0.69 (`read_json;
hierarchy -top top; chtype -map TRELLIS_IO GATE_IO; write_verilog -noattr`)
and builds it in Verilator 5.046 with the Yosys ECP5 cell models, read in
place from `yosys-config --datdir`/ecp5/cells_sim.v. The clock and I/O
cells that the library has only as black boxes (EHXPLLL, ECLKSYNCB,
CLKDIVF, IDDRX2F, ODDRX1F) come from tb/prims/ecp5_prims.v, as in the RTL
runs. The library's TRELLIS_IO tests T for a floating value, which
Verilator rejects ("tristate in top-level IO"), so its nine bidirectional
HyperRAM pads are renamed to GATE_IO, a pad model of the testbench. The
netlist has 41,560 LUT4, 37,678 TRELLIS_FF, 3,213 CCU2C, 278
TRELLIS_DPR16X4 and 130 DP16KD and is 1.08 million lines of Verilog.

The bench, tb/gate_tb.sv, drives and observes only the pins and the
top-level net st_trained, with the sequence and output files of the
top-level testbench, so the model comparison, frame checks and 200 us
latency check of a top-level run apply unchanged. The smoke case is
tests/cases/basic.json cut to 300 us. The generated C++ is compiled without
optimization, because at `-Os` single files of up to 3.8 MB took more than
ten minutes each.

## 2. Result

The smoke test fails on the netlist. The runs were made on 2026-12-21 on
the working tree of branch verif (over commit 048e440), with about 32 jobs
running on the machine's 15 cores. The build folder is build/gate.

| Attempt | Verilator and C++ options              | Outcome                                                        |
|---------|----------------------------------------|----------------------------------------------------------------|
| 1       | cells_sim.v TRELLIS_IO                 | Verilation stopped: "Unsupported: tristate in top-level IO: 'T'" |
| 2       | GATE_IO pads, `-O3`, C++ `-Os`, 2 jobs | 3 of about 170 objects after 25 min, stopped                   |
| 3       | GATE_IO pads, `-O3`, C++ `-Os`, 4 jobs | 7 objects after 25 min, stopped                                |
| 4       | GATE_IO pads, C++ `-O0`, 2 jobs        | Built in 21 min (verilation 15 min, compile 4 min), run 520 s  |

Attempt 4 is the flow of `make gate-sim`. Verilation needs 3.6 GB. The
simulation ran at 2.35 us/s, against about 26 us/s for the RTL. The
testbench's own checks passed and the ring trained at 260.5 us, but no
packet reached the ring (the HyperRAM model saw 128 reads and 1 write, all
of training) and both downlink lanes stayed low for the whole run, so no
frame was found:

    260533333 gate_tb: ring trained
    hyperram: 128 reads, 1 writes, 129 doubled latency, 0 unknown reads, 0 flips, 0 errors
    gate_tb: 46874 + 46883 words sent, 2 uplink frames, 101428 link cycles
    FAIL gate_smoke: 520 s, compare: 2 passed, 20 failed, frames: 1 passed, 2 failed,
         FAIL latency: no event packet

The same case passes on the RTL in the CI set (test basic, cut to 300 us
here). The cause was not traced: it may lie in the netlist, in the cell
models or pad model under Verilator, or in the bench, which sees only the
pins and st_trained. The two PLLs of the netlist carry the same divider
settings as the RTL.

## 3. Not run

`make gate-sim-fault` was not run, and the failure was not traced to a
net. Because of its build time, the target is a release target outside CI.
An Icarus build of the netlist was not tried.
