<!-- ==========================================================================
     crossings.md
     Routed clock crossing checks of the full image
     ========================================================================== -->

# Clock crossings in the routed image

Runs of 2026-12-21 with `flow/check_crossings.py` from the tree of commit
849eb40. The rules and the crossing table are in the Clock and
Reset Plan, section 3.

## 1. Run on 2fd3e56, seed 1

The routed run of 2fd3e56, seed 1 (runs/pnr-full.md) was made before
`make pnr` wrote an SDF or a detailed timing report. Its SDF was written
by loading the routed placed.json into nextpnr without placing or routing
again:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json placed.json \
        --lpf constraints/top.lpf --no-pack --no-place --no-route --sdf top.sdf

The routing is taken from the netlist, as the SDF shows: the first net of
the cap_clk critical path of that run's log has 0.55 ns in both. No timing
analysis runs without routing, so the report's arrival times were not
available, and the check ran with `--no-report`. Routing the loaded design
again to get the report failed in nextpnr's global routing ("cannot route
global from X0/Y0/G_CLKO_RDCC1 to X0/Y0/G_ULPCLK0").

The results are given in the following table.

| Rule | Checked | Failed | Worst |
|---|---|---|---|
| Gray spread below one period of the faster clock | 72 copies (6 of them in the host's same-clock telemetry queue) | 0 | 2.74 ns, telemetry FIFO read pointer, link to core, bound 10.00 ns |
| Single-bit synchronizer input from a flip-flop | 162 inputs | 162 | 156 from a voter LUT, 6 from further logic |
| Other cross-clock registers below two destination periods | 50 groups | 0 | 9.19 ns, reset controller timers from the uplink mask, bound 80.00 ns |
| HyperRAM clock enable below 7.5 ns (2 of the 50 groups) | 2 cells | 0 | 1.40 ns |
| Clock nets driven by a LUT | 9 nets | 0 | every clock net is driven by a DCCA |

Lines from the record:

    | u_host.u_tel_fifo.u_rgray_sync.u_s1 | 10 | $glbnet$link_clk | $glbnet$core_clk | 2.74 | not checked | 10.00 |
    - g_head[0].u_coder.u_request_sync.u_s0[0] (g_head[0].u_coder.hram_request) is driven by voter LUT from $glbnet$hram_clk
    - u_ring.u_capture.u_window.u_s0[0] (u_ring.cap_window) is driven by logic from $glbnet$hram_clk
    | hr_ck | $glbnet$hram_clk | $glbnet$hram_clk90 | 1 | 1.14 | 7.50 |
    | $glbnet$cap_clk | 9 | 18 | 0.59 | 1.20 | 0.61 |

The last line is the routed delay from the nine HyperRAM pads to their 18
sample flip-flops, which enters the read budget.

## 2. Cause of the failing rule

`tmr_reg` presents vote0, a LUT over its three copies, as its output, and
`sync_level_tmr` gives the same input to its three copies. Every request,
flag, peer state and reset state that crosses a clock comes from such a
register, so each first stage is driven from a LUT. In normal operation the
three copies change on one edge and the vote changes once, but the rule
asks for a flip-flop, and the image does not meet it. Passing copy k of the
source register to copy k of the synchronizer would meet the rule and
keep one upset confined to one copy. The six inputs from further logic are
the read window into cap_clk and the reset acknowledge into up_clk, whose
sources are votes of votes. No RTL was changed.

## 3. Check on bad inputs

`make flow-test` routes tests/cases/crossing_case.v in three modes and
feeds the check damaged copies of the clean run, with the results given
in the following table.

| Input | Result |
|---|---|
| MODE 0, Gray bus and toggle straight from flip-flops | passes, spread 0.16 ns (SDF) and 0.08 ns (report), bound 4.00 ns |
| MODE 1, toggle through a LUT | fails, `u_flag_sync.u_s0[0] (toggle_out) is driven by logic` |
| MODE 2, Gray bit 0 through twelve LUTs | fails, spread 5.70 ns (SDF) and 5.64 ns (report) against 4.00 ns |
| MODE 0 report without detailed timing | fails |
| MODE 0 without its SDF | fails |
| MODE 0 netlist with the first stages renamed | fails, no synchronizer first stages found |

## 4. Not checked

- The report-based spread was not checked on the full image, because no
  full run with `--detailed-timing-report` had finished. The full run of
  the current netlist with those outputs, seed 1, was stopped during
  routing with 7,403 arcs left.
- Data read from LUT-RAM FIFOs (command FIFO, capture FIFO, FIFO output
  queues) is not traced through the RAM cells. Its bound rests on the
  FIFO pointer protocol.
- The grouping of the other cross-clock registers follows the names that
  synthesis gave them, and each group was not reviewed against its RTL.
