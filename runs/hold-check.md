<!-- ==========================================================================
     hold-check.md
     Hold analysis of nextpnr on a provoked race
     ========================================================================== -->

# Hold analysis of nextpnr-ecp5 0.11.1

Runs of 2026-12-21 on the tree of commit 849eb40, made by
`make flow-test` (flow/tests/test_timing_checks.py). The case is
tests/cases/hold_race.v on the pins of tests/cases/hold_race.lpf (100 MHz
clock on C17), synthesized with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer
static --seed 1`. Eight kept LUT4 buffers delay the clock of one register
of a launch and capture pair. MODE 1 delays the launching register's clock,
MODE 2 the capturing register's clock, and MODE 0 neither.

## 1. What nextpnr reports

nextpnr prints its hold result only when a violation exists. MODE 1 gives:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge delayed[8]' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
    Info: clk-to-clk -1.44 -1.44 Net  (62,48) -> (62,47)
    Info:   clk-skew  0.23 -1.21 Net  (62,48) -> (62,47)
    Info:   clk-to-q  0.33 -0.88 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.55 -0.33 Net launch (62,48) -> (62,47)
    Info:       hold -0.23 -0.56 Source capture_TRELLIS_FF_Q.M

MODE 0 and MODE 2 have no hold line at all, and MODE 2 reports its path
only as a setup path with `clk-to-clk 1.44` added to the delay.

The routed delays of the SDF give the real clock arrival at each register,
in the following table (minimum to maximum, ns, from the clock pad). The
slack takes the capturing flip-flop's hold time of 0.23 ns from the SDF.

| Case | Launch clock | Capture clock | Data, clock to Q and route | Hold slack from the SDF | nextpnr |
|---|---|---|---|---|---|
| MODE 1, launch delayed | 5.54 to 7.09 | 0.25 | 0.79 to 0.94 | +5.8 or more | violation, -0.56 |
| MODE 2, capture delayed | 0.25 | 5.94 to 7.50 | 0.64 to 0.78 | -5.1 or less | no violation |

A later launching clock can only help hold, so the MODE 1 report is false,
and MODE 2 is a real race that passes. nextpnr relates two clocks that
share a driver through LUTs and takes the cell delays of the LUTs only
(eight times 0.18 ns) as their offset. It adds that offset to the path as
if it were data delay, so a late capture clock worsens setup and eases
hold, the reverse of its physical effect. Its hold result is therefore
wrong for any clock derived through fabric logic.

## 2. Consequence for the image

The image has no clock derived through fabric logic. Every clock net is
driven by a PLL output, CLKDIVF, an edge clock buffer or a clock pad
through DCCA, and `flow/check_crossings.py` fails a routed run in which a
LUT drives a clock net. nextpnr relates no two of these clocks, so its hold
check covers only paths inside one clock, where the clock skew is that of
the global network. The SDF gives 0 ns for every global route, so the
analysis sees no skew there. What the check does not cover, and the bound
used instead, is listed in the Clock and Reset Plan, section 5.

The four complete full-image runs of the README were read again with the
new summary, with the results given in the following table.

| Netlist, seed | Router completion | Post-route analysis | Hold violations |
|---|---|---|---|
| 348311e, 1 | `Router1 time` | present | 0 |
| 505ce34, 1 | `Router1 time` | present | 0 |
| 2fd3e56, 1 | `Router1 time` | present | 0 |
| 2fd3e56, 3 | `Router1 time` | present | 0 |

The summary script now reports hold per run. It takes the text after the
router's own completion line (`Routing complete.` with `Router1 time`, or
`Router2 time`), requires the post-route analysis that follows it
(`Slack histogram:` or `No Fmax available`), and reads the count from
`N Hold/min time violations`, 0 when that line is absent. A count that does
not match the listed paths fails.

## 3. Checks, and the inputs on which they fail

The following table gives each check of `make flow-test` and its result.

| Test | Input | Expected and seen |
|---|---|---|
| clean case passes | MODE 0 | summary passes, `Hold: 0 violations` |
| delayed launch clock is reported | MODE 1 | nextpnr reports 1 violation, summary fails |
| delayed capture clock is not reported | MODE 2 | no hold line, summary passes (pins the tool's behaviour) |
| truncated log fails | MODE 0 log cut after `Routing globals`, after `Router1 time`, after the first path report | summary fails, `Hold: not known` |
| missing log fails | report without log | summary fails |

On the log of the full run of 2fd3e56, seed 1, cut 47 lines after
`Info: Routing globals...` (inside the router's progress lines), the
previous summary found no fault with the routing, because it took that
line as a finished route. It failed only on the missed clocks. The new summary also fails with "the log shows no
completed routing". The same cut at `Router1 time` fails with "the log has
no post-route timing analysis", and the uncut log gives `Hold: 0
violations`.

## 4. Not checked

Hold between nextpnr's unrelated clocks is never analysed, and every
crossing of the image is of that kind. The crossings are bounded by
`flow/check_crossings.py` instead. The sign of the same-clock skew term
was not tested, because no routed case with a skewed global clock could be
built.
