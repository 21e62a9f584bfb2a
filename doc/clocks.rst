.. ===========================================================================
.. clocks.rst
.. Clock, reset, crossing and I/O timing plan
.. ===========================================================================

=======================================
bampton-esp Image: Clock and Reset Plan
=======================================

1. Clocks
=========

The image runs on nine clock nets from two PLLs, two edge clock dividers
and two clock pads. Every clock net is driven by a clock cell (PLL
output, CLKDIVF, edge clock buffer or a pad through DCCA), never by fabric
logic, and the crossing check of section 3.3 fails a routed run in which a
LUT drives a clock. Each clock is listed in the following table with its
source and the source of its constraint. The board oscillator frequency
is not fixed by the board constraints and 25 MHz is assumed.

=========== ========= ========================================== ================= ==========
Clock net   Frequency Source                                     Constraint        OOC target
=========== ========= ========================================== ================= ==========
osc_clk     25 MHz    Board oscillator on C17 (assumed figure)   LPF FREQUENCY     33 MHz
core_clk    90 MHz    PLL 1 CLKOP, 25 x 18 / 5, VCO 540 MHz      PLL output        120 MHz
hram_clk    100 MHz   PLL 2 CLKOP, 25 x 4, VCO 600 MHz           PLL output        133 MHz
hram_clk90  100 MHz   PLL 2 CLKOS, 90 degrees after hram_clk     PLL output        none
link_clk    100 MHz   PLL 2 CLKOS2                               PLL output        133 MHz
cap_clk     100 MHz   PLL 2 CLKOS3, phase stepped by training    PLL output        133 MHz
rx_a, rx_b  125 MHz   Head forwarded clock (250 MHz) through     LPF FREQUENCY     167 MHz
                      ECLKSYNCB and CLKDIVF divide by 2          on the pad
up_clk      50 MHz    Uplink forwarded clock on N27              LPF FREQUENCY     67 MHz
=========== ========= ========================================== ================= ==========

The 250 MHz edge clocks of the heads stay inside the input cells. 90 MHz
and 100 MHz have no common VCO frequency between 400 and 800 MHz, so the
core has its own PLL. hram_clk90 clocks only the two ODDRX1F cells of
the HyperRAM clock pair, and cap_clk only the read sample flip-flops and
the write side of the capture FIFO.

2. Resets
=========

2.1 Structure
-------------

The board reset (reset_n) and the lock of both PLLs hold every domain in
reset. A reset controller on osc_clk, built as three independent copies,
adds the domain reset requests of the uplink and stretches each to 64
oscillator cycles. Copy k of the controller drives request bit k of every
domain. Each domain releases its reset through three synchronizers of
three stages each (rst_sync3), asserted asynchronously and released on the
domain clock, and synchronizer k resets copy k of every triplicated
register. Each unit takes the three bits through one more stage of its
own (rst_stage3), placed beside the unit. What a reset of one domain does
is given in the Functional Specification, section 13.

The reset synchronizers of the image are listed in the following table.

============== =========== ============================== ===========================
Domain         Instance    Request                        Resets
============== =========== ============================== ===========================
osc            u_osc_rst   Board reset                    Reset controller
core           u_core_rst  Controller, core bit           Core units, register file
core           u_core_brst Board reset only               Loss counters, presence and
                                                          tally recovery, coder
                                                          handover
hram           u_hram_rst  Controller, hram bit           Ring, HyperRAM controller
hram           u_hram_brst Board reset only               Ring loss counters, status
                                                          handshake
link           u_link_rst  Controller, link bit           Framer, link side of FIFOs
link           u_link_brst Board reset only               Frame and event counts
up             u_up_rst    Controller, up bit             Uplink receiver
up             u_up_brst   Board reset only               Command FIFO write side
rx_a, rx_b     u_rx_rst    Controller rx bit, board       Receiver lock and decode
                           reset, core's rx hold
