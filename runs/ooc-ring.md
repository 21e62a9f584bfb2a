# Ring out-of-context timing

The ring was synthesized with yosys 0.69 (`synth_ecp5 -top ring`) and placed and
routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--out-of-context --freq 133 --placer static`) on 2026-12-20, from the working
tree before its first commit. The HyperRAM pin cells were replaced by plain
flops for this run, because nextpnr packs IDDRX1F and ODDRX1F only on
pin-constrained PIOs ("IOLOGIC functionality ... can only be used with
pin-constrained PIO"). The pin cells are therefore not timed here.

## 1. Result

The run fails its target. The following table gives the figures from the
nextpnr report.

| Clock     | Target   | Fmax        | Result |
|-----------|----------|-------------|--------|
| hram_clk  | 133 MHz  | 67.14 MHz   | fail   |
| link_clk  | 133 MHz  | 112.04 MHz  | fail   |
| cap_clk   | 133 MHz  | 111.57 MHz  | fail   |
| core_clk  | 133 MHz  | 183.42 MHz  | pass   |

Resources after packing were 6,566 TRELLIS_COMB, 4,295 flip-flops, 26 RAMW
slices (capture FIFO) and 4 DP16KD (staging 2, link FIFO 2). The LUT count is
more than twice the unit budget of 3,000.

## 2. Cause

The hram_clk path starts at the voter of the triplicated ring level, runs
through the free-space, wrap and burst-length arithmetic of the scheduler and
the unit-to-word address multiply, and ends at the command address register.
It is one long carry chain after another in a single cycle. The link_clk path
is the SEC-DED decode of the link FIFO read word, which sits after the RAM
output register of the shared FIFO and before its consumer. The cap_clk path
runs from the triplicated push counter through the word-alignment select into
the capture FIFO write.

## 3. Fix not yet made

The scheduler arithmetic is to be computed a cycle ahead into registers while
the bus is idle, so the start decision only selects. The capture push counter
can compare against a registered limit. The link FIFO decode needs a change in
the shared FIFO (an output register after the decoder). No run has been made
after these changes.
