.. ===========================================================================
.. specification.rst
.. Functional and timing specification of the image
.. ===========================================================================

===========================================
bampton-esp Image: Functional Specification
===========================================

1. Design
=========

The image receives two 320 x 240 event sensors, heads A and B, and passes
each head's stream through five units in the core domain: the timestamp
store and correlation filter (filt) with its scrub and aging sweep (sweep),
the flicker-period detector (flick), the rate controller (rate) and the
delta and run-length coder (coder). The sensor link receiver (rx) feeds the
chain through an asynchronous FIFO. The coders of both heads feed one
HyperRAM burst ring (ring), and the host link (host) sends the ring's
packets to the payload computer and keeps the triplicated register file.

Word, token, packet, register and port formats are fixed by the Interface
Specification. This document gives the behaviour of every unit and derives
the sizes and margins that those formats and the register limits rest on.

1.1 Rates per stage
-------------------

Every unit passes at most one token per cycle, and from the filter output
to the coder there is no back-pressure. The following table gives the
capacity and the worst-case load of each stage of one head at 50 Mevents/s
on the 90 MHz core. The rows for the ring, the HyperRAM and the downlink
cover both heads.

================= ======= ===================== ====================== =====
Stage             Clock   Capacity              Worst-case load        Use
================= ======= ===================== ====================== =====
Sensor lanes      250 MHz 62.5 Mwords/s         62.5 Mwords/s          100 %
rx capture        125 MHz 62.5 Mwords/s         62.5 Mwords/s          100 %
rx FIFO write     125 MHz 62.5 Mtokens/s        51 Mtokens/s           82 %
filt with sweep   90 MHz  90 Mslots/s           57.25 Mslots/s         64 %
flick             90 MHz  90 Mslots/s           51.15 Mslots/s         57 %
rate, coder input 90 MHz  90 Mtokens/s          51 Mtokens/s           57 %
coder output      90 MHz  1 token per cycle     7.75 Mevents/s         9 %
Ring input        hram    700 Mb/s (limit)      671.7 Mb/s             96 %
HyperRAM bus      100 MHz 1,600 Mb/s raw        1,230.6 Mb/s stored    77 %
Downlink          100 MHz 400 Mb/s              398.1 Mb/s             99.5 %
================= ======= ===================== ====================== =====

The receiver forwards a time word only when its time differs from the last
one it forwarded, so a head yields at most one TIME token per microsecond
and at most 51 Mtokens/s in all. The filter load adds the sweep's
6.25 Mslots/s (section 6), and the flicker load adds 0.15 Mslots/s of
scrub (section 7.3). A sensor that filled every word slot with events would
raise the filter load to 68.75 Mslots/s (76 %), which the core still
carries. The FIFO depth of section 4.4 is therefore derived at the full
word rate. The ring, HyperRAM and downlink figures are derived in sections
8.2, 10.2 and 11.1.

1.2 Resources
-------------

The following table gives the resources of the synthesized image against
the device and the unit estimates of the architecture. The figures are from
`make synth` on the RTL of commit 54b6e92 (Yosys 0.69, `synth_ecp5
-nowidelut`). The estimates are neither padded nor cut to match.

========================== ========= ======= ========
Resource                   Used      Device  Estimate
========================== ========= ======= ========
LUT4                       50,872
CCU2C (2 LUT4 each)        4,313
LUT4 equivalent            59,498    83,640  48,000
Flip-flops                 46,765    83,640
EBR                        130       208     136
Distributed RAM (16 x 4)   543
Multipliers                0         156     0
========================== ========= ======= ========

The image exceeds the estimate by 11,498 LUT4 equivalents. Each change
that the estimate did not foresee was measured alone against commit
048e440 (47,986): the error report queues and intakes of section 12.3
added 7,210 (runs/err-reports.md), the token checks of section 12.4 1,786,
the registered unit boundaries and crossings of section 2.3 782
(runs/synth-boundary.md), and the timing fixes of the rate controllers
and receivers 1,476 (runs/ooc-rx.md, section 7).

Protection adds the following cost to the figures above. The 7,745
protected bits have 23,235 copy flip-flops, which the flip-flop count
includes. The copies of a bit share one next-state cone (section 12.1),
and the placement holds each cone in the box of the copy that the packer
joins to it, so placing the copies in their own regions costs no LUTs. A
next-state driver of its own for every copy would cost 15,318 LUTs (two
for each of 6,444 LUT-fed bits, three for each of 810 carry-fed bits),
which the flow avoids. The method is given in the Floorplan, section 5.2.

============================================ ==========
Protection item                              LUT4
============================================ ==========
Voters and load muxes, shared per bit        included
Copy regions, clusters held whole            0
Per-copy next-state drivers (not built)      15,318
============================================ ==========

2. Clocks and Crossings
=======================

2.1 Domains
-----------

Each clock domain is listed in the following table with its source. The
board oscillator frequency is not fixed by the board constraints, and
25 MHz is assumed wherever it is used.

====== ========= ============================================= ===========
Domain Frequency Source                                        OOC target
====== ========= ============================================= ===========
rx_a   125 MHz   Head A forwarded clock, 250 MHz, through      167 MHz
                 ECLKSYNCB and CLKDIVF divide by 2
rx_b   125 MHz   Same for head B                               167 MHz
core   90 MHz    PLL 1, 25 MHz x 18 / 5, VCO 540 MHz           120 MHz
hram   100 MHz   PLL 2, 25 MHz x 4, VCO 600 MHz, with a        133 MHz
                 90 degree output for CK and a stepped output
                 for read capture
link   100 MHz   PLL 2, separate output                        133 MHz
up     50 MHz    Uplink forwarded clock                        67 MHz
osc    25 MHz    Board oscillator (assumed), reset controller  33 MHz
====== ========= ============================================= ===========

The 90 MHz and 100 MHz clocks have no common VCO frequency between 400 and
800 MHz, so two PLLs are used. The 250 MHz edge clocks stay inside the
input cells, and the receiver's logic and FIFO write port run on the
divided clock.

2.2 Crossings
-------------

Every crossing except the HyperRAM clock enable is asynchronous. That one
relies on the fixed phase between two outputs of PLL 2, and the Clock and
Reset Plan, section 3.2, bounds it. The crossings are listed in the
following table, and the Clock and Reset Plan, section 3.1, gives each
one's instance and the bound on its routed delays.

=========== ========== =============================== ========================
From        To         Payload                         Method
=========== ========== =============================== ========================
rx_a, rx_b  core       Tokens, 512 x 44 bits           Async FIFO, Gray
                                                       pointers, SEC-DED words
rx_a, rx_b  core       Clock presence beat             Bit toggling every fourth
                                                       rx cycle, triplicated
                                                       two-flop synchronizer
rx_a, rx_b  core       rx reset state                  Triplicated two-flop
                                                       synchronizer
rx_a, rx_b  core       Bad word, resync and reset loss Gray-coded 4-bit tallies
                       tallies
core        rx_a, rx_b FIFO hold and rx hold           Asynchronous reset
                                                       assertion, synchronized
                                                       release
core        hram       Packet words, one FIFO per head Async FIFO
hram        core       Events taken from each packet   Snapshot held under a
                       FIFO                            request and acknowledge
hram        link       Ring output                     Async FIFO
core        link       Telemetry, error reports, read  Async FIFO
                       responses
up          core       Register commands               Async FIFO
core        up         Words taken from the command    Second read pointer of
                       FIFO's output                   the same FIFO, Gray
                                                       coded
up          core       Bad frame count                 Snapshot held under a
                                                       request and acknowledge
hram        core       Ring level, error, loss and     Snapshot held under a
                       push counts, status flags       request and acknowledge
link        core       Frame and event counts, framer  Snapshot held under a
                       empty flag                      request and acknowledge
hram, link  core       Error reports of the packet     Async FIFO of 16 SEC-DED
                       FIFOs, ring and host RAMs       words per RAM, Gray
                                                       pointers
HyperRAM    hram       Read data on the trained phase  Small async FIFO
capture
hram        HyperRAM   Read window and burst length    Triplicated two-flop
            capture                                    synchronizer, length
                                                       held
up          osc        Domain reset request and mask   Level request held until
                                                       acknowledged, mask
                                                       stable meanwhile
osc         up         Reset acknowledge               Triplicated two-flop
                                                       synchronizer
osc         every      Reset requests                  Asynchronous assertion,
            domain                                     three synchronizers
=========== ========== =============================== ========================

Every async FIFO registers its full flag on the write side and its empty
flag on the read side, each from the pointer that a transfer leaves behind
and against the other side's synchronized pointer of the cycle before. A
write can therefore wait one cycle longer after space frees, and a word one
read cycle longer after it arrives, but neither side ever passes the other.
The read side's extra cycle adds at most one hram cycle to the capture lag
of section 10.2.

2.3 Unit boundaries
-------------------

Each unit is placed in a box of its own. The head A chain (rx, filt with
sweep, flick, rate and coder) lies in the left half, the head B chain in
the right half, the ring beside bank 4 and the host beside bank 2, so a
net between two boxes can cross most of the device. Every output of a unit
is therefore driven by a flip-flop, and the route between boxes starts at a
register with no logic in front of it. The only exceptions are listed in
the following table.

=============================== ==================================================
Outputs                         Reason
=============================== ==================================================
ring hr_ck, hr_ck_n, hr_cs_n,   HyperRAM pins, driven by ODDRX1F and tristate I/O
hr_rst_n, hr_dq, hr_rwds        cells
host dl_clk_pad, dl_d_pad       Downlink pins, driven by ODDRX1F cells
host req_*                      Reset requests, asserted asynchronously and
                                released through each domain's own synchronizer
Outputs read only inside their  The ring's packet-word ready towards the two
own box                         intake FIFOs, and their packet words towards the
                                ring
=============================== ==================================================

Every level synchronizer is triplicated, and chain k samples copy k of its
source register, so each first stage is fed straight from a flip-flop of
the source domain and an upset in one source copy reaches only one chain.
The three chain outputs are voted in the destination domain. Where the
source is a reset, the chains sample the three reset synchronizer outputs
themselves. Two sources are not plain registers. The HyperRAM read window
is registered in hram from the next state of its terms, and the reset
controller returns copy k of the request flag of its copy k as copy k of
the acknowledge. Neither adds a cycle, so no crossing latency changes. A
testbench assertion in the ring controller compares the registered window
with the window formed from its terms in every cycle outside reset. The
synthesis run checks that the data input of every first synchronizer stage
is driven by a flip-flop.

A valid/ready stream between two boxes is carried by a registered crossing
(xing_send in the source box, xing_recv in the destination box), and only
flip-flop outputs pass between its halves. The sender keeps a triplicated
count of free receiver entries, which starts at CREDITS and never leaves
the range 0 to CREDITS, and it sends a word only against a credit. Its
ready depends on that count alone. The receiver buffers up to DEPTH words
(DEPTH >= CREDITS), offers a word in its arrival cycle when the buffer is
empty, and returns one registered credit pulse for every word taken. A
refusal at the receiver therefore never costs a word, and no ready path
runs from one box into another. Register stages may be added on the word
and on the credit paths. A credit returns 3 + F + C cycles after it was
spent, with F stages on the word path and C on the credit path (sender
register, receiver credit register and the counter), so CREDITS >= 3 + F
+ C gives one word per cycle. Every crossing of the image uses 6 credits,
6 buffer entries and no extra stage, which leaves room for three stages at
full rate. Both halves are reset by their own stage from the same domain
reset, and a credit that arrives after the counter was refilled is
dropped at CREDITS.

The following table lists the streams between boxes.

============= ======= ====== ===== ============================================
Stream        From    To     Clock Method
============= ======= ====== ===== ============================================
Tokens        rx      filt   core  Crossing, 46 bits, 6 credits
Ring output   ring    host   link  Crossing, 61 bits, 6 credits. The framer
                                   sees the ring as up while a word that left
                                   the link FIFO before its reset still waits
                                   in the receiver.
Packet words  coder   intake core  Registered words and FIFO level, room test
              FIFO                 with 8 words of slack (section 9.3)
============= ======= ====== ===== ============================================

The token streams from filt to flick, flick to rate and rate to coder carry
no ready, because nothing behind the filter refuses a token. They leave
registers at the source unit, as do the configuration, the commit
handshake, the counter pulses, the error reports and the status words. The
one-stage pipes of the top level remain on the paths to the host.

