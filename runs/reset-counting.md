# Reset-loss counting and the up-domain reset

Three defects of counting and reset handling, each reproduced by a
top-level test before the RTL was changed and run again after it. The
tests use the project's top-level testbench with the model comparison;
the model matched the RTL in every run below, so each failure is the
test's own check.

## Cases

| Test | Case | Check |
|---|---|---|
| dr3_loss_in_flight | 3,008 events per head in an 8 x 8 cluster, W = 255, N = 1, telemetry period 1, no domain reset | RESET_LOSS_A and _B read 0 over the uplink every 3 us in turn and in every telemetry frame |
| dr3_closed_fifos | hram reset, bursts of 504 and 396 events that close at the flush limit into the closed packet FIFOs, core reset at 140 us | DROP_RESET equals the events of the model packets closed before the core reset that never reach the link |
| dr3_up_status | eight up-domain reset frames, the uplink clock stretched before each to sweep the oscillator period in 5 ns steps | STATUS 15:8 of the first telemetry frame 15 us later is the frame's own number |

## Before and after

The RTL before is that of a9cf0a0 (release 1.0), after that of 74f11c6.

| Test | a9cf0a0 | 74f11c6 |
|---|---|---|
| dr3_loss_in_flight | failed: 56 of 77 reads and 14 and 15 of 24 frames non-zero, largest 725 (A) and 831 (B) | passed: compare 46, frames 82 |
| dr3_closed_fifos | failed: DROP_RESET read 0, expected 498 (A) and 392 (B) | passed: 498 and 392 read, compare 17, frames 4 |
| dr3_up_status | failed: 2 of 8 frames show the number before (162 and 164 expected, 161 and 163 read), at 5 and 15 ns after an oscillator edge | passed: compare 31, frames 11 |

    FAIL read 171 of RESET_LOSS_A (answered): RESET_LOSS_A expected 0, read 121 (status 0, address 0x0028)
    FAIL head a DROP_RESET equals the events of the packets closed before the core reset that never reach the link: expected 498 (5 of 5 packets missing, model has 9), read 0
    FAIL STATUS[15:8] in the first telemetry frame from cycle 33681: expected 162, read 161 in the frame at cycle 34370

## Causes and fixes

RESET_LOSS was formed every cycle as the ring's lost events plus the
events pushed toward the link less those sent, so every event in flight
read as lost. The second term is now taken only while the ring reports
the link path quiet (untrained, or link FIFO write side down) and the
framer reports itself empty, each flag crossing in the same snapshot as
its count.

The intake FIFO kept its sum of whole packets and its loss hand-out on
the core reset, which also takes the FIFO down, so the sum was cleared in
the cycle that should have counted it. The coder's hand-out of those
losses to DROP_RESET was on the core reset too, so both were needed: with
only the intake's sums moved, the losses still died in the coder's
registers while the core was held. Both are now on the board reset.

The uplink raised the reset request in the cycle it wrote the reset frame
into the command FIFO. The reset controller, on the oscillator, asserted
the up reset about 80 ns later, which clears both sides of the FIFO, and
at some phases the core had not yet read the frame. The command FIFO now
counts the words taken at its output in a second Gray pointer,
synchronized back to the up domain, and the uplink raises the request
once every word written has been taken, or after 64 uplink clocks if the
core does not take it.

The change moved every listed reset of dr3_resets about 150 ns later, and
its first hram reset then fell between two packets at the ring's intake,
which that test's own check reports. Offsets of 100 to 300 ns earlier all
meet a packet and pass; the case uses 200 ns.