rx_a, rx_b     u_rx_brst   Board reset only               Presence beat, tallies
cap            u_cap_rst   hram reset                     Capture FIFO write side
FIFO, each     u_wrst,     Either side's reset            Both sides of one FIFO
side           u_rrst
============== =========== ============================== ===========================

2.2 Reset crossings
-------------------

Every reset request crosses into its domain asynchronously and is
synchronized only on release. A request that falls between clock edges
asserts the domain at once, and release needs three clock edges with the
request low, so a glitch on a request net can lengthen a reset but cannot
release one early by more than the synchronizer's three cycles. The
request nets are OR terms of the board reset, the PLL lock and the
controller's stretch timers. A FIFO is reset from the OR of both sides'
reset bits, so each side sees the other side's reset within three of its
own cycles.

3. Clock Crossings
==================

3.1 Crossing table
------------------

Every crossing except the HyperRAM clock enable of section 3.2 is
asynchronous, and that one relies on the fixed phase between two outputs
of PLL 2. Each crossing uses one of the mechanisms listed in the following table, which also gives the
bound that its routed delays must meet. T is the period of the faster of
the two clocks and Td the period of the destination clock.

=================== ==================================================== ================================
Mechanism           Operation                                            Bound
=================== ==================================================== ================================
Gray pointers       An async FIFO (afifo) or error report queue          Spread of routed delays < T
                    (err_cross, an afifo of 16 words) keeps each
                    pointer in Gray code in a triplicated register and
                    passes its write pointer to the read side and its
                    read pointer back through sync_level_copies. The rx
                    tallies are Gray counts and cross the same way.
Held snapshot       The source loads a hold register and toggles its     Request and acknowledge inputs
                    request in one cycle, and only while the             from a flip-flop, data arrival
                    acknowledge matches the request. Request and         < 2 Td
                    acknowledge each cross through sync_level_copies,
                    and the destination copies the hold register when
                    the synchronized request differs from its
                    acknowledge.
Level synchronizer  sync_level_copies on a level, or on a flag that is   Input from a flip-flop, held
copies              held until the other side acknowledges it. A value   value arrival < 2 Td
                    that goes with the flag is set no later than the
                    flag and held until the flag falls.
Reset synchronizer  rst_sync3, asserted asynchronously and released on   None, release after three
                    the destination clock (section 2.2)                  destination cycles
Fixed phase         Section 3.2                                          Arrival < 7.5 ns
Pad capture         IDDRX2F cells or sample flip-flops beside the pads   Budgets of section 4
=================== ==================================================== ================================

The crossings of the image are listed in the following table with the
module and instance that carry them. Instances in rx_link, rx_drain and
ring_intake_fifo exist once per head.

========== ========== ====================================== ====================== ==============================
From       To         What crosses                           Mechanism              Module and instance
========== ========== ====================================== ====================== ==============================
rx_a, rx_b core       Tokens, 512 x 44 bits                  Gray pointers, 10 bits rx_link u_fifo
rx_a, rx_b core       Clock presence beat                    Level synchronizer     rx_drain u_presence
                                                             copies
rx_a, rx_b core       rx reset state, the rx reset           Level synchronizer     rx_drain u_rx_down
                      synchronizer's own flip-flops          copies
rx_a, rx_b core       Bad word, resync and reset loss        Gray counts, 4 bits    rx_drain u_bad, u_resync,
                      tallies                                                       u_lossr
core       rx_a, rx_b FIFO hold                              Reset synchronizer     rx_link u_fifo (u_wrst,
                                                                                    u_rrst)
core       rx_a, rx_b rx hold                                Reset synchronizer     rx_link u_rx_rst
core       hram       Packet words, 1,024 x 61 bits          Gray pointers, 11 bits ring_intake_fifo u_fifo
hram       core       Events taken by the ring from the      Held snapshot          ring_intake_fifo
                      packet FIFO (24 bits)                                         u_snap_request_sync,
                                                                                    u_snap_ack_sync