``make synth`` writes the design after elaboration with its hierarchy kept,
and flow/check_boundary.py follows every output bit of every unit
instance back through submodule ports to its driver. The check fails on
any driver that is not a flip-flop, except as listed above.

3. Pins and Banks
=================

The ball, bank and I/O standard of every port are given in the Interface
Specification, section 10. Head A uses bank 6 on the left and head B bank 3
on the right, both at 2.5 V with LVDS inputs, and the payload link uses
bank 2 on the right with true LVDS outputs. The HyperRAM uses bank 4 at the
bottom at 1.8 V. Bank 4 offers no differential SSTL type, so CK and CK# are
two LVCMOS18 outputs driven by ODDRX1F cells with opposite data. Every
forwarded clock enters on a PCLK input so that it reaches the edge clock
and global networks.

The lane-to-lane skew of a head is assumed to be under 0.25 UI at the
balls (board budget). Because the receiver uses one bit offset for all four
lanes, a larger skew shows as bad words and sync loss, never as wrong
events (section 4.3).

4. Sensor Receiver
==================

4.1 Tokens
----------

The receiver captures each lane with an IDDRX2F cell, finds the word
boundary and checks every word as stated in the Interface Specification,
sections 1.3 to 1.6. While joined it writes one token per valid event word,
one TIME token per valid time word whose time differs from the last TIME or
JOIN time written, a JOIN token when it joins and a LOST token when it
loses word sync. Invalid words are dropped and counted as bad words. Valid
events between a candidate time word and its confirmation are counted as
DROP_RESYNC, and valid events that find the FIFO held in reset or full are
counted as reset loss (DROP_RESET).

4.2 Loss and rejoin
-------------------

Word sync is lost when 4 of the last 16 words are invalid. The clock is
lost when the presence beat has not changed for 64 core cycles (0.71 us).
The beat changes every fourth rx cycle (32 ns), so a running clock always
shows several changes in that time.

On either loss, and on a reset of the rx domain alone, the core side runs
one fixed sequence. It first delivers every token already in the FIFO, then
waits 8 cycles for the pointer synchronizers to settle, sends a LOST token
if the head is joined, and then holds the FIFO in reset. On a clock loss it
also holds the rx domain in reset. The hold is released when the presence
beat runs again and the rx domain is out of reset. The presence beat is
reset only by the board reset, so it runs as soon as the clock returns.
The receiver then hunts for the word boundary, and its first confirmed
time word produces the JOIN token. After a sync loss or a failed
confirmation, hunting resumes at the bit after the word that ended the
attempt, so a candidate never overlaps that word.

A clock loss also takes the words that are still inside the receiver when
the clock stops, because the capture cells and the check and select stages
move a word on only with rx clock edges. The first rx clock edge at or
after a word's last bit takes that bit from the capture cell. The word's
token is written at the eighth edge counted from that one, and an invalid
word or a resync event is counted at the seventh. The gearing phase set at
the lock places the first edge 0 to 3 bit times after the last bit. The
following table gives the bit times that must follow a word's last bit
before the clock stops.

=================================== ============ =============
Result                              Every phase  No phase
=================================== ============ =============
Token written                       31 or more   Fewer than 28
Counted in BAD_WORDS or DROP_RESYNC 27 or more   Fewer than 24
=================================== ============ =============

In between, a word is written when at least 28 bit times plus the phase
follow it and counted when at least 24 plus the phase follow it, so either
outcome is allowed there. A stop at a word boundary loses the last four
words at every phase and writes the word before them. Of the four, only an
invalid word 24 bit times before the stop can be counted, and only at
phase 0. The LOST token that follows carries the time of the last token
written. The loss cannot be avoided by a flush, because every stage in
front of the FIFO runs on the head's own clock. Valid words lost this way
are not counted, because a count would say no more than the LOST count. A
pause of at most 32 word slots loses nothing, because the words move on
when the clock returns.

The bad word, resync and reset loss tallies cross into the core as Gray
counts (section 2.2). The core counts their changes only once it has seen
three changes of the presence beat while the FIFO path is running, and
until then it takes the tally values as its reference. A head whose clock
is absent through the board reset brings its tally registers to their reset
value only with its first clock edges, and the receiver counts nothing
before its own reset ends, so the counters read zero until a word is
counted.

4.3 Misaligned words
--------------------

After a bit slip every word is assembled from parts of two sensor words.
The checks of an event word reject such a word unless all of the following
hold by chance: bit 31 is 0, the CRC-6 matches, x is below 320, y is below
240, and the extended time lies within 64 us of the last time word. For a
word of random bits that probability is

    1/2 x 1/64 x 320/512 x 240/256 x 65/128 = 2.3 x 10^-3,

or about one word in 430. A misaligned time word must match the 3-bit
pattern, the CRC-8 and a 65 us range of the 20-bit time, which gives
1.5 x 10^-8. Misaligned words are not random, so the rate was also measured
on a simulated stream of 80 % events and 20 % time words with every
direction of slip from 1 to 7 bits. A slip of all four lanes passed
4.5 x 10^-3 to 4.7 x 10^-3 of its misaligned words, a slip of one lane
passed 1 word in 80,000, and streams of idle time words passed none.

The receiver declares sync loss at the fourth invalid word, so the number
of garbage words delivered before the loss has a negative binomial
distribution with a mean of 4p / (1 - p). That is 0.009 words per slip for
random words and 0.019 words per slip for the measured rate, so about one
slip in 50 delivers one wrong event. Such an event lands on a random
pixel, which seldom has a fresh neighbour, so the filter usually drops it.
A false lock while hunting
needs two misaligned time words in one position and has a probability
below 10^-15 per slip.

4.4 FIFO depth
--------------

The rx FIFO holds 512 tokens in two EBR. Its depth is set by the longest
stall of the filter input. After a JOIN is taken the filter lets its
pipeline empty and clears the store, and it takes the next token 521 cycles
(5.79 us) after the JOIN (section 5.2). If that token starts a new tick,
its 200 owed sweep slots (section 6) are counted two cycles later, so two
more tokens are taken before the input stalls for 200 cycles. From the JOIN
to the end of that stall are 723 cycles (8.03 us). At the full word rate of
62.5 Mwords/s that time spans 502.1 word times and holds at most 503 words,
and the filter takes three of them, so at most 500 tokens wait. The FIFO is
empty when the JOIN is written, because the receiver writes nothing while
it hunts and the core has drained the FIFO before the LOST. The write side
sees the read pointer through a two-flop Gray synchronizer and may take the
FIFO for up to four entries fuller than it is. The peak fill is therefore
504 entries, which leaves 8 entries to spare. Only one tick boundary can
fall in the 26.2 us that the stalls and the drain take, so no third stall
adds to these.

After the stalls the filter drains the backlog at the core rate less the
word rate, 27.5 Mtokens/s, which takes 18.2 us. At 51 Mtokens/s the 723
cycles hold at most 410 tokens, three of which are taken, the peak fill is
411 entries and the drain takes 10.4 us. A second loss and JOIN inside the
drain can find the FIFO full. The receiver then drops the events it cannot
write and counts them as DROP_RESET, and it retries the JOIN on the next
valid time word, so nothing is lost silently.

The receiver grants a write from the FIFO level that the write side saw
three cycles before the write is presented, and only while that level is at
most 508 entries. Writes come only on word slots, which are two cycles
apart, and a relock puts at least three cycles between the LOST and the
JOIN, so at most one other write lands in those three cycles. A granted
write therefore fills the FIFO to 510 entries at most and never meets the
full FIFO at 512. The peak fill of 504 entries is always granted, because
the level seen before its last write is at most 503.

The FIFO's write side registers its full flag against the read pointer of
the previous cycle, so a write may wait one cycle longer after space frees.
The receiver grants from an older level, so a granted write never meets a
set full flag.

5. Timestamp Store and Correlation Filter
=========================================

5.1 Decision
------------

The filter is the spatiotemporal correlation filter (STCF) described in
"High Throughput Event Filtering: The Interpolation-based DIF Algorithm
Hardware Architecture", section "Comparison with SOTA algorithms", which
passes an event when N of its neighbours fired within a time window. With
N of 1 it is the nearest-neighbour filter of section "Previous work" of the
same paper. The store keeps one timestamp per pixel, unlike the subarea
scheme of that paper's DIF filter.

The tick of a token is time[13:5]. The age of a stored entry s against the
current tick t is (t - s) mod 512. An entry is fresh when its age is below
W. An EVENT at (x, y) passes when at least N of its eight neighbours that
lie inside the 320 x 240 frame are fresh. The event's own entry is then set
to t, whether the event passed or not.

Every write of a word re-ages its three entries: an entry whose age is 256
or more is set to (t - 256) mod 512. The sweep (section 6) visits every
word often enough that the largest age ever read is 385, below the wrap of
512. The filter decision therefore
equals the decision on full timestamps quantized to ticks. The model keeps
the last event tick of every pixel in full and treats an entry as fresh
when the tick difference is below W.

5.2 Clear
---------

A JOIN token clears the head's store: every entry is written with
(t_join - 256) mod 512, where t_join is the JOIN token's tick. The clear
starts 8 cycles after the JOIN is taken, when the slot taken just before
the JOIN has written, and writes one address of all 50 blocks in each of
512 cycles. The filter takes the next token 521 cycles after the JOIN, so
that its read follows the last write of the clear, and no token leaves
the filter behind the JOIN before then.

The clear value makes every entry exactly stale at the join tick. A clear
to zero, or a clear made before sensor time is known, would leave entries
that read as fresh whenever the sensor time lies just above a multiple of
16.384 ms. The 50 blocks of the store are written in parallel, 512 words
each, which sets the 512 cycles.

5.3 Errors and reports
----------------------

A word read with an uncorrectable error has its three entries treated as
stale for the slot that read it, and that slot writes the word back with
all three entries stale, merged with every in-flight update to the word.
A corrected word is used with its corrected data.

A word is reported on the error port when the slot that read it writes it
back, with its RAM number and address (section 5.4) and the type 1 for a
corrected and 2 for an uncorrectable error. The words that each kind of
slot reports are given in the following table.

=========== ===================================== ========================
Slot        Word                                  Reported when
=========== ===================================== ========================
EVENT       Its own word                          Corrected or
                                                  uncorrectable
EVENT       Every other word of the neighbourhood Uncorrectable
Sweep       Its word                              Corrected or
                                                  uncorrectable
=========== ===================================== ========================

A corrected word that an event reads but does not write is left to the
sweep, which reaches it within 128 ticks, or to the next event that
writes it. A younger slot that reads the same word in the flight window
(section 5.5) finds the same error before the write-back lands, and its
report is dropped. For this each class keeps its last reported word for
5 cycles. A report of another word of the same class in those 5 cycles
replaces the kept word, so a repeat of the first word after it would be
reported again. That needs two words of one class found in error within
5 cycles.

Reports wait in a queue of 16 records, and the record being sent is copied
into a register first. A slot with anything to report writes one record
holding all its reports, and the queue sends one report per cycle while
the host's intake takes them (``err_ready``), the records in slot order
and the reports of a record by rising class. A slot has more than one
report only when an event finds uncorrectable words besides its own word,
at most five of them. The sweep stops taking slots while the queue holds
4 records or more, or while the host's queue is above its high-water mark
(section 6). At most 7 sweep slots are then still in flight, so the queue
keeps at least 5 records free for events.

A record that finds the queue full is lost, and its reports are counted.
The filter keeps a count of lost uncorrectable reports, a count of lost
corrected ones and the block address of the first uncorrectable word lost
since its count was last zero. In a cycle without a report to send it
sends one lost report as type 3 (with that word) or type 0, so the head's
SEC and DED counters and the host's loss registers count every one.

The model takes a list of injected double-bit errors (head, pixel group
word, before the k-th token) and marks the word's three pixels as never
written. A testbench that flips the bits in the array must wait until
every slot that has read the word has written it, which is 6 cycles after
the read and 9 cycles after the slot was taken. An error placed earlier
is overwritten by that write without being read, so it is never found,
and the store no longer matches the model.

5.4 Store layout
----------------

Three vertically adjacent pixels share one 36-bit word: 27 data bits, 2
spare bits held at zero and 7 SEC-DED check bits, with the 29 bits above
the check bits coded as one data word. The word of pixel (x, y) has column
x and group g = y div 3, and entry j = y mod 3 holds data bits 9j + 8 down
to 9j. The 25,600 words are spread over ten bank classes and five blocks
per class as the following table gives.

