<!-- ==========================================================================
     err-reports.md
     Error reports with addresses, their queues and planted faults
     ========================================================================== -->

# Error reports, queues and losses

Every run was made on the tree of commit cf13764, except the timing
of the unchanged filter, which used commit 048e440. The unit runs
used `make unit` or the unit testbench built alone with the flags of
tb/scripts/run_tests.py, and the top-level runs used `make -j4 -O test` or
`tb/scripts/run_tests.py top --only rv5_ded_burst`.

## 1. Cause

Host RAM reports carried address 0 because the FIFO address was not visible
outside the FIFO. Every RAM read outside the core domain reached the core
through a one-deep toggle or flag handshake, so a second report of the same
RAM within about 40 ns was merged (host link side) or dropped (ring and
coder FIFOs). The host held one report per source, and the filter's queue
of 16 records lost records without counting them. A sweep over a block of
bad words found one word per cycle, far faster than the link's 1.79 reports
per us, so most of its addresses were lost.

## 2. Fix

The FIFO carries the read address beside each word to its error flags.
Every RAM read outside the core now has a report queue of 25 entries into
the core (err_cross), which passes on each report it had to refuse as a
counted lost record. The host has an intake of 8 reports per source,
refuses corrected reports first, and keeps the first lost uncorrectable
report and a count per source. The filter holds its reports while its
intake is nearly full, and its sweep pauses while the filter's queue or the
host's queue is above its mark. The sizes and the guaranteed burst are
derived in the Functional Specification, section 12.3.

## 3. Results

The top-level case rv5_ded_burst (tests/cases/dedburst.json) injects two
bad words of one RAM in neighbouring addresses, six bad words of one
neighbourhood in six RAMs of head A's filter, and 712 bad words in two RAMs
of head B's filter that the sweep finds. The lines below are from its run
in `make -j4 -O test`.

    top_tb: head a filter report RAM 4 address 232 at core cycle 53480
    top_tb: head a filter report RAM 4 address 233 at core cycle 53481
    top_tb: head a filter report RAM 2 address 266 at core cycle 107301
    top_tb: head a filter report RAM 22 address 265 at core cycle 107302
    top_tb: head a filter report RAM 27 address 202 at core cycle 107311
    top_tb: head a filter report RAM 47 address 201 at core cycle 107312
    top_tb: head a filter report RAM 7 address 266 at core cycle 110183
    top_tb: head a filter report RAM 32 address 202 at core cycle 110184
    top_tb: sweep paused for the report queue 16800 cycles (head a), 16801 (head b), queue peak 273, filter queue peaks 1 and 4
    PASS rv5_ded_burst: 118 s, compare: 90 passed, 0 failed, frames: 726 passed, 0 failed

The two words of RAM 4 were reported in consecutive core cycles. Four of
the six neighbourhood words were reported within 12 cycles, and the last
two together, from one record, 2,870 cycles later. The sweep
waited 187 us in all for the report queue, which peaked 17 reports above
its mark of 256, and head B's filter queue peaked at its own mark of 4
records. All 720 reports reached the link once with their addresses, the
reads of ERR_LOST and of the filters' ERR_LOSSES returned 0, and the
decoded events matched the model.

The table below compares the synthesis of the whole image before and
after the change (`make synth`).

| Run | LUT4 | CCU2C | LUT4 equivalents | FF | EBR | Triplicated bits |
|-----|------|-------|------------------|----|-----|------------------|
| Before (commit 5104a19, README) | 41,560 | 3,213 | 47,986 | not recorded | 130 | 5,739 |
| After, tree of commit cf13764 | 47,806 | 3,695 | 55,196 | 44,149 | 130 | 7,376 |

Most of the 7,210 LUT4 equivalents go to the seven report queues (each
507 LUT4 and 38 CCU2C when synthesized alone, of which the FIFO is the
larger part) and to the host's 13 intakes with their triplicated pointers
and loss registers.

The filter alone (`make ooc-filt`, seed 1) first reached 107.4 MHz against
120 MHz, limited by the lost-report count summed straight from the slot's
error flags:

    Info: Critical path report for clock 'clk' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source s6_found_TRELLIS_FF_Q_9.Q
    ...
    Info:      setup  0.00  9.31 Source u_lost_ded.copy0_TRELLIS_FF_Q_8.M
    ERROR: Max frequency for clock 'clk': 107.37 MHz (FAIL at 120.00 MHz)

The lost record's counts are now registered before they are summed. The
next run was limited by the sweep's owed count through the pause into the
input ready (109.8 MHz), so the pause now joins the sweep's enable, which
is formed from registers, and the owed clamp tests the registered count.
The last run is limited by the filter's own neighbourhood map, as the
unchanged filter of commit 048e440 is on the same flow:

| Run (`make ooc-filt`, seed 1) | Fmax (MHz) | Limiting path |
|-------------------------------|------------|---------------|
| Commit 048e440, unchanged filter | 115.11 | |
| First error queue | 107.37 | lost-report count |
| Lost counts registered | 109.84 | owed count, pause, input ready |
| Pause in the enable, final | 115.85 | neighbourhood map into the block select |

Both the unchanged and the final filter miss 120 MHz on this flow
(`synth_ecp5 -nowidelut`), against the 122.6 MHz that the README gives for
the plain synthesis of runs/ooc-filt.md.

## 4. Planted faults

Each new check was run once on a copy of the tree with one fault planted,
and each failed as shown in the following table.

| Fault | Check | Outcome |
|-------|-------|---------|
| afifo reports address 0 (`r_addr` tied to 0) | unit afifo | 7 errors, "error flag with address 0" |
| err_cross stores address 0 | unit err_cross | 46 errors, wrong addresses in every burst |
| err_cross never counts a lost uncorrectable report | unit err_cross | "the queue never refused a report" |
| err_cross queue shortened to 4 words (AW 2) | unit err_cross | the burst of 25 lost reports 13 to 24 |
| filter reports address 0 | top rv5_ded_burst | frame check 721 failed, every report missing at its address |
| filter sweep never pauses | top rv5_ded_burst | testbench "the sweep never paused"; the frame check on the same run found 59 reports missing, ERR_LOST 59 and filter B's ERR_LOSSES 59 |

The fault modes of `make unit-fault` and `make top-sim-fault` also run the
new checks on a bad input: the afifo and err_cross testbenches shift an
expected address by one, and rv5_ded_burst demands a pause longer than the
run.

## 5. Not run

The host, ring and coder were not timed out of context, and no routed run
of the whole image was made. The host intake adds a 13-way pick ahead of
the report queue in the core domain.