hram       core       Packet FIFO error reports (RAM 56)     Gray pointers, 5 bits  ring_intake_fifo u_reports
hram       core       Ring status: level, SEC and DED        Held snapshot          ring_count u_snap_req_sync,
                      counts, lost and pushed events per                            u_snap_ack_sync
                      head, and the flags trained, full,
                      training failed and link quiet
hram       core       HyperRAM error reports (RAM 136)       Gray pointers, 5 bits  ring u_hram_reports
hram       core       Capture FIFO error reports (RAM 129)   Gray pointers, 5 bits  ring u_cap_reports
hram       link       Ring output, 512 x 61 bits             Gray pointers, 10 bits ring u_link_fifo
link       core       Link FIFO error reports (RAM 128)      Gray pointers, 5 bits  ring u_link_reports
core       link       Telemetry, error reports and read      Gray pointers, 10 bits host u_tel_fifo
                      responses, 512 x 61 bits
link       core       Telemetry FIFO and byte buffer error   Gray pointers, 5 bits  host u_tel_reports,
                      reports (RAMs 144 and 145)                                    u_buffer_reports
link       core       Frame and event counts (96 bits) and   Held snapshot          host u_link_xfer
                      the flag that the framer holds no                             (host_xfer)
                      packet data
up         core       Register commands, 16 x 58 bits        Gray pointers, 5 bits  host u_cmd_fifo
up         core       Bad frame count (32 bits)              Held snapshot          host u_up_bad_xfer
                                                                                    (host_xfer)
up         osc        Domain reset request, and its mask     Level synchronizer     host_reset u_req_sync, one
                      (6 bits) held until acknowledged       copies                 per controller copy
osc        up         Reset acknowledge                      Level synchronizer     host_uplink u_ack_sync
                                                             copies
osc, pad   every      Reset requests, with the board reset   Reset synchronizer     Section 2.1
           domain     and the PLL lock
hram       cap        Reset                                  Reset synchronizer     ring_capture u_cap_rst
hram       cap        Read window, and the burst length (8   Level synchronizer     ring_capture u_window
                      bits) set a whole window ahead         copies
cap        hram       Read words, 16 x 16 bits               Gray pointers, 5 bits  ring_capture u_fifo
Each side  Other side Reset of either side and the peer's    Reset synchronizer,    afifo u_wrst, u_rrst,
of a FIFO             reset state, in every FIFO and queue   level synchronizer     u_w_peer, u_r_peer
                      above                                  copies
hram       hram_clk90 HyperRAM clock enable                  Fixed phase            ring_phy ck_run_fall
pads       rx, cap,   Sensor lanes, HyperRAM read data,      Pad capture            rx u_iddr, ring_phy
           up         uplink data                                                   sample_rise and
                                                                                    sample_fall, host_uplink
                                                                                    sample
========== ========== ====================================== ====================== ==============================

Every level synchronizer is sync_level_copies, three two-flop chains
voted after the second stage. Chain k samples copy k of its source, which
is a triplicated register that brings out its copies (tmr_reg_copies) or
a reset synchronizer's own flip-flop, so every chain starts at a flip-flop
and one upset stays within one chain. sync_level_tmr, which gives one
voted input to all three chains, is not used.

A FIFO's data is read from its RAM only after the write pointer that
covers it has passed the synchronizer, at least two destination cycles
after the write, so the RAM itself needs no bound beyond the pointer's.
The command FIFO's write side is on the board reset, so an up reset
leaves the words the uplink has accepted in place. That reset is
asynchronous to the write side but comes only from a reset frame, a few
oscillator cycles after the frame's last bit, while the next write is at
least 96 bit times away. host_uplink asserts in simulation that an up
reset requested by a frame never finds the receiver within 16 bits of a
frame's end.

Three structures use the same cells without crossing a clock. The
telemetry queue of the host (host_telem u_queue) is an afifo with both
sides on core_clk. ring_count u_domain_seen samples the ring's own reset
copies on hram_clk. xing_send and xing_recv carry tokens and ring words
between units on one clock, registered at both ends with credits.