============ ========================== ========
Quantity     Value                      Range
============ ========================== ========
Class c      (x mod 5) + 5 (g mod 2)    0 to 9
Block b      g div 16                   0 to 4
Address a    64 ((g div 2) mod 8) +     0 to 511
             (x div 5)
RAM number   5c + b                     0 to 49
============ ========================== ========

A 3 x 3 neighbourhood spans three columns, which fall in three values of
x mod 5, and one or two groups of different parity, so its up to six words
always lie in six different classes and are read in one cycle. Each block
has its own read and write port. The RAM number and address are the ones
reported on the error port (Interface Specification, section 8).

5.5 Pipeline
------------

The filter pipeline has nine stages, listed in the following table. A
slot carries a token, a sweep word or nothing, and the pipeline never
stalls once a slot has entered it.

===== ===========================================================
Stage Work
===== ===========================================================
s0    Column x div 5 and group y div 3
s1    Neighbourhood map to class, block and address
s2    Read address, same-address bypass against the write
s3    Block select at the array output
s4    SEC-DED decode of the six words
s5    Merge with the flight table, error reports into the queue
s6    Aging, freshness of each neighbour, re-aged words, W loads
s7    Count of fresh neighbours, encode
s8    Write, decision against N, output, N loads
===== ===========================================================

A token leaves the filter 9 cycles after it is taken. The read edge ends
s2 and the write edge ends s8, so when a slot merges in s5 the five older
slots in s6 to s10 write their words after it has read them. Stages s9
and s10 keep only the own-word update. The flight depth is therefore 5.
Every slot takes the updates of those five to each word it read, oldest
first, so the youngest older update wins, and it ages the merged entries
against W like stored ones. Every write of a word, whether an event's own
word, a double-bit error write-back or a sweep word, is the merged word,
so no write can undo a younger update. A read and a write of one block
address in the same cycle return an undefined word from the EBR, so each
read port compares its address with its block's write address and takes
the written word on a match.

A commit is taken with its TIME token. W loads at the edge that ends the
token's s6 and N at the edge that ends its s8, so every slot behind the
token is judged with the new values and every slot ahead of it with the
old. A second commit is not taken while the first is in s0 to s8, which
keeps the staged set on the configuration bus until N has loaded.

The input is refused only during a clear and while the sweep owes slots
(section 6). A double-bit error write-back goes out with the slot that
found the error and costs no slot.

6. Scrub and Aging Sweep
========================

The sweep visits all 25,600 words of its head in a fixed cycle of class,
block and address and takes one pipeline slot per word. A slot reads the
word, corrects it, re-ages it and writes it back through the same write
path and forwarding as an event. A pass takes at most 128 ticks
(4.096 ms), a quarter of the 16.384 ms wrap. The schedule is given in the
following table.

=========================== ==========================================
Quantity                    Value
=========================== ==========================================
Words per pass              25,600
Ticks per pass, at most     128
Slots granted per tick      200
Core cycles per tick        2,880
Sweep slots, at least       6.25 Mslots/s, 6.9 % of the core cycles
Tokens per tick, at most    2,000 at 62.5 Mwords/s, 1,632 at 51 Mtokens/s
Idle cycles per tick, least 680 after the granted slots
Largest age read            385 ticks
=========================== ==========================================

Every token that advances the current tick grants 200 slots per tick of
advance, and an advance of more than 20 ticks grants 4,095, the largest
owed count. The sweep takes every idle slot of the filter and, while any
granted slot is still owed, refuses the input until the owed slots are
paid. A JOIN sets the current tick to the JOIN's tick and clears the owed
count, because its clear re-ages every word. The sweep runs only while the
head is joined and outside a clear, so it follows sensor time and pauses
while the head is lost.

To keep the owed count off the long paths, a grant takes effect two cycles
late and a payment one cycle late. The following table gives the rules.

=========================== ==============================================
Event                       Effect on the owed count
=========================== ==============================================
Token taken                 Its grant is added two cycles later, so the
                            two tokens behind it can still be taken
Slot taken while one is due A slot is paid, one cycle later
Slot taken with none due    No payment, the word pointer still moves
Count seen by the schedule  The owed count less a slot taken but not yet
                            paid
=========================== ==============================================

A slot is due when the count seen by the schedule is above zero. Only a
due slot is paid, so the count never falls below zero. After a grant of g
slots the input is refused for exactly g cycles.

The sweep pauses while the filter's report queue holds 4 records or more
or the host's report queue holds 256 reports or more, so that a run of bad
words is reported in full at the link's pace (section 12.3). During a
pause the sweep takes no slot and does not refuse the input, and an owed
count above 200 is cut back to 200, so at most 200 slots and the grant of
the last token taken are owed when it ends. The input is therefore refused
after a pause no longer than after that token alone, and the sweep falls
behind its schedule by the length of the pause. A pause of p ticks within one pass
raises the largest age read to 385 + p ticks, which stays below the wrap of
512 while the pauses of one pass add up to at most 126 ticks (4.0 ms). At
the slowest report rate of section 12.3 that is about 700 uncorrectable
words in one pass, and about 7,200 with the ring empty. Within that bound
no decision changes, so the model needs no pause and its output matches.

Between two visits of one word the pointer moves 25,600 words, which are
the grants of 128 ticks. A word visited in tick k is therefore visited
again once the first token of tick k + 128 has had its owed slots, or the
first token of tick k + 129 when a time word advances the tick by two. The
token behind that first one can read the store before the slots are paid.
It was already waiting in the rx FIFO, where no token waits longer than the
stalls of section 4.4 (about 8 us), so it lies at most one tick later. An
entry that the visit did not re-age has an age of at most 255, so the
largest age read is 255 + 130 = 385 ticks, 127 below the wrap of 512. At
the full word rate a tick holds 2,000 tokens and 200 owed slots, so 680 of
its 2,880 cycles stay idle. Because re-aging never changes a decision while
every age read stays below 512, the slots need not fall at the times that
the model uses.

7. Flicker-Period Detector
==========================

7.1 Region state
----------------

Each head has 1,200 regions of 8 x 8 pixels, region r = (y div 8) * 40 +
(x div 8). A region follows the bursts of ON events that a blinking source
gives, each burst being the events of one switch-on in the order in which
the sensor reads them out. It keeps one reference place and locks when that
place recurs at a steady period. The region word holds the fields of the
following table, 29 bits in all. With 7 SEC-DED bits a region fills one
36-bit word, and the 1,200 regions fill three blocks of 400 regions each.

====== ===== ====== ======================================================
Field  Bits  Word   Meaning
====== ===== ====== ======================================================
T0     10    28:19  Anchor tick (flicker ticks of 32 us, time[14:5]): the
                    reference's last firing, or the first event of the
                    last burst that another place led
P      9     18:10  Period in ticks, 0 while not yet measured
Q      6     9:4    Reference place, (y mod 8) * 8 + (x mod 8)
S      4     3:0    Phase: 0 to 3 founding, with the candidate's rank;
                    4 to 9 matching, with S - 3 matches; 10 to 15 locked,
                    with S - 10 bursts in a row without the reference
====== ===== ====== ======================================================

The rank of an event is its count of fresh neighbours, which the filter
passes with the token (Interface Specification, section 2), in steps of
two: 0 for at most 2, 1 for 3 or 4, 2 for 5 or 6 and 3 for 7 or 8. The
filter drops the first events of nearly every burst, so each pixel of a
source reaches the detector in only part of its bursts. A pixel whose
neighbours fired before it in the burst arrives most often, and the rank
picks such a pixel as the reference.

7.2 Update
----------

A region whose age t - T0 is 640 ticks or more is first aged: T0 becomes
t - 640, P becomes 0 and S becomes 0. Only ON events (pol = 1) change the
state further. For an ON event at tick t, place q and rank g, the interval
is I = t - T0 after aging, so I is at most 640. The update uses the tests
of the following table, with tol, tmin and pmax from the FLICK register.

======== ==================================================================
Test     Condition
======== ==================================================================
early    I < tmin, the event lies in the burst at T0
near     P is not zero and P - tol <= I <= P + tol
skip     P is not zero and 2P - 2 tol <= I <= 2P + 2 tol
late     P is zero or I > 2P + 2 tol
keep     I <= pmax and I < 512
same     q = Q
======== ==================================================================

A new pattern is founded by setting T0 = t, Q = q, P = 0 and S = g. The
following table gives the update. The first row that applies is taken,
and an event that meets no row changes only what aging changes.

=========================== ==============================================
Case                        Update
=========================== ==============================================
early, S < 4, P = 0         If g > S, the event becomes the candidate:
                            T0 = t, Q = q, S = g
early, S < 4, same          The reference after the burst's first event:
                            T0 = t, and P = P + I when that is below 512,
                            else P = 0
early, S > 10, same         The reference of a locked burst that another
                            place led: T0 = t, S = 10
early, 4 <= S < 10, same    T0 = t
early                       No change
S < 4, P = 0                Second burst: with keep, T0 = t and P = I;
                            without keep, found a new pattern
near, same                  A match: T0 = t, P = I with keep. S becomes
                            10 when the region was locked or this is the
                            K-th match, and otherwise 4 (first match) or
                            S + 1
near, S >= 10               A locked burst led by another place: found a
                            new pattern when S = 15, else T0 = t and
                            S = S + 1
skip, same                  T0 = t. A locked region takes S = 10, and any
                            other takes P = I with keep
skip, S >= 10               A burst went by unseen: found a new pattern
                            when S >= 14, else T0 = t and S = S + 2
late                        Found a new pattern
=========================== ==============================================

Every event of a region (both polarities) is dropped when S is 10 or more
after the update for that event. With fl_en = 0 no event is dropped, and
the state is still updated.

A locked region thus stays locked through five bursts in a row without its
reference, and unlocks at the sixth (section 7.5). A burst that reaches the
detector with no ON event at all counts as two misses at the next one. A
target moving between onsets never puts one place at a steady period, so
it never reaches a match and never locks a region. A region also leaves
the lock when an ON event comes later than twice the period, and when no
event renews its anchor for 640 ticks (20.5 ms).

7.3 Aging, clear and errors
---------------------------

The RAM stores T0 modulo 1024. Aging is applied on every read, by an event
or by the scrub, so the decision never depends on when the scrub visits a
region. Idle cycles scrub every region at least once per 256 ticks, 4.7
regions per tick or 0.15 Mslots/s, so a true age never exceeds 640 + 256 =
896 ticks and the 10-bit difference t - T0 always equals the full one.
P never exceeds 511, because it takes an interval only under keep or as a
sum below 512. A JOIN token clears every region to T0 = (t_join - 640)
mod 1024, P = 0, Q = 0 and S = 0. The three blocks are cleared in parallel
in 400 cycles, within the 512 cycles in which the filter sends no token
after the JOIN. An uncorrectable word is reported and reset in the same way
as a cleared region. The selected EBR word is registered before the
decode, and region state is forwarded from the RAM write to every earlier
stage, including the cycle in which a read meets the write of the same
address (section 7.4).

A core reset clears the table with t = 0. The receiver's JOIN, which comes
before any event after a core reset, clears it again at the true time. The
detector cannot stall its input, so an event that arrives while a clear is
running passes without a table access and is never dropped.

7.4 Table layout and pipeline
-----------------------------

Region rows are dealt to the three blocks in turn, so that each block holds
400 regions and the blocks can be cleared in parallel. The following table
gives the address of region (x div 8, y div 8) and the RAM identifiers of
the error reports.

========= ===================================== ==============
Block     Address                               RAM identifier
========= ===================================== ==============
b         ((y div 8) div 3) * 40 + (x div 8),   50 + b
          with b = (y div 8) mod 3
========= ===================================== ==============

Every cycle without an EVENT at the input carries one table access for the
scrub, which walks the 1,200 regions in block and address order. A TIME,
LOST or JOIN token therefore costs no scrub slot. The scrub uses the tick
of the last token seen. No scrub access is issued from the cycle a JOIN
enters until its clear is done. The JOIN reaches stage E in the cycle in
which stage F writes the last earlier access, and the clear starts in the
next cycle.

The pipeline has six stages, listed in the following table. An EVENT leaves
the detector six cycles after it enters, and every token keeps its order.

===== ================================ ==================================
Stage Work                             Forwarding
===== ================================ ==================================
A     Input register, region address,  Write of stage F in the same cycle
      RAM read                         (the collision cycle) is captured
