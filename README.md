# bampton-esp

Radiation-tolerant image for a two-head space-surveillance event camera on
an LFE5U-85F (CABGA756, speed grade 8). Each head is a 320 x 240 event
sensor on four 500 Mb/s LVDS lanes. Per head the image filters events with a
spatiotemporal correlation filter, suppresses flicker, enforces an event
budget and delta/run-length codes the survivors. Packets pass through a
HyperRAM ring to a two-lane LVDS downlink, and registers are written over a
one-lane uplink. Every RAM carries SEC-DED and every control register is
triplicated.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Functional specification, derived rates and budgets, resets, protection |
| doc/interface.rst | Word, packet and frame formats, register map, ports, pin plan |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| runs/ | Records of the runs that decided something |

## Build and test

The tools are those installed on the development machine: Yosys with
synth_ecp5, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, Python 3 with
NumPy and pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make test` | The CI set: model tests, lint, pin check, unit and top-level testbenches, synthesis, pack |
| `make synth` | Synthesis of the whole image with resource and triplication checks |
| `make pnr SEED=n` | Full place and route with the floorplan, timing summary in build/pnr-n/summary.md |
| `make model` | Murphi models of the ring protocol and the filter pipeline (outside CI) |

The test command used by CI is `make test`.

## Status

Work in progress. The known issues below list what is open.

## Known issues

- Not yet integrated.