3.2 HyperRAM clock enable
-------------------------

The enable of the HyperRAM clock pair is launched on the falling edge of
hram_clk and captured by the ODDRX1F cells on hram_clk90, which rises
2.5 ns after hram_clk. The path therefore has 7.5 ns. Both clocks come from
one PLL with a fixed offset, but nextpnr treats PLL outputs as unrelated
and does not time it, so the crossing check bounds its routed arrival
against 7.5 ns.

3.3 Crossing check
------------------

flow/check_crossings.py reads the routed placed.json, the SDF and the
detailed timing report of a run and checks five rules. It finds every
synchronizer by its first stage, a flip-flop that drives a net named
``<instance>.meta``, and recognizes a Gray-coded bus by its synchronizer's
name (u_wgray_sync, u_rgray_sync, u_tgray_sync, and u_sync in the rx tallies). Every
other first stage is checked as a single-bit input.

For every Gray-coded bus, the spread of routed delays from the source
flip-flops to the first stage of each synchronizer copy must stay under
one period of the faster clock. It is taken as the largest maximum less
the least minimum over the bus's bits, once from the SDF (clock pin of the
source to data pin of the first stage) and once from the report's arrival
times, which add the launching clock's routing. Every single-bit
synchronizer input must be driven straight from a flip-flop, since logic
between the source register and the first stage can glitch and be sampled
as a false edge. Every other flip-flop or output cell whose data or clock
enable input has a flip-flop of another clock in its fan-in is listed
with its largest routed arrival, which must stay under two destination
periods (7.5 ns for the clock enable). No clock net may be driven by
anything other than a clock cell. The spread of the HyperRAM read pads is
judged against its budget (section 4.3). The check does not trace data through
RAM cells, so a FIFO's data rests on its pointers (section 3.1), and it
does not compare the synchronizers that it finds with the table of
section 3.1.

The check runs in ``make pnr`` after routing, writes crossings.md in the
run folder and fails the run on any failure or on an input it cannot read.
``make flow-test`` routes tests/cases/crossing_case.v and shows it failing
on a toggle passed through a LUT, on a Gray bit delayed through twelve
LUTs (over 4.00 ns of spread), on a read sample flip-flop placed far from
its pad, on missing read pads, on a budget table that does not parse or
does not add up, on a report without detailed timing, on a run without
its SDF and on a netlist without synchronizers.

3.4 Results
-----------

The release runs the check on every routed seed of ``make release``
(seeds 1 to 4 of the release netlist), and the seed table counts a seed as
met only when its check reports no failure. Each run's crossings.md holds
four tables: the Gray buses with both spreads, the single-bit inputs by
clocks and driver, the other cross-clock registers with their largest
arrival, and the pads sampled straight into fabric flip-flops, whose
cap_clk spread enters the read budget of section 4.3. The check counts one
result for each Gray synchronizer copy, each single-bit first stage and
each group of other cross-clock registers, and a clock net driven by a LUT
adds a failure.

The netlist check of ``make synth`` (flow/check_sync_inputs.py) finds the
same first stages in the synthesized netlist and fails every one whose
data input is not the output of a flip-flop. ``make sync-inputs-fault``
shows it failing on first stages behind a voter and behind a gate.

The results of the release run, the four seeds of the netlist of the RTL
of commit 9ff693b (``make pnr SEEDED=1 REGIONS=0 SEED=1`` to ``4``; seed 2
is the committed seed), are given in the following table.

============================================ ======= ======= ======= =======
Result                                       Seed 1  Seed 2  Seed 3  Seed 4
============================================ ======= ======= ======= =======
Checks passed, of 317                        317     317     317     317
Largest Gray spread, SDF (ns)                1.73    1.74    2.01    1.70
HyperRAM read pad spread (ns), bound 1.19    0.32    0.41    0.41    0.46
Clock nets driven by logic                   0       0       0       0
============================================ ======= ======= ======= =======