B     EBR read, block select           Write of stage F is captured
C     Selected word register, SEC-DED  Write of stage F is captured
      decode
D     State of the region, interval    State of stage F for the same
      tests                            region; for the same region in
                                       stage E, one test set for each
                                       outcome of its update
E     Update of the region state       Outcome of the previous event,
                                       when it held the same region,
                                       picks the test set
F     RAM write, lock decision         Source of all forwarding
===== ================================ ==================================

The interval tests are single carry chains on bases precomputed from the
tick in stage C, and the update after them spans stages D and E. An event
whose predecessor in stage E holds the same region cannot wait for that
update, because the detector cannot stall. The update leaves T0 and P in
one of six ways, given in the following table, and stage D forms the test
set of each from the state, tick and tests of stage E. Stage E then takes
the set named by the outcome that it registered for the predecessor, so
the one-cycle recurrence holds only the case selection, and the carry
chains stay in stage D.

======== ================= ==============================================
Outcome  T0 and P after    Cases of section 7.2
======== ================= ==============================================
keep     T0, P             Neither T0 nor P changes
zero     t, 0              A new pattern, a sum of 512 or more, or aging
                           that the event renews
interval t, I              P = I with keep
total    t, P + I          The reference after the burst's first event,
                           with a sum below 512
tick     t, P              Every other update that takes T0 = t
back     t - 640, 0        Aging that the event does not renew
======== ================= ==============================================

Every case that changes P also takes T0 = t, so no other pair occurs.
Stage E also carries a flag for P = 0 beside the state. K, tol, tmin and
pmax switch when the commit token leaves stage D, and fl_en when it
leaves stage F, so every event is judged with the settings in force when
it entered. A word read with a correctable error is reported unless a
state forwarded from stage E or F replaces it, and it is written back
corrected by the access that read it. An event that directly follows an
access to its own region reports the word again, although the test sets
of stage D do not use it.

7.5 Miss tolerance
------------------

The tolerance of five missed bursts follows from the rate at which the
reference reaches the detector. The flicker record (runs/model-flicker.md,
section 5) measures that rate per pixel as the share of bursts whose ON
event passes the filter, at 1 Hz per pixel and W = 32. The following table
gives its range over the pixels of two sources. The 3 x 3 source reaches
the detector in nearly every burst, bounded by the firing probability of
0.9. The 2 x 2 source, with three neighbours per pixel, misses up to 63 %
of its bursts at N = 2.

================================ ============ ============
Source                           N = 1        N = 2
================================ ============ ============
3 x 3, 2 ms                      0.88 to 0.92 0.87 to 0.92
2 x 2, 4 ms, sharing its region  0.61 to 0.70 0.37 to 0.43
================================ ============ ============

A lock survives a burst unless the reference has missed m bursts in a
row, so with a miss rate q the lock lasts (1 - q^m) / ((1 - q) q^m) bursts
on average. Relocking costs at least K + 2 bursts (founding, the period
measurement and K matches), five at the default K = 3. The following table
gives the share of bursts lost to relocking, 5 / (run + 5).

=============== ============ ============ ============
Miss rate q     m = 2        m = 4        m = 5
=============== ============ ============ ============
0.20            14.3 %       0.6 %        0.1 %
0.35            31.2 %       4.7 %        1.7 %
0.60            52.9 %       22.9 %       14.4 %
=============== ============ ============ ============

Two misses, the first rule, lose far too much at q = 0.35. Five misses
keep the common case near 1 % and cut the loss at q = 0.6 from 22.9 % to
14.4 %. The phase field holds exactly the six locked values that five
misses need. The flicker record (runs/model-flicker.md) gives the
resulting loss per source and setting.

8. Rate Controller
==================

8.1 Buckets
-----------

Each head has a sustained bucket (rate R, depth D) and a peak bucket (rate
P, depth DP). Levels are held in 1/256 event. Each token (any kind) first
refills both buckets by rate times dt, where dt = min(time - t_ref, 127) us
and t_ref is the previous token's time, then clamps each level to its depth
times 256. An EVENT passes when both levels are at least 256, and then 256
is taken from each. Otherwise it is dropped as budget. A commit loads the
new settings and clamps both levels to the new depths. A JOIN sets t_ref to
the join time and leaves the levels unchanged. A reset of the core fills
both buckets to their default depths.

8.2 Limits
----------

The settings are clamped at the commit (Interface Specification, section
7.2) so that downstream full can arise only from a fault. The clamps rest
on the coder's worst case of section 9.2. Over any interval of T us in
which a head passes n events, its coded output is bounded as follows:

* On the downlink, at most 5n bytes of body and 20 bytes of header, CRC
  and sync per packet. At most n / 48 packets close at the size limit and
  at most T / 48 + 1 at the flush limit, so the link carries at most
  5.417n + 0.417T + 20 bytes.
* Into the ring, at most 256 bytes for every 48 events of a packet closed
  at the size limit, and 5k + 31 bytes for a packet of k events closed at
  the flush limit (16 bytes of header and CRC, up to 15 bytes of padding),
  so at most 5.333n + 0.646T + 31 bytes.

The following table checks every clamp against the condition it must
meet. Rates are in events per microsecond per head.

======== ========= ============================ ============================ =====
Setting  Clamp     Condition                    Worst case                   Spare
======== ========= ============================ ============================ =====
R        1152      Sustained link demand of     2 x 24.79 + 0.18 telemetry   0.5 %
         (4.5/us)  both heads within 50 B/us    = 49.77 B/us
P        1984      Ring input of both heads     2 x 41.98 B/us               4.0 %
         (7.75/us) within 700 Mb/s              = 671.7 Mb/s
DP       1024      Peak burst within the        962 words in, 127 out, 116   3 %
                   1,024-word core-to-hram FIFO more while the link FIFO
                                                fills, 951 held of 979
D        600,000   Full sustained burst of both 2 x 600,000 x 5.333 B        14 %
                   heads within the ring        = 6.40 MB of 7.46 MB
======== ========= ============================ ============================ =====

The sustained line takes n = 4.5T in the link bound, 24.79 B/us per head,
and adds one 184-byte telemetry frame per 1.0012 ms (0.18 B/us). It leaves
50 - 49.77 = 0.23 B/us, which carries about 8,300 error reports or read
responses (28 bytes each) per second. The link must start a waiting frame
in the cycle after the last byte of the previous one, because at the bound
of 0.23 frames per us even one idle byte between frames would use nearly
all of that spare.

The peak line takes n = 7.75T in the ring bound, 41.98 B/us or 335.8 Mb/s
per head.

The burst line starts from a full peak bucket with events arriving at
50 Mevents/s. The bucket empties after 1024 / (50 - 7.75) = 24.2 us and
passes 1,212 events, at most 26 packets of at most 37 FIFO words (256
bytes at 7 bytes a word), 962 words. While the link FIFO still has room
the ring alternates write and read bursts (section 10.2), so each head's
FIFO is drained at 585 / 2 = 292.6 Mb/s, 5.22 words/us, which removes 127
words in the burst. The heads then go on at the peak rate, 335.8 Mb/s
each, against the same 292.6 Mb/s until the link FIFO and the framer's
buffer are full, about 150 us later, which adds 116 words. The coder
copies a packet only when the level of the FIFO's RAM leaves room for the
whole of it and 8 words more (section 9.3), so 962 - 127 + 116 = 951 words
must fit in 1,016 - 37 = 979.

The core-to-hram packet FIFO must therefore hold 1,024 words, four EBR at
72 bits. A FIFO of 512 words would hold a peak depth of at most 384
events, which needs 409 of its 475 words by the same arithmetic.

The last line uses the sustained bucket's bound of D + RT events in any
interval T. The downlink carries the RT part (first line), so the ring
holds at most the D excess of each head at 5.333 ring bytes per event,
against 466,033 units of 16 bytes.

8.3 Order of a commit and pipeline
----------------------------------

The commit token first refills at the old rates and clamps to the old
depths, and then clamps both levels to the new depths. A commit that raises
a depth therefore adds no tokens. t_ref is 0 after a core reset, and a
LOST token refills like a TIME token.

The controller has six stages. Stage 1 forms dt, stage 2 forms the partial
products of rate and dt by shift and add (no multiplier blocks), stage 3
adds them, stage 4 forms the depth limits, stage 5 updates both levels and
decides, and stage 6 is the output register. Only stage 5 is a recurrence:
the level test, the clamp and the take are one cycle, so back-to-back
events see each other's take. The rates switch when the commit token leaves
stage 2 and the depths when it leaves stage 4.

Each level register holds the clamped level before the take of the last
token, and one taken flag records whether that token passed. Stage 5 forms
the refill, the clamp test and the whole-token test both with and without
the pending take of 256, and the taken flag selects. The pass decision
therefore loads only the taken flag and the output flags. This is exact
because the clamped level before a take is at least 256 whenever the
token passes. An event passes when both depths are non-zero and each level,
less any pending take, plus its refill reaches 256, which equals the test
of the clamped level against 256.

9. Coder
========

9.1 Packets
-----------

The coder closes packets as stated in the Interface Specification, section
3.3. Each head numbers its event packets from 0 after a core reset, and
every closed packet takes a number, so a packet dropped whole leaves a gap
in the sequence. A packet that finds too little room in the packet FIFO when
its copy starts is dropped whole and its events are counted as DROP_FULL.

A JOIN does not close the open packet. The packet stays open unless the
JOIN's time is 48 us or more after its base time, and the JOIN flag goes on
the next packet that opens. Every token is tested against the flush limit
before anything else, so a LOST token that arrives after the flush limit
closes the packet with the flush flag.

The first event of every packet is coded absolute. A packet lost on the
link, or dropped whole, therefore costs only its own events, and every
later packet decodes to the right addresses and times.

9.2 Worst-case size
-------------------

No code takes more than 5 bytes per event: ABS takes 5, SHORT 2, and RUN 1
byte for up to 64 events. A packet that closes at the size limit has a body
of at least 236 bytes and so holds at least 48 events. The worst case per
event is a packet of 48 ABS events, whose sizes are given in the following
table.

================ ======= ================= ==============
Place            Bytes   Bytes per event   Bits per event
================ ======= ================= ==============
Packet           256     5.333             42.67
Ring units       256     5.333             42.67
HyperRAM, stored 288     6.000             48.00
Downlink frame   260     5.417             43.33
================ ======= ================= ==============

At most one packet per head closes at the flush limit in any 48 us, and it
adds at most 31 bytes in the ring and 20 bytes on the link beyond its
events' codes. A packet of one event is 21 bytes, 32 bytes in the ring and
25 bytes on the link.

9.3 Assembly and copy
---------------------

The body is assembled in 7-byte words, one RAM write per cycle at most, in
four packet slots of 35 words in two EBR. The header of a closed
packet goes into a four-entry descriptor RAM. A run byte that completes a
word holds the word until the run ends. The packet FIFO holds 1,024 words
(section 8.2). It is placed beside the ring as the head's intake FIFO
(ring_intake_fifo), so the coder and its FIFO use six EBR together.

Closed packets are copied in order. A copy reads the descriptor, tests the
FIFO for room for the whole packet, and then writes one FIFO word per
cycle. The words leave a register at the coder and enter one at the intake
FIFO, and the FIFO level returns through a register at the intake FIFO. The
room test therefore sees the level up to five cycles late: the coder's word
register, the intake's input register, the write pointer, the level
register and the room register. It reads the level of the FIFO's RAM (the
write pointer less the synchronized read pointer) and passes a packet of w
words while that level is at most 1,016 - w. The 8 words left spare cover
the words still on their way, so a word never finds the FIFO full. Up to
10 words lie outside that level, 8 in the FIFO's read stages and output
queue and 2 in the intake's output stage (section 10.4), so packets of up
to 1,026 words in all are held before one is dropped as DROP_FULL. The CRC
is computed seven bytes a cycle. Its register starts from a value that
stands for p = (7 - L mod 7) mod 7 leading zero bytes, where L is the
length of header and body, so the last CRC step always takes whole
words. A packet of 37 FIFO words takes 47 to 51 cycles to copy, against at
least 48 cycles in which a packet can fill at one event per cycle. The copy
therefore falls behind by at most 3 cycles a packet, and over the peak
burst of section 8.2 (26 packets) by 78 cycles, which the three waiting
slots absorb. A packet that would open while all four slots are in use is
not opened, and its first event is dropped and counted as DROP_FULL. Flush
closes are at least 48 us apart, so this needs closes far faster than the
token stream can make them.

