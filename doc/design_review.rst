.. ===========================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ===========================================================================

======================================
bampton-esp Image: Design Review Table
======================================

1. Findings
===========

The architecture plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. The following table
gives every fault that was shown with a failing case, the fix adopted and
the test or run that covers it. DR rows come from the architecture review
and PR rows from the review of the plan's protocol and protection rules.
Section numbers refer to the Functional Specification unless the Interface
Specification is named. A test marked open does not exist yet.

+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| ID    | Failing case                         | Severity | Fix                                  | Covered by                                               |
+=======+======================================+==========+======================================+==========================================================+
| DR-1  | Head A's clock stops 20 us after a   | High     | After draining the FIFO the core     | Top test dr1_rejoin with the packet latency check of     |
|       | lone event. No time word follows, so |          | sends LOST, which closes the open    | tb/scripts/check_latency.py; model tests                 |
|       | its packet never reaches the flush   |          | packet. JOIN restarts the delta      | test_clock_stop_gives_lost_then_join_at_new_time_base    |
|       | limit and waits far past 200 us. A   |          | base, the bucket reference, the      | and test_lost_closes_and_join_flags_next                 |
|       | rejoin with the time base moved back |          | store and the flicker table (4.2,    |                                                          |
|       | gives negative deltas and a bucket   |          | 5.2, 8.1).                           |                                                          |
|       | reference in the future.             |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-2  | The presence flop sat inside the rx  | High     | The presence beat is reset by the    | Top test dr2_clock_stop; unit tests rx_stop and rx_start |
|       | reset, so after a clock loss it      |          | board reset only, and the rx hold    |                                                          |
|       | could not toggle and the rx reset    |          | ends when the beat runs again (4.2). |                                                          |
|       | was never released.                  |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-3  | An hram reset after 100 of 300       | High     | Packet FIFO words carry start and    | murphi/ring_protocol.m (make ring-model, and make        |
|       | packet bytes clears the FIFO, and    |          | end flags, the producer drops its    | ring-model-contract for the rule it replaced); top tests |
|       | the other 200 bytes are taken as a   |          | open packet, the consumer discards a | dr3_resets and dr3_core_resets                           |
|       | header with a garbage length,        |          | packet without its end, ring         |                                                          |
|       | breaking framing for both heads.     |          | pointers move at packet ends, and    |                                                          |
|       | Reset losses were counted nowhere.   |          | reset losses are counted (Interface  |                                                          |
|       |                                      |          | Specification 5 and 11; 13.2).       |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-4  | Event n+1 reads a word with a        | Medium   | Every write, including error         | murphi/filt_pipeline.m; unit test dr4_filt; top test     |
|       | double-bit error before event n      |          | write-backs and sweep slots, merges  | dr4_ded; model test                                      |
|       | writes it and writes back a clean    |          | all in-flight updates. In-flight     | test_join_clears_and_errors_forget_words                 |
|       | stale word, erasing n's timestamp.   |          | entries are aged against W. An       |                                                          |
|       | An in-flight neighbour was counted   |          | address already being written back   |                                                          |
|       | fresh without its age test at W = 1  |          | is reported once (5.3, 5.5).         |                                                          |
|       | across a tick boundary.              |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-5  | A read and a write of one PDPW16KD   | Medium   | Each read port compares its address  | Unit tests dr5_filt and dr5_flick with an EBR model that |
|       | address in one cycle return an       |          | with its block's write address and   | returns X on a collision; top test dr5_dense             |
|       | undefined word, so the word's other  |          | takes the written word on a match,   |                                                          |
|       | entries could be garbage or raise a  |          | in every EBR where the two can meet  |                                                          |
|       | false double-bit error.              |          | (5.5, 7.3).                          |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-6  | A register write met the event       | High     | Writes are staged and each head's    | Top test dr6_regwrite; model tests                       |
|       | stream at a point set by FIFO fill   |          | set commits with its next TIME       | test_register_commits_follow_the_testbench and           |
|       | and clock phase, so the model could  |          | token, carried down the pipeline.    | test_commit_clamps_levels_and_join_keeps_them            |
|       | not know which event saw it first.   |          | Bucket levels are clamped to the new |                                                          |
|       | Lowering D with a full bucket let    |          | depths at the commit (8.1, 11.2).    |                                                          |
|       | 10,000 events pass in 1 ms.          |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-7  | After a quiet spell both buckets are | High     | A sustained and a peak bucket in     | Top test bursts and model test                           |
|       | full and a scene-wide edge admits D  |          | sensor time, with clamps derived     | test_budget_never_exceeded. The 0.5 s run after a        |
|       | events per head at 50 Mevents/s, far |          | from the coder's worst case against  | full-frame flash at two phase offsets is open            |
|       | more than the HyperRAM and on-chip   |          | the link, ring input, FIFO and ring  |                                                          |
|       | buffers take, so drops fall where    |          | capacity (8.2).                      |                                                          |
|       | refresh and arbitration put them.    |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-8  | An edge crossing an 8x8 region at    | High     | Each region records the place of its | Model test test_moving_onsets_never_lock; flicker        |
|       | 200 px/s gives an onset every 5 ms,  |          | onset, and a lock needs onsets that  | survival report in runs/model-flicker.md                 |
|       | which the detector locked onto,      |          | recur at the same place (7.1, 7.2).  |                                                          |
|       | dropping 37 to 50 % of the edge.     |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-9  | Counted from the filter input, a     | Medium   | The 90 % and 95 % figures are        | Flicker-stage and end-to-end survival at every shipped   |
|       | one-pixel point moving along a row   |          | counted across the flicker detector, | setting in runs/model-flicker.md                         |
|       | has one fresh neighbour, so at N = 2 |          | and the correlation filter is held   |                                                          |
|       | the correlation filter alone drops   |          | to its floating-point match.         |                                                          |
|       | most of it and 95 % survival cannot  |          | End-to-end survival is reported      |                                                          |
|       | be reached.                          |          | beside them.                         |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-10 | The flicker read, decode, update and | High     | The selected EBR word is registered  | Unit tests dr10_flick, adjacent_flick, dr10_rate and     |
|       | encode add to about 12 ns against    |          | before the decode, and state is      | dr10_coder. Out-of-context run of flick at 120 MHz       |
|       | 11.1 ns, and with one bypass the     |          | forwarded from the write to every    | (make ooc-flick), met on seeds 1 to 3                    |
|       | sequence r, s, r updates r from      |          | earlier stage, including the         |                                                          |
|       | stale state.                         |          | collision cycle. The update spans    |                                                          |
|       |                                      |          | two stages, and an event behind its  |                                                          |
|       |                                      |          | own region takes the test set of     |                                                          |
|       |                                      |          | that region's outcome (7.3, 7.4).    |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-11 | A packet waits up to 0.2 s in the    | Medium   | Ring units carry SEC-DED check bytes | Top test dr11_hram_flip                                  |
|       | HyperRAM, and one flipped bit there  |          | in the HyperRAM, and the efficiency  |                                                          |
|       | fails its CRC on the ground.         |          | with them is derived (10.2).         |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| DR-12 | Bank 4 offers no SSTL18 differential | Medium   | CK and CK# are two LVCMOS18 outputs  | make pins and make pack; top tests dr12_tckd_1ns,        |
|       | type, so CK as a differential output |          | from ODDRX1F cells with opposite     | dr12_tckd_4ns and dr12_tckd_7ns                          |
|       | would not pack, and read data        |          | data, and captured read data enters  |                                                          |
|       | captured on a trained PLL phase      |          | hram through a small async FIFO      |                                                          |
|       | crossed into hram untimed.           |          | (2.2, 3).                            |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| PR-1  | One packet lost on the link shifted  | High     | The first event of every packet is   | Model tests test_one_lost_packet_costs_only_its_events   |
|       | every later event, because events    |          | coded absolute (Interface            | and test_lost_frame_shows_as_gap                         |
|       | were coded against the previous      |          | Specification 3.3; 9.1).             |                                                          |
|       | packet's last event.                 |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| PR-2  | One upset in a reset synchronizer    | High     | Three synchronizers per domain with  | Copy count of flow/check_synth.py for triplicated        |
|       | shared by the three copies reset all |          | copy k reset by bit k, a triplicated | registers; top test upset (200 upsets in one run, one    |
|       | of them at once and lost the         |          | reset controller driving one request | copy of registers, synchronizers and reset stages, and   |
|       | register's value.                    |          | bit per copy, and these flops in the | single RAM bits); make upset-full. The domain reset      |
|       |                                      |          | netlist and injection checks (13.1). | synchronizers watched by top_tb are not drawn            |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| PR-3  | A store cleared before sensor time   | High     | The clear runs at the JOIN and       | Model test test_join_clears_and_errors_forget_words; top |
|       | was known held entries that read as  |          | writes t_join - 256. It stalls the   | test dr1_rejoin                                          |
|       | freshly written once sensor time     |          | input for 521 cycles, and with one   |                                                          |
|       | arrived.                             |          | tick's 200 sweep slots after it the  |                                                          |
|       |                                      |          | 512-entry rx FIFO peaks at 504       |                                                          |
|       |                                      |          | entries (4.4, 5.2).                  |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| PR-4  | After a bit slip, misaligned words   | High     | Event words carry CRC-6 and must     | Model test                                               |
|       | were delivered as events.            |          | pass range and time-extension        | test_slip_loses_sync_and_rejoins_without_garbage; top    |
|       |                                      |          | checks. A misaligned word passes     | test badwords                                            |
|       |                                      |          | with p = 2.3e-3 for random bits and  |                                                          |
|       |                                      |          | 4.7e-3 measured, and 0.019 garbage   |                                                          |
|       |                                      |          | words are delivered per slip on      |                                                          |
|       |                                      |          | average (4.3).                       |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+

2. Findings of the Specification
================================

Deriving the specification's budgets showed the further cases in the
following table. Each one is settled in the section named.

+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| ID    | Failing case                         | Severity | Fix                                  | Covered by                                               |
+=======+======================================+==========+======================================+==========================================================+
| S-1   | A locked region sees no onset for    | Medium   | Aging is applied on every read of a  | Model test                                               |
|       | 512 ticks, then an OFF event. Aging  |          | region, by event or scrub, in the    | test_late_onset_ends_the_lock_and_region_ages_out; unit  |
|       | by the scrub alone cleared C, so the |          | RTL and the model (7.2, 7.3). The    | test s1_flick, in which locked regions of every block    |
|       | event was dropped before the scrub   |          | aging limit is 640 ticks.            | are left for 700 and 1,100 ticks at the paced rate       |
|       | came and passed after, which the     |          |                                      |                                                          |
|       | model cannot predict.                |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| S-2   | With check bytes stored, the         | Medium   | The 700 Mb/s budget is kept, and the | Ring throughput run against the HyperRAM model open      |
|       | requirement's 70 % efficiency        |          | ring is held to the 76.9 % it needs. |                                                          |
|       | carries only 601.7 Mb/s of writes    |          | A write and a read burst of 16 units |                                                          |
|       | beside the 393.8 Mb/s read, below    |          | together reach 85.2 % with the       |                                                          |
|       | the 700 Mb/s ring budget.            |          | assumed device timing (10.2).        |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| S-3   | A second sync loss and JOIN within   | Low      | None. Events that find the FIFO full | Open                                                     |
|       | 18.2 us of a clear can find the rx   |          | are counted as DROP_RESET and the    |                                                          |
|       | FIFO full.                           |          | JOIN is retried on the next time     |                                                          |
|       |                                      |          | word (4.4).                          |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| S-4   | An upset in the kind field of a      | Medium   | Settled with RV-4. A single flip of  | As RV-4                                                  |
|       | token register can turn an event     |          | a kind code never gives another      |                                                          |
|       | into a JOIN, clearing a head's store |          | kind, and a code within one bit of a |                                                          |
|       | and flicker table.                   |          | mark is taken as that mark (12.4).   |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| S-5   | At R = 1152 the sustained link       | Medium   | The link starts a waiting frame in   | Open                                                     |
|       | demand of both heads is 99.5 % of    |          | the cycle after the previous one     |                                                          |
|       | the link. One idle byte between      |          | ends (8.2, 11.1). Read traffic over  |                                                          |
|       | frames, or more than about 8,500     |          | the uplink stays below that rate.    |                                                          |
|       | short frames per second, would let   |          |                                      |                                                          |
|       | the ring grow without bound.         |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| S-6   | A JOIN clear of 521 cycles followed  | Low      | None needed, the FIFO holds it       | Open                                                     |
|       | by the sweep's 200 owed slots at the |          | (4.4). Taking owed slots from idle   |                                                          |
|       | next tick boundary fills the rx FIFO |          | cycles first, and refusing the input |                                                          |
|       | to 504 of 512 entries at the full    |          | only when a whole tick is owed,      |                                                          |
|       | word rate.                           |          | would remove the tick-boundary       |                                                          |
|       |                                      |          | stall.                               |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| S-7   | Both peak buckets full and scattered | High     | The packet FIFO holds 1,024 words,   | The 0.5 s burst run of DR-7, open                        |
|       | events at 50 Mevents/s pass 1,212    |          | which brings the coder to its six    |                                                          |
|       | events per head in 24.2 us, which    |          | EBR (8.2, 9.3).                      |                                                          |
|       | need 919 words of a core-to-hram     |          |                                      |                                                          |
|       | packet FIFO of 512 words, so whole   |          |                                      |                                                          |
|       | packets were dropped as DROP_FULL.   |          |                                      |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+

3. Findings of the Revision Review
==================================

The revisions made after the first routed image were reviewed again in the
same way. The following table gives each finding with its fix and the tests
that cover it.

+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| ID    | Failing case                         | Severity | Fix                                  | Covered by                                               |
+=======+======================================+==========+======================================+==========================================================+
| RV-1  | With a random readout order a        | High     | The reference matches anywhere in    | Random-order and fixed-order flicker records at every    |
|       | source's pixels reach the detector   |          | its burst, it is the founding        | shipped setting and 0.01 to 5 Hz per pixel in            |
|       | in 65 % to 80 % of its bursts,       |          | burst's event with the most fresh    | runs/model-flicker.md; model tests                       |
|       | because the filter drops the first   |          | neighbours (passed by the filter),   | test_flicker_stage_survival, test_fixed_order_sources    |
|       | events of each burst. A reference    |          | and a lock holds through five bursts | and                                                      |
|       | matched only as the first event,     |          | in a row without it, sized from the  | test_lock_survives_five_misses_and_ends_at_the_sixth;    |
|       | with two misses in a row ending the  |          | arrival rate. A burst that never     | unit tests flick_flicker and rv1_flick; top test         |
|       | lock, left the periodic loss at 83.7 |          | arrives counts two misses (7.1, 7.2, | rv1_flicker (full set only, about 9 minutes)             |
|       | % against the 90 % target.           |          | 7.5).                                |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| RV-2  | With valid, data and ready all       | Medium   | Streams between boxes use a          | Unit test tb/unit/xing_tb.sv, refusing on every cycle    |
|       | registered across a box edge, the    |          | registered crossing with a           | pattern; the top tests of make top-sim with the count    |
|       | round trip is two cycles longer than |          | triplicated credit counter at the    | identity and the model match; the boundary check of make |
|       | a two-entry skid buffer, so each     |          | sender and a 6-entry receiver        | synth, seen failing in make boundary-fault               |
|       | filter refusal at full load loses    |          | buffer, 6 credits against a round    |                                                          |
|       | three tokens uncounted, about 94,000 |          | trip of 3 cycles. Every unit output  |                                                          |
|       | events/s per head.                   |          | leaves a flip-flop (2.3, 9.3).       |                                                          |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| RV-3  | Giving every copy of a protected     | Medium   | The packer joins a shared cone to    | Region check of make pnr                                 |
|       | bit a next-state driver of its own   |          | one copy only, and the pre-place     | (flow/check_regions.py, seen failing in                  |
|       | so that the copies can be placed in  |          | step holds that cone in the box of   | make regions-test); passed on one                        |
|       | three regions costs about 11,000     |          | the copy it is packed with, so the   | placement of the full image with the                     |
|       | LUTs, near 58,500 in all, and adds a |          | regions cost no LUTs. Per-copy       | regions (24,723 copies in their boxes,                   |
|       | LUT level in each protected feedback |          | drivers (11,940 LUTs) are not built. | run record "Place and route with the copy                |
|       | path.                                |          | (1.2; Floorplan, section 5)          | regions of the EBR-plan floorplan"),                     |
|       |                                      |          |                                      | which did not route; resource table of                   |
|       |                                      |          |                                      | the Functional Specification, section 1.2                |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| RV-4  | A flip of time bit 10 of a TIME      | High     | Tokens carry a 6-bit kind code and   | Unit tests <unit>_<case>_a_check for filt, flick, rate   |
|       | token in the filter's input buffer   |          | two parity bits from the rx FIFO's   | and coder on basic, regwrite and rejoin (bad tokens      |
|       | grants 4,095 sweep slots, refuses    |          | decoder, checked wherever a unit     | inserted and marks flipped, output against the model,    |
|       | input for 45.5 us, loses about 1,800 |          | writes state. A failing event or     | drop count checked), and <unit>_<case>_a_flags on the    |
|       | tokens at the receiver and refills   |          | TIME token is dropped and counted    | same runs with one copy of every boundary valid, credit  |
|       | both buckets. Coding only the kind   |          | (DROP_TOKEN). JOIN, LOST and COMMIT  | and commit flag upset in every cycle, and                |
|       | field leaves the time and event      |          | differ from every other code in      | coder_<case>_a_word_flags with one copy of the packet    |
|       | fields free to change long-lived     |          | three bits and carry a copy of their | word valid and one of the intake FIFO's input valid      |
|       | state.                               |          | time, so one upset never loses them. | upset in every cycle from the first packet word; unit    |
|       |                                      |          | The filter rejects a TIME advance of | test xing_flags, the same upsets of the crossing's flags |
|       |                                      |          | 256 us or more, four time-word       | in every refusal pattern, and xing_flags_single, one     |
|       |                                      |          | spacings. The token valid flags are  | flag flip-flop, which must repeat or lose words, and     |
|       |                                      |          | triplicated, and every valid, credit | coder_word_flags_single and intake_single, the same with |
|       |                                      |          | and commit flag between units leaves | a single word valid or input valid flip-flop; model      |
|       |                                      |          | as three flip-flops that the         | tests in test_tokens.py; upset runs upset_pipe (CI) and  |
|       |                                      |          | receiving side votes (12.2, 12.4;    | upset_pipe_full0 to 3 (make upset-full) on token,        |
|       |                                      |          | Interface Specification, sections 2  | pipeline, crossing-buffer and boundary registers, with   |
|       |                                      |          | and 8).                              | outcome classes, 16 flag copy upsets and 12 upsets of    |
|       |                                      |          |                                      | the word valid and input valid copies in upset_flash     |
|       |                                      |          |                                      | (CI). An upset in the time of a JOIN in the receiver's   |
|       |                                      |          |                                      | token register before the FIFO is not covered (12.2)     |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
| RV-5  | Host RAM reports carried address 0.  | High     | Every FIFO and host RAM reports the  | Unit tests afifo (two neighbouring words flipped at      |
|       | A second uncorrectable word of one   |          | address of the word it read. Each    | once, flags checked against their addresses),            |
|       | RAM found within about 40 ns was     |          | RAM read in another domain has a     | err_cross (two reports of one RAM 20 ns apart, a burst   |
|       | merged or dropped at the handshake   |          | report queue of 25 into the core,    | the queue takes whole, one beyond it with every loss     |
|       | into the core. A sweep over 2,560    |          | the host an intake of 8 per source,  | counted and the first named) and the filter token runs   |
|       | bad words lost about 1,300 addresses |          | and corrected reports give way to    | with the host's ready random. Top test rv5_ded_burst:    |
|       | at the link's 1.79 reports per us,   |          | uncorrectable ones. The sweep pauses | two bad words of one RAM reported one cycle apart, six   |
|       | and a full filter queue lost records |          | above a high-water mark. Losses      | of one neighbourhood in six RAMs (four reported within   |
|       | without a count.                     |          | beyond the guaranteed burst are      | 12 cycles), and 712 in two RAMs found by the sweep with  |
|       |                                      |          | counted per source with the first    | the pause required, each report checked once with its    |
|       |                                      |          | lost address (11.6, 12.3).           | address, ERR_LOST and the filters' loss counts read as   |
|       |                                      |          |                                      | 0, and the model match.                                  |
+-------+--------------------------------------+----------+--------------------------------------+----------------------------------------------------------+