Every Gray bus is bounded by one period of its faster clock, 8 to 10 ns.

4. I/O Timing Budgets
=====================

The pad paths are not timed by nextpnr (section 5), so each external
interface has a budget. Figures marked (a) are assumed and must be
replaced by the data sheet of the part that is chosen. Figures marked (r)
are routed delays from the SDF of commit 2fd3e56, seed 1, unless the row
names another run.

4.1 Sensor lanes
----------------

Each lane carries 500 Mb/s into an IDDRX2F on the head's 250 MHz edge
clock, a unit interval of 2.00 ns. The receiver has no input delay and no
per-lane phase adjustment, so the margin must hold at a fixed sampling
point set by the edge clock. The sensor is assumed to send its clock centred in the data
eye. The budget is given in the following table.

======================================================= ========
Term                                                    ns
======================================================= ========
Unit interval                                           2.00
Sensor clock-to-data skew, +/-0.15 (a)                  -0.30
Sensor output jitter, peak to peak (a)                  -0.15
Board skew, clock to lane, +/-0.125, inside the         -0.25
0.25 UI lane-to-lane board budget (a)
IDDRX2F setup plus hold at the pins, generic centred    -0.64
DDRX2 input through ECLKSYNCB (a)
Margin                                                  0.66
======================================================= ========

The margin is 0.33 ns either side of the sampling point. The edge clock's
insertion delay is taken to be part of the device figure, as it is for a
centred generic DDR input. If the chosen figure is given for a clock
aligned with the data, the lanes need input delays before this budget
holds.

4.2 HyperRAM write
------------------

DQ leaves ODDRX1F cells on hram_clk and CK leaves ODDRX1F cells on
hram_clk90, so CK edges fall in the middle of each 5.00 ns DDR bit and
2.50 ns remain on either side. The budget of each side is given in the
following table.

======================================================= ========
Term                                                    ns
======================================================= ========
Half bit either side of the CK edge                     2.50
HyperRAM input setup or hold, 100 MHz part (a)          -1.00
Output skew between the ODDRX1F cells of bank 4 (a)     -0.20
PLL output phase error, CLKOS to CLKOP (a)              -0.10
Output duty-cycle distortion (a)                        -0.20
Board skew, CK to DQ (a)                                -0.10
Margin                                                  0.90
======================================================= ========

CS# changes on whole hram_clk cycles around the burst and is not part of
this budget.

4.3 HyperRAM read
-----------------

Read data returns with RWDS edge aligned to the HyperRAM's own clock
output, and each of DQ[7:0] and RWDS is sampled on both edges of cap_clk
by fabric flip-flops beside its pad. Training steps the phase of cap_clk
128 times, keeps the longest run of good reads and moves to its middle,
and a run shorter than four steps fails training. One phase step is taken
as one eighth of the 1.667 ns VCO period, 0.21 ns (a), the step of the
PLL's fine phase setting, so the shortest window accepted is 0.83 ns.
Note that the controller counts 64 steps to a clock period (STEPS), while
steps of one eighth of the VCO period give 48. Which count is right must be
settled from the PLL's documentation, because the window search wraps its
positions at the period. The budget of one DDR bit is given in the
following table.

======================================================= ========
Term                                                    ns
======================================================= ========
Unit interval, half of the 10 ns clock                  5.00
DQ to RWDS skew at the HyperRAM, +/-0.6 (a)             -1.20
Clock-to-data drift after training, temperature and     -1.00
voltage (a)
Jitter of CK, its data and cap_clk, as in the ring      -1.00
testbench's HyperRAM model (a)
Board skew between the nine pins (a)                    -0.10
Pad-to-flip-flop routing spread of the 18 sample        -0.46
flip-flops, 0.59 to 1.04 ns, release seed 4 (r)
Sample flip-flop setup plus hold (a)                    -0.30
Phase step, 0.21 (a)                                    -0.21
Margin                                                  0.73
======================================================= ========