9.4 Errors and resets
---------------------

The following table gives the coder's RAMs and what an uncorrectable word
does.

=========== ===== ================ =========================================
RAM         Ident Address reported Uncorrectable word
=========== ===== ================ =========================================
Body        54    slot * 64 + word The packet is sent with its CRC inverted,
                                   so the ground rejects it.
Descriptor  55    slot             The packet is discarded. Its event count
                                   is unknown and is not added to a counter.
Packet FIFO 56    FIFO address,    The word goes to the ring as read.
                  the read count
                  mod 1,024 since
                  the FIFO came up
=========== ===== ================ =========================================

FIFO errors are seen in the hram domain beside the ring and pass to the
core through a report queue of 16 entries (RAM 57, section 12.3) in the
intake FIFO's box. The intake FIFO offers one queued report at a time to
the coder by a registered toggle, and a report waits there while a body or
descriptor report takes the coder's error port.

The intake FIFO writes a word only into a packet whose start word it has
written while the FIFO stayed up. A packet that loses a word this way,
because the FIFO was down or went down during it, is lost whole, and the
intake FIFO adds its events (from the start word) to DROP_RESET when the
end word arrives. The words that it did write before a reset went with
the reset, so the ring never sees a packet without its start. A packet
whose copy would start while the coder sees the FIFO down is not sent, and
the coder adds its events to DROP_RESET. The coder sees the FIFO state two
cycles late, and each packet is counted on exactly one of these two paths.
Packets that sit whole in the FIFO are found by two sums that restart at
zero whenever the FIFO is down: the events of packets written whole, kept
at the intake FIFO in the core domain, and the events of packets whose
first word the ring has taken, kept in the hram domain and handed to the
core by a toggle handshake. When the FIFO goes down, DROP_RESET takes the
difference. The handed-over sum
lags by up to about ten cycles, so a packet whose first word is taken that
close to the reset is counted by both the coder and the ring. Reset losses
reach the counter at most 65,535 events a cycle.

10. HyperRAM Ring
=================

10.1 Format and capacity
------------------------

The ring stores whole packets from both heads in 16-byte units, each held
as two 8-byte halves with one (72,64) SEC-DED byte each (Interface
Specification, section 6). The 64 Mbit part holds 466,033 units, that is
7,456,528 bytes or 59.65 Mbit of packets. The write pointer, read pointer
and level move only at packet ends. Filled at 700 Mb/s while the link
drains 393.8 Mb/s of units, the ring takes 59.65 / 306.2 = 0.195 s to fill,
which meets the 0.2 s of burst in the requirements.

10.2 Burst schedule and efficiency
----------------------------------

Every burst moves up to 16 units, 288 stored bytes or 144 clock cycles of
the DDR bus. A write burst carries exactly one packet, taken whole from
the staging slots, and starts as soon as the packet is staged, so no
burst timeout is used. A read burst takes up to 16 of the units written
so far and may span packet ends, and it starts only while the link FIFO
has room for it. When a write and a read are both waiting, the ring
alternates between them. The device figures are assumed (latency code 6,
fixed double latency, 4 us tCSM) and are to be checked against the part
chosen. CS# falls one clock before the first CK clock and rises one clock
after the last. CA takes CK clocks 1 to 3, the doubled latency of
2 x 6 = 12 clocks is counted from the third CA clock, and the first data
word is driven or taken on the rising CK edge of clock 3 + 12 = 15. The bus
time of a full burst is given in the following table.

=================================== ============ ===========
Step                                Write clocks Read clocks
=================================== ============ ===========
CS# low ahead of CK clock 1         1            1
CA and latency, CK clocks 1 to 14   14           14
Data, CK clocks 15 to 158           144          144
CS# low after the last CK clock     1            1
CS# low in all                      160          160
CS# high until the next burst       5            25
Burst period                        165          185
=================================== ============ ===========

CS# stays low for 1.6 us, within the 4 us tCSM. After a write the
controller commits the pointers before the next burst can start, and after
a read it waits for the capture lag and the drain of the read path. The
gaps are the shortest seen on CS# between full bursts in the top-level
testbench on the short full-rate case, with the HyperRAM model at its
5 ns clock-to-data. A write and a read of 16 units together use 288 of
350 clocks, 82.3 % of the bus. A read that follows another read can also
wait one clock for the unpacker's registered busy flag.

The ring must carry 700 Mb/s of units in and, while the link sends
260-byte frames, 400 x 256 / 260 = 393.8 Mb/s out, 1,093.8 Mb/s of units
or 1,230.6 Mb/s stored with the check bytes. That is 76.9 % of the
1,600 Mb/s raw bus, 5.4 points below what the bursts reach. Reads are
limited by the link to 393.8 / 2,048 = 0.1923 bursts of 16 units per us,
so they take 0.1923 x 1.85 = 35.6 % of the bus time, and writes can use
the other 64.4 %, 0.644 / 1.65 x 2,048 = 799 Mb/s of units. Only while the
link FIFO is filling does alternation hold the writes to one burst per
pair, 2,048 bits per 3.50 us or 585 Mb/s, which section 8.2 accounts for.

The requirements give a 70 % efficiency and a 700 Mb/s ring input, and
with stored check bytes the two cannot both hold: at 70 % the bus carries
1,120 x 16 / 18 = 995.6 Mb/s of units, and after the 393.8 Mb/s read only
601.7 Mb/s remains for writes. The 700 Mb/s budget, on which the rate
clamps rest, is kept, and the ring is held to the 76.9 % derived here
instead of the 70 % estimate.

10.3 Full ring
--------------

The ring is full when fewer than 16 units are free, and STATUS bit 3 shows
this. A full ring starts no packet, whatever its length, so the free-space
test never depends on the staged packet and 15 units of the part go
unused. The packet FIFOs then fill, and the coders drop and count whole
packets as DROP_FULL. With the clamps of section 8.2 this arises only from
a fault. A single flipped bit in a waiting unit is corrected on the read
and counted in RING_SEC.

10.4 Burst planning
-------------------

The length, address and permission of the next write and the next read
burst are computed two cycles ahead from the voted pointers and held in
triplicated registers, so a burst start only selects between them. The
plan is current at every start for the following reasons:

1. A write commits its pointers one cycle after its last data word, three
   cycles before the bus goes idle.
2. A read moves its pointers in the cycle after its own start, and no
   burst starts while the previous one is running.
3. A read commit only frees units and leaves lvl - ahead unchanged, so an
   older plan errs on the safe side.
4. No burst starts in the two cycles after a read flush.
5. The rewind of a link reset acts on a registered copy of the link FIFO's
   up flag, and a read starts only while both the copy and the flag are up.

The link FIFO's level is registered where it leaves the FIFO, and the
unpacker replaces the FIFO's ready by a registered test that this level
is at most 500 of its 512 words. The test sees the FIFO two cycles late,
when at most three more words can have been written. A read burst starts
only with room for all its words, so the test never stops a word that the
FIFO could take.

The read unpacker decides from registered state only. It takes a decoded
half only while fewer than seven bytes wait, so in any cycle it either
emits a link word or takes a half, and a unit of nine bus words leaves in
fewer cycles than it arrives in. The SEC-DED check of a half is split over
two stages (syndrome, then correction), and a header is judged one cycle
after it is decoded. The byte count's tests for zero and for seven or
more are registered beside the count. The link FIFO write, the
end-of-packet commit and a framing flush are registered, so the
controller and the counters see a commit or a flush one cycle after the
unpacker acts, in their original order. The commit's unit count is zero
outside a commit, so the level and the ahead count add it without a
select. A commit only frees units, and a flush and the commit before it
arrive in the same relative cycles as before, so the plan stays on the
safe side. The unpacker's busy flag is registered, so a read that waits
for it starts one cycle later. It rises only with the words of a read,
eight or more cycles before that read's own burst ends.

Each packet FIFO ends in a two-word output stage, whose front word is the
packer's input. The FIFO is read only while the second word is free, so no
path runs from the FIFO through the packer and back into the FIFO's read
pointers, and a packet pop comes one cycle later than the FIFO alone would
give it. The intake packer also decides from registered state only. Its
pops, packet flags and byte counts are worked out in one cycle, and the
112-bit accumulator, its byte shifter and the staging write follow one
cycle later, steered by a registered shift count. A staging word therefore
lands one cycle after its count, and at least two cycles before the
controller can read the slot. The drain slot's ready flag, length, word
count (nine bus words per unit) and metadata sit in triplicated registers
loaded with the values that the slot will hold in the next cycle, so a new
slot's length always reaches the plan in the same cycle as its ready flag.

The plan takes the bus words and stop times of a burst to the ring end and
of a short read from tables on the five low pointer bits, and the rest of
a packet split at the ring end from the slot's word count less a running
count of the words already written. The level and the ahead count add and
subtract their steps through a carry-save stage into one carry chain. A
wrapped pointer add uses the step less the ring size, which the unpacker
sends with each commit and the controller keeps for the drain slot, since
that slot's length is steady from its ready flag to its commit. The burst
start is formed for both values of the link FIFO's up flag and the
unpacker's busy flag, which only select at the end. A burst starts only
while the controller is idle or in the last cycle of a burst, where the
hold value equals the registered state with the busy flag and t cleared.
The start select is formed against that value, and the sequencer's own
hold value passes one select on an early flag. The bus stop, the read
window and the write commit are registered a cycle ahead, as their inputs
step by one or hold still around each use, and so are the received-word
count's tests for zero and one and the drain's last cycle. A training
burst starts from a flag registered a cycle ahead, which is exact because
the mode, the wait count and the step hold still in the cycle before every
training start. The training start is selected last, since it never meets
a run start. A write's staging prefetch reads cycles 1 and 2 of the burst
from flags registered one cycle earlier. A word that fails the training
compare clears the pass flag one cycle after it is taken, which is exact
because the flag is read only when the drain ends, eight cycles after the
last word. The training patterns are taken from tables on three bits of t
and of the words left. The capture FIFO's word and error flags are
registered before the controller and the error reports, and the SEC-DED
decoder of the unpacker takes a syndrome above K + R as uncorrectable
instead of decoding every position, since every smaller syndrome names one
bit.

Four of these changes move the ring's timing by a cycle, and none changes
its protocol: a packet pop comes one cycle later, every read word one
cycle later, a read that waits for the unpacker one cycle later, and the
first packet after training one cycle later, since the packer's open flag
is registered with the fill slot's free flag. The ring's lost counts add
each cycle's losses one cycle later. A simulation check compares every
flag registered ahead with the test that it stands for.

10.5 Read capture
-----------------

An ECP5 I/O logic block takes one clock, and each DQ pin already has an
ODDRX1F on hram_clk, so read data cannot use an IDDRX1F on cap_clk. DQ
and RWDS are instead sampled on both edges of cap_clk in fabric
flip-flops, and the falling-edge sample is moved to the next rising edge.
At rising edge k the pair holds the bit sampled at rising edge k-1 and the
bit sampled at the falling edge between, which is the timing of an
IDDRX1F. The pad-to-flip-flop routing is not timed by the flow. Its
spread between the nine pins is read from the routed design and must stay
well inside the window that training finds.

The 18 first-stage sample flip-flops are held by a pre-place script in the
slice rows next to their own pads (one tile either side of the pad
column). On the pinned ring they sit two rows from the pads, and their
pad-to-flip-flop routing lies between 0.65 and 0.99 ns, a spread of
0.34 ns, against 2.04 to 3.81 ns without the constraint.

10.6 Packet ownership
---------------------

A packet belongs to the coder until the ring pops its first word from the
packet FIFO's output stage, and to the ring from then on (Interface
Specification, section 11). Words in the output stage still belong to the
FIFO and go with a FIFO reset. The ring adds the header's event count to
its held count in the cycle of that pop. From then on every such packet is
pushed whole to the link FIFO, or discarded and added to RESET_LOSS: when
its FIFO goes down before its end, when a new start arrives before its
end, when it is longer than 16 units, on an hram reset, or on a read
flush. The ring pops no packet start before its read phase is trained, so
the packet FIFOs stay closed through the 150 us wait and the training
after a reset.

11. Host Link and Registers
===========================

11.1 Downlink
-------------

