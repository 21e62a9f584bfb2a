<!-- ==========================================================================
     counter-scrub.md
     Upsets of unscrubbed counter RAM words
     ========================================================================== -->

# Upsets of the counter RAM's spare words

The upset run upset_count flips one code bit of four words of the host
counter RAM (RAM 148) and judges the reports and the repair of each. It
failed on the RTL of 95f89f8, which is the tree it was written on.

## Case

The run uses the case upset_flash cut to 150 us, with TELEM_PERIOD set to
1 (a telemetry frame every 1024 core cycles) and no other upsets. The
flips are given in the following table.

| Upset | Time | Word | Code bit | Telemetry registers at that word's slot |
|---|---|---|---|---|
| 0 | 30 us | 6 | 3 (data) | DROP_RESET_A, RING_DED |
| 1 | 40 us | 4 | 35 (check) | DROP_FULL_A, RING_LEVEL |
| 2 | 50 us | 22 | 17 (data) | DROP_RESET_B |
| 3 | 60 us | 20 | 38 (overall parity) | DROP_FULL_B |

Each word must give exactly one corrected report (RAM 148, its address)
after its flip, and must decode clean with its old value 20 us after the
flip and at the end of the run. Every word of the RAM must decode clean at
the end.

## Before and after

The run was first made with `python3 tb/scripts/run_tests.py top --only
upset` on the tree of 95f89f8 with the new run added. The change
described under Cause was tried in a copy of that tree, which is not
committed, to see that the run accepts it, with `python3
tb/upset/campaign.py`. The committed change is that of c3a4c99; its
column comes from `python3 tb/upset/campaign.py` (the CI upset set) and
`python3 tb/upset/campaign.py --fault --only upset_count` on the tree of
the merge, c51335a.

| Run | RTL of 95f89f8 | Trial change | RTL of c3a4c99 |
|---|---|---|---|
| upset_count, counter checks | failed, 16 passed, 13 failed | passed, 29 passed | passed, 29 passed |
| Corrected reports of words 6, 4, 22, 20 | 102, 68, 66, 32 | 1, 1, 1, 1 | 1, 1, 1, 1 |
| Flipped words clean 20 us after the flip | none of 4 | 4 of 4 | 4 of 4 |
| upset_flash | passed, 36 corrected reports | passed, 21 corrected reports | passed, 30 corrected reports, 8 upset checks |
| upset_pipe | passed, 6 masked | passed, 6 masked | passed, 6 masked |
| upset_count with `--fault` (a second bit flipped) | not run | counter checks failed on all 4 words, as they must | 10 of 29 upset checks failed, as they must: each word uncorrectable, none reported corrected |

    FAIL counter word 6 (#0, bit 3) reported once: 102 corrected reports (RAM 148, address 6) after the flip, at link cycles 31381, 31437, 31549, 32519, 32575, 32687 ...
    FAIL counter word 6 (#0, bit 3) clean and unchanged 20 us after the flip: 0x8 (corrected, data 0x8 against 0x0 before the flip) at 50005.6 ns
    FAIL counter word 4 (#1, bit 35) reported once: 68 corrected reports (RAM 148, address 4) after the flip, at link cycles 31325, 31493, 32463, 32631, 33600, 33768 ...
    FAIL counter RAM clean at the end (32 words, 8 holding a count): word 4 0x800000000 (corrected); word 6 0x8 (corrected); word 20 0x4000000000 (corrected); word 22 0x20000 (corrected)

On the committed RTL the first run of upset_count stopped at 1.3 us on
the bench's "ring training failed": with every flip-flop started at
random, the ring's snapshot strobe loaded random status flags at the
first core edges, before the core reset reached them. The bench now waits
for the voted core reset's release before it watches the trained flag
(e4b5162), and the run passes. An earlier stop at the same time, on the
crossing's credit check, is described in reset-counting.md.

upset_flash draws words 30 and 6 at random on both trees. On 95f89f8
their upsets were never visited ("unread"), and the read port's repeated
reports were accepted because they named a RAM that had taken an upset,
so that run passed without seeing the fault.

## Cause

The update sequencer of host_count.v visits indices 0 to 13 of each head
and skips 4 and 6, so words 4, 6, 14, 15, 20, 22, 30 and 31 are never
rewritten. The read port reads every word at {rd_addr[9], rd_addr[5:2]},
and host_regs.v reports the first cycle of each error that the port sees,
on the assumption that the pass rewrites the word soon after. A telemetry
frame reads words 4 and 6 of both heads, so a single-bit error in one of
them is reported in every frame, one to three times (102 reports over 35
frames for word 6, 32 over 32 for word 20), and stays for ever.

The change of c3a4c99 visits one of the eight spare words after each pass
of the 24 counter words, so each is rewritten every 200 core cycles, and
no longer reports the read port's errors, whose words the update path
then reports. The trial change did exactly this and nothing more.

## CI time

`make top-sim` on 95f89f8 with the new run took 15 min 37 s on 15 cores
and gave 14 passed and 1 failed, the failure being the upset job through
upset_count alone. The run adds 54 s of simulation and its checks to the
upset job, which ended about 5 minutes before the last top-level test, so
the job is not on the path that sets the length of `make top-sim`.

## Not run

The upset_full runs were not run with the new run in place. The counter
read latency of the committed change (a value up to 29 cycles old) is
stated in the Functional Specification, section 11.5.