The routing spread is the only term the flow measures. The crossing check
takes the other terms from this table and fails a routed run in which the
spread from the nine pads to their sample flip-flops reaches what those
terms leave. It also fails when it cannot find each pad with a rising and a
falling sample, or when the rows of the table do not add up to the margin.

4.4 Downlink
------------

Each lane carries 200 Mb/s from an ODDRX1F on link_clk, a bit of 5.00 ns,
and the forwarded clock comes from an ODDRX1F of the same bank with its
rising edge at the start of each bit. The payload computer's receiver
places its own sampling point. The valid window that the image delivers at
its pins is given in the following table.

======================================================= ========
Term                                                    ns
======================================================= ========
Bit                                                     5.00
Output skew between the three ODDRX1F cells (a)         -0.20
Output duty-cycle distortion (a)                        -0.20
PLL output jitter (a)                                   -0.10
Valid window at the pins, after the clock edge          4.50
======================================================= ========

A receiver that samples 2.5 ns after the forwarded clock edge has 2.25 ns
less its own setup, hold and board skew on each side.

4.5 Uplink
----------

The uplink data is taken into one fabric flip-flop on the rising edge of
up_clk, and the sender is assumed to change it on the falling edge (a),
so 10.0 ns of setup and 10.0 ns of hold are available at the pins. The
budget of each side is given in the following table.

======================================================= ========
Term                                                    ns
======================================================= ========
Half period either side of the sampling edge            10.00
Sender clock-to-data skew (a)                           -2.00
Board skew (a)                                          -0.20
Data pad to flip-flop, 2.06 to 2.36 ns, against a       -2.36
clock insertion taken as zero (r)
Flip-flop setup plus hold (a)                           -0.30
Margin                                                  5.14
======================================================= ========

The SDF gives 0.25 ns from the clock pad to its DCCA and no delay on the
global network, so the clock insertion is not known from the flow, and the
margin covers up to 5 ns of it.

5. Coverage of the Timing Analysis
==================================

nextpnr-ecp5 0.11.1 checks setup on every path inside one clock and hold
on the same paths. It relates two clocks only when they share a driver
through LUTs, and its hold result is wrong for such clocks (runs/hold-check.md),
which the image does not use. The paths that the analysis does not
cover are listed in the following table with the bound used instead.

=============================================== ==========================================
Not covered                                     Bound
=============================================== ==========================================
Every crossing between clocks, hold and setup   Crossing check, section 3.3
HyperRAM clock enable, hram_clk to hram_clk90   Crossing check, 7.5 ns (section 3.2)
Pads to IDDRX2F and the edge clock gearing      Sensor lane budget, section 4.1
ODDRX1F outputs to the pads                     Budgets of sections 4.2 and 4.4
Pads to the HyperRAM sample flip-flops and the  Read budget and trained phase, section 4.3
uplink flip-flop
IOLOGIC fabric ports (fixed 0.5 ns clock to     Inside one clock, setup and hold checked
output, 0.1 ns setup, 0 hold)                   with these figures only
Skew of the global clock network (0 ns in the   Same-clock hold margin, below,
delay model)                                    against the device's skew (a)
Reset requests into rst_sync3                   Asynchronous by design, section 2.2
=============================================== ==========================================

Inside one clock, a path from a flip-flop to a flip-flop has at least the
clock-to-output delay of 0.33 ns and its route, and the slice data input
holds for 0.23 ns (both from the SDF). The hold margin is therefore 0.10 ns
plus the shortest route, and the delay model gives the global network no
skew. Hold inside one clock rests on the primary clock skew between
neighbouring slices staying below that margin (a). EBR inputs are timed
with the block's own setup and hold figures.

The summary of each run (``flow/timing_summary.py``) reads the count of
hold violations from the text after the router's completion line. Because
nextpnr prints that count only when it is not zero, a run counts as
analysed only when the post-route analysis closes with its slack
histogram or with "No Fmax available", and a log cut before that line
fails.