The downlink sends 400 Mb/s, 50 bytes per microsecond, on two lanes. Each
frame is a sync word and one packet, and between frames the lanes carry
zero. Event frames come from the ring. Telemetry frames (184 bytes, with
the body of the Interface Specification, section 3.4, every 90,112 core
cycles or 1.0012 ms by default), error reports and read responses
(28 bytes each) come from the core and are sent between event frames, so
a full ring never holds them back. The framer copies every packet whole
into a 1,024-byte buffer before it sends it, taking packets from the ring
and from the core in turn, so a packet cut short by a reset of its source
never reaches the lanes. A waiting frame starts in the cycle after the
previous one ends, because the sustained budget of section 8.2 leaves no
room for idle bytes.

11.2 Uplink and commits
-----------------------

An uplink frame takes 96 bits, 1.92 us at 50 Mb/s. The register file is
triplicated and lives in the core domain. Per-head configuration registers
are staged, and each head's set commits when that head's next TIME token
enters the filter, as stated in the Interface Specification, section 7.
The commit travels with the token, so every unit of the head switches on
the same token and the model sees the same switch. The domain reset
operation is carried out by the reset controller of section 13.1.

The register file sits in the middle of the device and each head's chain
at one side, so every signal between them leaves a register at its unit
and passes one more register stage on the way (section 2.3). The take and
its time reach the register file two cycles late, and the committed set
reaches the head's units two cycles after it is loaded, through the host's
output register and a triplicated stage of its own. The first load of a
committed value comes when the commit has spent 7 cycles in the filter, so
the set is settled 2 cycles before it is used. A simulation check in the
top level fails if any unit loads its configuration while the stage still
differs from the host's output. Counter pulses, error reports and ring
status words reach the register file two cycles late, which leaves every
count unchanged. The token stream from the receiver enters the filter
through a registered crossing with credit return, so neither its valid nor
its ready crosses the device as logic.

11.3 Lane timing
----------------

Each downlink lane is driven by an ODDRX1F on the link clock, which sends
D0 while the forwarded clock is high and D1 while it is low. A byte takes
two link cycles. The bits of byte b go out as given in the following
table, and a frame starts with byte 0x1A of the sync word.

========== ============= =============
Link cycle Lane 0 D0, D1 Lane 1 D0, D1
========== ============= =============
First      b7, b6        b3, b2
Second     b5, b4        b1, b0
========== ============= =============

The clock keeps running through a link reset, and the lanes carry zero
while no frame is sent. The uplink data is taken into one flop on the
rising edge of the uplink clock, and the sender is assumed to change it on
the falling edge. The receiver finds a frame when the last 16 bits taken
equal 0xEB90, so the next bit is the most significant bit of the sequence
number. The CRC register starts at 0xFFFF and runs over the 80 bits that
follow the sync word, CRC field included, and the frame is good when the
remainder is zero. The receiver hunts again from the bit after the CRC,
so frames may follow each other with no gap.

11.4 Uplink frame handling
--------------------------

A good frame is executed in the order of arrival, except that a domain
reset takes effect ahead of the commands still waiting in the command
FIFO. Those are executed after it, because the FIFO keeps its words
through an up reset, unless the reset includes the core, which discards
those still waiting (section 13.2). The sequence number is not checked. It is kept as STATUS 15:8 when the command reaches the
register file and is returned in the read response. A read of STATUS
returns the number of the command before it. The outcome of each kind of
frame is given in the following table.

============================== =====================================================
Frame                          Outcome
============================== =====================================================
CRC or operation bad           Dropped and counted in UP_BAD
Write or read, no room         Dropped and counted in UP_BAD. The command FIFO
                               holds 24 commands, 16 in its RAM and 8 in its read
                               stages, and takes nothing while the core or up
                               domain is in reset.
Domain reset                   Passed to the reset controller at once, so it works
                               while the core is stuck or in reset. It also enters
                               the command FIFO, when there is room, to update
                               STATUS.
Domain reset, an earlier one   Carried out. Each domain is held for 2.56 us from
still held                     its latest request (section 13.1).
Domain reset, the previous     Dropped and counted in UP_BAD. The controller
request not yet acknowledged   acknowledges within a few oscillator cycles, well
                               inside one frame time.
Write to a read-only address   Ignored, with no response. Unmapped addresses and
                               addresses not a multiple of 4 are treated alike.
Read                           One read response. A second read waits in the
                               command FIFO until the first response is queued.
============================== =====================================================

UP_BAD is kept in the up domain and is cleared by an up reset. It reaches
the core, like the link counters, through a handshake that refreshes it
every few core cycles.

11.5 Register file
------------------

Reads of the staged registers return the last value written, before the
clamps, and unused bits read as zero. TELEM_PERIOD keeps bits 15:0. The
clamps of the Interface Specification, section 7.2, are applied when the
staged set is copied at a commit, together with three more that keep the
other units inside their stated ranges: N above 8 is taken as 8, K of zero
as 1, and pmax above 511 - tol as 511 - tol, so that pmax + tol stays below
512 as section 7.3 requires.

A commit is offered to a head (cfg_pending) while a staged write waits and
no earlier commit of the head is in flight. A commit is in flight from
cfg_take until commit_done. At cfg_take the clamped set is copied to cfg
and cfg_take_time is kept in COMMIT 19:0. A write in the same cycle as
cfg_take is not part of that commit and stays pending for the next one.
COMMIT bit 31 is set while a staged write waits, in flight or not. The
RESET_LOSS and DROP_RESET sums are registered and lag their terms by one
cycle.

The 24 single-event head counters (every head counter except DROP_FULL and
DROP_RESET) are held in a counter RAM (RAM 148) of 32 words of 39 bits,
32 data bits and 7 SEC-DED check bits, in two distributed-RAM copies. Each
counter has a small triplicated pending count that collects its events,
and one adder visits every word in turn, adding the pending count and
writing the word back, which also scrubs it. A pass visits the 24
counters and then one of the eight words that hold none, which it writes
back as zero, so every word is scrubbed at least every 200 core cycles.
A counter's visit comes every 25 core cycles, so a read returns a value
up to 29 cycles old, and the counters read as zero for 28 cycles after a
core reset. The pass reads one copy and the read port the other, and the
pass writes both. Each reader reports the errors of its own copy. The
pass reports an error of its copy once, at the visit that repairs it. An
uncorrectable word is written back with its data bits as read, so the
counter goes on from that value, and the report names its slot. The
read port corrects a single-bit error in the value it returns, and every
read of a counter that is taken, a read response or a telemetry word,
gives one report of the error it found, through an intake of its own. An
error in the port's copy is repaired, unreported, by the next write of
its word if no read takes it first. The spare words' first round after a
core reset clears them without a report. ERR_LOST lags its events by two
cycles.

11.6 Telemetry and error reports
--------------------------------

The core builds one packet at a time, choosing among a due status frame,
the oldest error report and a waiting read response in turn, and sends it
into the telemetry FIFO one byte per cycle. The time field of these
packets is the core time in microseconds (90 core cycles) since the core
reset, modulo 2^32, taken when the packet starts. Sequence numbers start
at 0 after a core reset. The status body holds the 41 registers listed in
the Interface Specification, section 3.4.

Error reports reach the host from fourteen sources: the nine unit ports
and five of the host's own (command FIFO, report queue, the counter RAM's
pass and its read port, and the link side). Each source has an intake of
8 reports, and one write register moves a report per core cycle from the
lowest source that has one into the report queue of 512 reports. The head byte of a report is 0
for head A, 1 for head B and 2 for the ring and the host. Every host RAM
report carries its word's address. RAM events of the link side cross to
the core through two report queues (RAMs 149 and 150) and share one
intake. Section 12.3 gives the rules for full queues and the burst that
is delivered in full.

The host RAMs are listed in the following table.

==== ============================== ============ ======
RAM  Use                            Size         EBR
==== ============================== ============ ======
144  Telemetry FIFO, core to link   512 x 69     2
145  Downlink byte buffer           1,024 x 14   1
146  Error report queue             512 x 35     1
147  Command FIFO, up to core       16 x 65      0 (distributed RAM)
148  Counter RAM                    32 x 39      0 (distributed RAM)
149  Telemetry FIFO report queue    16 x 33      0 (distributed RAM)
150  Byte buffer report queue       16 x 33      0 (distributed RAM)
==== ============================== ============ ======

12. Protection
==============

12.1 Protected state
--------------------

Every configuration register, state machine, counter, pointer, timer and
status register is a triplicated register, so a single upset is masked and
repaired on the next clock. A copy that is not written reloads the vote of
all three through its own voter. A copy that is written takes the next
value, which the logic computes from the voted state, so all three copies
share one next-state cone and an upset in one copy is outvoted before it
reaches that cone. This includes the Gray pointers of every FIFO and their
synchronizers, the clock presence beat, and the reset synchronizers of
section 13.1. Synthesis keeps every flip-flop with an asynchronous reset,
so copies whose resets share a source are not merged, and the netlist
check counts three distinct flip-flops for every protected bit. The three
voters and load muxes of a bit have the same inputs, and synthesis merges
them into one LUT that drives all three copies, so the voter is part of the
shared next-state cone. Each unit's copies are placed in three adjacent,
non-overlapping regions, which the check of the routed placement confirms
(Floorplan, sections 5 and 6). The host's single-event
counters are the exception: they are SEC-DED words of a scrubbed counter
RAM with triplicated pending counts (section 11.5).

Every RAM word carries SEC-DED: the timestamp store, the flicker table, the
coder's RAM, every FIFO and the ring's EBR on chip, and every ring unit in
the HyperRAM. The timestamp store is scrubbed by the sweep and the flicker
table by idle cycles. FIFO and ring words are corrected when read.

12.2 Unprotected registers
--------------------------

Pipeline data registers and I/O cell registers are not protected. Within a
head's core chain every token field they hold is covered by the token
checks of section 12.4. Every flag that carries a token, a credit or a
commit is triplicated, so an upset there can neither add a stale token nor
lose one. Inside a unit these are the filter's slot and commit flags and
the stage flags of the other units. Between units they are the valid
flags of the boundary registers of filt, flick and rate and of each
crossing's sender, each crossing receiver's credit pulse, the filter's
commit take, the coder's commit done and the coder's packet word valid
towards the intake FIFO. Such a flag leaves its unit as three flip-flops,
copy k reset by bit k of the unit's reset, and the receiving side votes
the three before use. Every copy is a flip-flop output, so the rule of
section 2.3 holds, and every copy is loaded in every cycle, so an upset
changes one copy for one cycle and is outvoted. The intake FIFO votes
the word valid into a triplicated input valid register. The top level
carries the two commit flags to the host through a stage of three copies
and votes them there. The netlist check counts these copies with the
protected bits (section 12.1).

The following table gives the remaining effect of one upset in each group
of unprotected registers.

=========== ================================ ===================================
Group       Registers                        Remaining effect of one upset
=========== ================================ ===================================
Token       Kind, time, x, y, pol and check  The next check drops the token and
            of every token register from the counts it in DROP_TOKEN. That
            receiver's capture register to   costs one event, or one TIME token
            the coder's input register       whose advance the next one makes
                                             up. A mark is corrected and acts
                                             unchanged, except that an upset in
                                             time[1:0] leaves it up to 3 us
                                             off.
Crossing    Sender word register and the six As a token.
            receiver buffer words between
            receiver and filter
Boundary    Token data registers of the      As a token, dropped at the next
            filt, flick and rate outputs     unit's input.
Fresh count The filter's 4-bit fresh count   One flicker region entry takes a
            output, which has no check bit   wrong candidate rank when the event
                                             founds or replaces the region's
                                             candidate, so the region may take
                                             another reference event or keep
                                             its old one. The effect is that of
                                             one region written wrong (flick in
                                             the pipeline group).
Pipeline    Words a unit derives from a      filt: one store word (three
            checked token: store addresses,  pixels) written wrong, changing
            masks, read, merged and          the decisions of their neighbours
            write-back words, forwarding     for up to 385 ticks (12.3 ms), or
            table (filt); region address,    one event decided wrong. flick: one
            read, decoded and forwarded      region written wrong, and a false
            state (flick); elapsed time,     lock drops that region's events
            refill products (rate); deltas,  for at most 640 ticks (20.5 ms).
            codes, body, header and copy     rate: one refill of at most 127 us
            words, CRC register, reset-loss  of tokens. coder: one packet with
            snapshot and error hold words    a wrong code or base time under a
            (coder)                          valid CRC, one packet closed early,
                                             one packet lost to a bad CRC, or
                                             one wrong DROP_RESET figure or
                                             error report.
Receiver    IDDRX2F cells, lane shift        One word misread. The checks drop
            registers, check flags, word,    it, or one valid event is lost or
            time and token stages before the altered. A kind flipped in the
            rx FIFO                          token register is dropped or
                                             corrected behind the FIFO. A time
                                             flipped there is not covered by
                                             the parity (section 12.4).
Ring        DQ output cells, capture         Bytes of one packet corrupted, and
            flip-flops and stage, capture    the packet lost to a bad CRC. A
            FIFO write register, data words  false strobe or push shifts the
            between the ECC coder and the    words of one read burst, and a
            bus, the coder's packet word     header that then fails its check
            data and the intake FIFO's input flushes the ring (RESET_LOSS).
            data register
Host        ODDRX1F cells, lane registers,   One downlink frame lost to a bad
            framer input word and byte on    CRC, one uplink frame dropped and
            the lanes, uplink input flop,    counted, one telemetry packet lost
            telemetry word and packer, error or one report wrong, one counter
            intake data, handshake hold and  reading wrong until the next
            snapshot registers, registered   handshake (under 20 core cycles),
            RESET_LOSS and DROP_RESET sums,  or one read of the counter RAM
            counter RAM read port data,      wrong, or its report missing or
            syndrome and error flags,        false. A flip in the
            configuration output register    configuration output in the cycle
                                             that a unit loads it holds one
                                             wrong setting until the next
                                             commit.
=========== ================================ ===================================

Every remaining effect is confined to one token, one word, one region or
one packet, with three exceptions. A false strobe or push in the ring's
capture stage can flush the ring, and every packet it holds is counted as
RESET_LOSS. A flip in the host's configuration output register in the
cycle that a unit loads its settings leaves that unit with one wrong
setting until the next commit. The receiver's token register in front of
the rx FIFO holds the kind code but no check bits, which are formed behind
the FIFO's decoder.
A flip there of time bit 8 or above of a TIME token is rejected by the
range rule of section 12.4, and a lower one advances the sweep and the
buckets by less than 256 us. A flip of the time of a JOIN there gives the
head a wrong time base until it next joins, which is not bounded.

12.3 Error reports
------------------

Every read of a SEC-DED word that finds an error gives one report with the
RAM identifier and the word's address (Interface Specification, section
8). A report passes up to three queues. The first is a unit's own: the
filter's queue of 16 records, or a report queue of 25 reports (16 in its
RAM, 9 in its output stages) for a RAM read in a domain other than the
core. The second is the host's intake of 8 reports per source, and the
third the host's report queue of 512 reports, which the link empties.
The sizes and rates are given in the following table.

============================================ ==============================
Quantity                                     Value
============================================ ==============================
Host report queue                            512 reports
High-water mark, sweep pauses above it       256 reports
Sweep reports arriving after the mark        40 per filter at most
Host intake per source                       8 reports
Report queue of a source in another domain   25 reports
Filter queue                                 16 records, sweep pauses at 4
Report frame                                 28 bytes
Longest event frame                          260 bytes
Link report rate, ring empty                 50 / 28 = 1.79 per us
Link report rate, worst                      50 / (28 + 260) = 0.174 per us
============================================ ==============================

The framer takes frames from the ring and from the core in turn, so at
worst every report frame follows a longest event frame. The queue then
empties at 0.174 reports per us, one report every 5.76 us, which holds 512
reports for 2.95 ms. The sweep stops taking slots once the queue is above
its mark. The mark reaches the filter 4 cycles later, and the reports then
on their way (4 slots taken meanwhile, 7 in the pipeline, 16 records of the
filter's queue, 3 output registers and 8 in the intake) add at most 40 per
filter, so at least 176 entries stay free for other reports. In the top
test rv5_ded_burst the queue peaked at 273.

The burst that is delivered in full follows from these figures. A run of
uncorrectable reports is delivered in full, every report once with its RAM
and address, when two conditions hold, counted from a time at which the
queue is below its mark:

- in every interval of t us, the reports of all sources other than the
  sweep number at most 176 + 0.174 t (176 + 1.79 t while the ring is
  empty), and
- no source has more reports waiting than its intake and its own queue
  hold, which is 8, or 33 for a source in another domain.

The host takes one report per core cycle whenever the queue has room, so
any one source reporting at its full rate while the others are quiet never
fills its intake, and a burst of at most 8 reports from each source never
fills any. An event finds at most 6 uncorrectable words, which make one
record. Once the sweep has paused, the filter's queue keeps 5 records for
events. The sweep's own reports have no limit, because the sweep waits for
the queue, at the cost of the age bound given in section 6.

Corrected reports give way to uncorrectable ones. An intake refuses a
corrected report while it holds 4 reports or more, and every intake
refuses them while the queue is above its mark. A refused or lost report
of either type is counted in ERR_LOST, and a report lost in a unit's own
queue also in its head's SEC or DED counter, so every error is counted.

Beyond the guaranteed burst, an uncorrectable report lost at a unit's own
queue or refused at an intake is counted per source. The source keeps the
RAM and address of the first one and the count (ERR_FIRST and ERR_LOSSES,
Interface Specification, section 7.3). The registers are kept per source,
not per RAM, so the filter's 50 blocks share one pair and ERR_FIRST names
the block. A unit's own queue keeps its lost count, held at 65,535, and
the RAM and address of the first report lost since that count was last
zero, and passes each lost report on as a report of type 3 or 0 when it
has room again. The host counts these and does not queue them.

A packet read from the HyperRAM with an uncorrectable half is reported
(RAM 136, type 2, with its unit address), counted in RING_DED and sent as
read, so its frame fails its CRC at the receiver. When that half holds the
start of the packet's header, the ring is flushed instead (section 10.6).

12.4 Token integrity
--------------------

Tokens carry two parity bits and a 6-bit kind code (Interface
Specification, section 2) from the rx FIFO's SEC-DED decoder to the coder.
The parity bits cover the time (20 bits) and the address (x, y and pol,
18 bits). They detect every single flip and every odd number of flips in a
group, and cost two XOR trees of three LUT levels at each check. Two flips
in one group pass. The kind code detects every single flip by itself.

Every unit that writes state from a token checks it first, as the
following table shows. A unit forwards the check bits unchanged, so the
next check covers the registers between two checks. The one exception is
the COMMIT that the filter makes from a TIME token, whose address fields
and address parity it fills with the copy of the time.

======== ==================== ==================================================
Unit     Checked at           State written from the token after the check
======== ==================== ==================================================
rx       Output register      Joined flag, last token time (the time of LOST)
filt     Crossing receiver    JOIN clear and clear tick, joined flag, sweep
         output, ahead of a   tick, TIME reference, commit take, store address
         two-entry input      and tick of an event
         stage
flick    Input                Current tick, JOIN clear onset, region address and
                              tick, settings at COMMIT
rate     Stage 1 register     Refill reference, refill and bucket levels,
                              settings and clamps at COMMIT
coder    Input register       Previous event, packet state, commit done
======== ==================== ==================================================

An EVENT or TIME token that fails is dropped and counted. Losing one costs
one event, or nothing lasting for a TIME token, because the next one covers
its advance. A mark is never dropped for a single upset, because losing one
would leave long-lived state behind: a lost JOIN keeps the old store,
table and references, so every TIME token of the restarted time base would
be rejected; a lost LOST leaves the coder's packet open; and a lost COMMIT
leaves the units behind it on the old settings with the commit in flight
for good (section 11.5). The marks differ from every other kind in at
least three bits, so a kind within one bit of a mark is decoded as that
mark, wherever a unit decodes it. An event's address is meaningless in a
mark, so a mark carries time[19:2] in its x, y and pol fields, and a mark
whose time parity fails while its address parity holds takes its time from
there. An upset in time[1:0] can be neither told apart from one in the
parity bit nor corrected, and leaves the mark up to 3 us off. A mark is
dropped only when both parities fail, which takes two upsets.

The filter also tests the advance of every TIME token, its time minus the
last TIME, COMMIT or JOIN time taken, modulo 2^20. The receiver writes a
TIME token only for a valid time word, which lies 0 to 64 us after the
previous one (Interface Specification, section 1.5), and only when its
time has changed, so consecutive TIME tokens are 1 to 64 us apart. One
upset drops at most one of them, which leaves a gap of at most 128 us. The
limit is set at four time-word spacings: an advance of 256 us or more,
which includes every negative advance, is rejected and counted in
DROP_TOKEN like a failed check. The limit leaves room for three TIME
tokens dropped in a row, and rejects a flip of any of time bits 8 to 19 in
a TIME token even where its parity would not show it, because such a flip
moves the advance up by at least 256 us or below zero. A JOIN sets the
reference to its absolute time, so a head that rejoins with its time base
moved backwards is taken as it is, and LOST does not move it. After a core
reset the reference is empty and the first TIME or JOIN sets it. Events are
not range tested, because the receiver tests every event time against the
last time word.

Before this rule one flip of time bit 10 of a TIME token in the filter's
input buffer granted 4,095 sweep slots, refused the input for 45.5 us,
lost about 1,800 tokens at the receiver and refilled both buckets. It now
costs that one TIME token.

13. Resets
==========

13.1 Synchronizers and requests
-------------------------------

The board reset asserts every domain asynchronously, and the domains stay
in reset until both PLLs are locked. Each domain releases its reset through
three independent synchronizers, and copy k of every triplicated register
is reset by synchronizer k only. Logic that is not triplicated is reset by
the majority of the three. An upset in one synchronizer flop therefore
resets one copy of each register, which then reloads the vote of the other
two, and it never resets unprotected logic. If one synchronizer fed all
three copies, one upset would clear all of them at once, and the reset of
every domain is built this way to avoid that. The synchronizer flops are
part of the netlist check and of the injection campaign.

Each unit takes its domain's three reset bits through one more triplicated
stage of its own, placed beside the unit. The stage follows a signal that
is already synchronous, so every unit of a domain leaves reset in the same
cycle, one cycle after the synchronizers. Without it, synthesis merges the
identical voters of all units into one cone whose fanout spans the device,
and the first routed image was limited by that cone.

The domain reset operation of the uplink sets a mask of domains. The reset
controller runs on the board oscillator as three independent copies, and
copy k drives request bit k of every domain, so an upset in one copy
reaches only one synchronizer of each domain. Each copy holds every
requested domain for 64 oscillator cycles (2.56 us) from its latest
request. Counters that record reset losses, and the clock presence beat,
are reset only by the board reset.

13.2 Reset of one domain
------------------------

Every FIFO is held in reset when either side is, and neither port accepts
a transfer until both sides are out of reset. What a reset of each domain
alone does is given in the following table.

====== ============================== ================================ =========================
Domain Effect                         Loss and count                   Recovery
====== ============================== ================================ =========================
rx_a,  Receiver lock state cleared.   Tokens in the FIFO are           Hunt, JOIN on the first
rx_b   The core drains the FIFO,      delivered. Events before the     confirmed time word, store
       sends LOST and holds the FIFO  confirming time word count as    and flicker table cleared.
       in reset until the rx domain   DROP_RESYNC.
       is back.
core   All core units, the register   Both rx FIFOs are emptied and    Each receiver sends JOIN
       file (settings return to       events count as DROP_RESET. The  on its next valid time
       their defaults) and the core   open packets are discarded by    word without hunting, and
       counters. Both stores and      the ring and counted as          both stores and tables
       flicker tables are cleared.    RESET_LOSS. Whole packets left   are cleared.
       Both packet FIFOs are held,    in the packet FIFOs count as
       and the command and telemetry  DROP_RESET. Commands not yet
       FIFOs are emptied.             taken and telemetry not yet
                                      sent are discarded.
hram   Ring pointers and level, the   Packets the ring has started to  HyperRAM reset, 150 us
       HyperRAM controller and its    take, in the ring or in its      wait, read phase trained
       training. Both packet FIFOs    FIFOs, count as RESET_LOSS.      again, then the packet
       and the link FIFO are held.    Packets the coder wrote that     FIFOs open.
                                      the ring had not started count
                                      as DROP_RESET.
link   Downlink framer and the link   The frame on the wire is cut.    Frames resume at the next
       side of the ring and           Packets the ring pushed but the  whole packet.
       telemetry FIFOs.               link did not send count as
                                      RESET_LOSS.
up     Uplink receiver and UP_BAD.    The frame being received is      The next whole frame is
       The command FIFO keeps its     lost. Frames already accepted    taken.
       words.                         are executed, so ground sees
                                      the reset frame's sequence
                                      number.
====== ============================== ================================ =========================

The count identity of the Interface Specification, section 11, holds
across resets of the rx, hram and link domains. A core reset restarts the
core counters, and the identity then holds for events accepted after it.

13.3 First access after reset
-----------------------------

A FIFO side reports itself up only after it has seen the other side leave
reset, so the first transfer can be offered in the first cycle after a
reset ends and is held until both sides are up. The first token after a
receiver joins is always the JOIN, and the filter accepts nothing else
until its clear is done.

13.4 Checks after a domain reset
--------------------------------

Without a reset the downlink must match the model event for event. The
events that a reset loses depend on where it falls in the traffic, so the
model's comparison of a top-level run checks the rules of this section
instead. They are applied per head, and the number of resets of each
domain in the case bounds what is allowed.

The following rules hold with or without resets.

* Every frame passes its CRC, except a frame cut by a link reset and an
  event frame whose packet held an uncorrectable word of the coder's body
  RAM or of the HyperRAM (sections 9.4 and 12.3). At most one cut frame is
  allowed per link reset, its lanes must stay idle for at least 200 link
  cycles from the cut, and its bytes before the cut must begin a packet
  that the model allows.
* Every event packet decodes to the event count of its header and equals a
  packet of the applicable model run byte for byte, so no partial packet is
  ever accepted.
* Event sequence numbers of a head step by one. They may skip only over
  packets lost to an hram or link reset and restart at 0 only after a core
  reset. Telemetry, error report and read response numbers start at 0, may
  restart at 0 once per core reset and skip once per link reset, and their
  head field is 0.
* Every telemetry frame holds the 41 words of the Interface Specification,
  section 3.4.

What the comparison requires of each head after a reset of each domain is
given in the following table.

========== ================================================ ==============================
Reset      Events of each head                              Counters
========== ================================================ ==============================
none, up   Exact match with the model                       Equal to the model, identity
hram, link Model packets in order with whole packets        Equal to the model, identity.
           missing, at most one run of missing packets per  The missing events equal
           hram or link reset                               RESET_LOSS + DROP_RESET +
                                                            DROP_FULL.
rx of one  The other head matches exactly. The reset head   Identity without DROP_RESET
head       delivers whole model packets, then at most one
           packet closed by LOST whose events are a prefix
           of the model packet with the same sequence
           number and base time, then a packet with the
           JOIN flag. From that packet on, the model run
           from the join point must match.
core       Each head delivers whole model packets, then a   Equal to the model run from
           packet with sequence number 0 and the JOIN flag. the join point. Identity over
           From that packet on, a model run started afresh  the events delivered since the
           at the join point must match.                    JOIN packet, without
                                                            RESET_LOSS and DROP_RESET.
========== ================================================ ==============================

The downlink does not show the JOIN token, only the packet that follows it
(flag bit 0), whose base time is the time of its first event. The model
therefore tries every valid time word of the head's stream as the join
point, from 10 us before the nominal word of the reset (with 500 ppm
allowed for clock drift) up to the word of that first event. For an rx
reset the model's token stream is cut before the join word, a LOST token
carrying the time of the last token kept is added, and the JOIN token with
the time word's time is followed by every token after that word. The cut
is the latest that adds no coded event beyond those delivered. For a core
reset the JOIN token and the tokens after it go through a chain in its
reset state. A join point is accepted when the model's first packet after
the JOIN equals the delivered JOIN packet, and of those the one whose run
matches the most later packets is taken. Join points that differ only in
events the filter or flicker detector dropped give the same packets, so
after a core reset the one whose counters equal the telemetry is
preferred.

The count identity is taken from the last telemetry frame, which must start
at least 1,000 link cycles (10 us) after the last event frame ends so that
its snapshot sees an idle packet path. For each head it reads

    ACCEPTED = delivered + DROP_FILTER + DROP_FLICKER + DROP_BUDGET
               + DROP_FULL + RESET_LOSS + DROP_RESET

where delivered is the number of events decoded from the head's event
frames. The same frame must also show the model's BAD_WORDS and DROP_RESYNC
for every head whose receiver and core are not reset in the case, and a
DROP_RESET of zero when the case lists no reset at all. LINK_EVENTS must equal that number unless a link reset is listed,
because a cut frame may or may not have been counted. DROP_RESET also holds
events that the receiver could not write into its FIFO, and those never
reached the filter. After an rx reset of the head the coder loses nothing,
so DROP_RESET is left out of the sum. If an hram or link reset is listed as
well, ACCEPTED need only lie between the sum without DROP_RESET and the sum
with it. A core reset restarts ACCEPTED and the drop counters but not
RESET_LOSS, DROP_RESET or LINK_EVENTS, so the identity then counts only the
events delivered since the JOIN packet, and it is not checked when an hram
or link reset is listed too.

The comparison has the following limits. The budget levels carried over
an rx reset are those at the latest cut, so a case whose bucket is below
its depth at the reset can differ from the image. Register writes in a
case with a core reset, and injected errors on a head with an rx or core
reset, are refused. The place of a reset on the downlink is not checked,
because the link capture does not record the case time origin.

13.5 Reset tests
----------------

Each domain's reset is tested alone in the top-level testbench, in
mid-traffic, and is met by an access in the first cycle after it ends. A
reset of rx_a, rx_b, core, hram or link is requested by an uplink reset
frame, the up reset is forced on the request bits while a frame is partly
received, and the oscillator domain, which only the board reset clears, is
tested with reset_n. At least two resets of each domain (one for the board
reset) must fall while a packet of the domain is open, or the run fails.
The following table gives the test of each domain, from the CI set of
make top-sim (tree of commit 2453d0f over commit 048e440).

============ ================== ========================= =========================================
Domain       Test (case)        Resets in the scene       First access after the release
============ ================== ========================= =========================================
rx_a         dr3_resets         300 and 1,400 us          A word is on head A's lanes in the first
             (resets)                                     rx cycle, and the first token written
                                                          into the rx FIFO is a JOIN within 8 us.
rx_b         dr3_resets         500 and 1,600 us          As rx_a, on head B.
             (resets)
core         dr3_core_resets    420 and 1,010 us          Words are on both heads' lanes, JOIN is
             (resets_core)                                the first token of both heads, and an
                                                          uplink read queued in the first core
                                                          cycle must be answered.
hram         dr3_resets         719 and 2,465 us          When the ring opens after its training a
             (resets)                                     packet must wait in a coder FIFO, and the
                                                          first word taken must start a packet.
link         dr3_resets         1,010, 1,830 and          The first link FIFO word and the first
             (resets)           2,170 us                  telemetry FIFO word taken must start
                                                          packets.
up           dr3_resets         150 and 1,100 us, at bit  The cut frame must get no response, and a
             (resets)           24 and 64 of a read frame read started in the first up cycle must
                                                          be answered.
osc, board   dr3_board_reset    637.3 us, reset_n low     Once every domain is released, a read
             (resets_board)     for 1 us                  started in the first up cycle must be
                                                          answered, and the rx, core, hram and link
                                                          checks above apply to their own releases.
none         dr3_loss_in_flight No reset, 3,008 events a  RESET_LOSS_A and RESET_LOSS_B must read
             (loss_in_flight)   head from 20 to 91 us     zero over the uplink, every 3 us in turn,
                                                          and in every telemetry frame.
core after   dr3_closed_fifos   hram at 20 us, core at    As hram and core above. DROP_RESET of each
hram         (closed_fifos)     140 us, between packets,  head must equal the events of the packets
                                while the packet FIFOs    closed before the core reset that never
                                are still closed          reach the link.
up by frame  dr3_up_status      Eight up reset frames     The first telemetry frame that starts
             (up_status)        from 20 us, 31 to 33 us   15 us after each frame must show its
                                apart                     sequence number in STATUS 15:8.
up behind    dr3_up_backlog     218 reads of ID, a write  Every read must be answered, and once
commands     (up_backlog)       and an up reset frame     the link has drained TELEM_PERIOD must
                                from 80 us behind a       read 3 and STATUS 15:8 the reset frame's
                                congested link, at least  sequence number.
                                8 commands waiting
============ ================== ========================= =========================================

The board reset clears every domain at once and the model has no rule of
its own for it, so the board case lists core, hram and link resets at the
time of the board reset, and the comparison applies the rules of section
13.4 for the three together. The receivers also hunt again after a board
reset, which the core rule covers because it tries every time word as the
join point. The board test falls inside a packet of every domain, and
its comparison finds no join point for head A, so it is a listed miss
with the cause not traced, while its first-access checks pass. The
clock-loss tests dr1_rejoin and dr2_clock_stop hold the rx domains in
reset while a head's clock is absent and are not counted here.

14. Event-to-Link Latency
=========================

With the ring empty, the time from the last bit of an event word at the
balls to the last bit of its frame on the downlink must stay under 200 us.
A packet closes at its size limit, at a LOST token, or when a token
arrives whose time is at least its base time plus the 48 us flush limit.
Time words come at least every 64 us, so the closing token can be the
first time word after base + 48 us and carry a time of up to base + 112 us.
The bound is built up in the following table.

======================================= ========= ==============================
Step                                    Bound     Basis
======================================= ========= ==============================
Word capture and checks                 0.1 us    Word time and rx stages
Flush wait in sensor time               112 us    48 us limit and 64 us time
                                                  word spacing
Closing token's wait in the rx FIFO     6.1 us    512 tokens at 83.75 Mslots/s
Core pipeline to the coder              0.7 us    64 core cycles, of which filt
                                                  takes 8, flick 6 and rate 6
Packet copy out of the coder            0.5 us    37 words and the crossing
Ring staging and write                  7.3 us    Staging (0.4 us), the burst
                                                  in progress, one read and the
                                                  other head's write, then its
                                                  own write
Ring read and framer buffer             6.1 us    The burst in progress, the
                                                  read, the end of the copy
                                                  into the framer
Downlink                                20.4 us   Frame on the wire (5.2 us),
                                                  telemetry (3.7 us), the other
                                                  head's frame (5.2 us), two
                                                  short frames (1.1 us), its
                                                  own frame (5.2 us)
Total                                   153.2 us  46.8 us below the bound
======================================= ========= ==============================

A head that stops sending closes its packet with the LOST token, which
follows 0.71 us of clock absence and the drain of the FIFO, so its events
are sent well within the same bound.

After a board or hram reset the packet FIFOs stay closed through the
150 us wait and the training (section 10.6), and the events accepted
meanwhile leave back to back once the ring has trained. The bound holds
from the end of the training once that backlog has left.

15. Protocol Models
===================

Two Murphi models check the protocols that are a main job of their blocks,
at the smallest sizes at which requests collide. Both are run by make model
outside CI.

The ring model covers the coder side of both packet FIFOs, the ring's
intake with its round robin at packet boundaries, the burst engine and a
HyperRAM that flags any command it does not expect, the read side, the
link FIFO and its consumer, and one-sided resets. It uses two heads, two
sequence numbers, a ring of three units, packets of one or two units,
bursts of two units and one reset. It checks that no packet is counted
twice or lost uncounted, that the held counts and the level match the live
units, that packets reach the link whole, in order and once, and that
every packet is eventually sent or counted. The loss rule worded in the
Interface Specification, section 11, fails this check: a packet written
whole into a packet FIFO but not yet started by the ring is counted by
neither side when the FIFO is reset. The rule adopted, and stated in
section 13.2, hands a packet to the ring when the ring reads its first
word and leaves every earlier loss to the coder. The model treats a reset
as one atomic step on both sides of a FIFO, and one ring word stands for
one unit and one link FIFO word.

The filter model covers the read, merge and write stages with the
forwarding table, the same-address bypass, sweep slots, the JOIN clear and
injected double-bit errors, with a read at stage 0, the merge at stage 2
and the write at stage 3. It reduces the frame to one row of six pixels,
two pixels to a word, in two banks, with three ticks. It checks that every
event sees the store as a reference model holds it, that an error is
reported exactly once and never cleaned before its report, that no bank
takes two writes in a cycle, and that the input is always accepted again.
The bypass, the forwarding and the rule that the youngest older update wins
are switches of the model, all on in the design. The model leaves out the
second dimension of the frame and the ten bank classes. The directed unit
tests dr4 and dr5 replay the double-bit error and collision cases on the
RTL.
