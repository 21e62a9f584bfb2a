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

## An up reset behind waiting commands

The 64-clock limit above left the race open where the core takes longer
than 1.28 us to reach the reset frame, and there the up reset also
discarded the commands ahead of the frame.

### Case

dr3_up_backlog (tests/cases/up_backlog.json, `+telem_period=0
+up_backlog_reads=218 +up_backlog_us=80`): both heads send 5,000 events,
one every 7 word slots, from two 3 x 3 clusters at opposite corners taken
in turn, W = 255, N = 1, flicker off, so that every event passes and takes
an ABS code and the downlink falls behind. 80 us into the case 218 reads of
ID go up back to back, then a write of TELEM_PERIOD = 3 and a domain reset
frame with mask 0x20 (up). Once the link has been idle for 20 us, STATUS
and TELEM_PERIOD are read. The bench requires at least 8 commands waiting
in the command FIFO when the reset frame is written, counted at the FIFO's
two ports, and no frame dropped before it. check_frames.py checks that
every read is answered, STATUS 15:8 equals the reset frame's number and
TELEM_PERIOD reads 3.

### Before and after

Both runs use the bench of the merged tree; the RTL before is that of
95f89f8 (rtl/ checked out from that commit into a copy of the tree), after
that of c3a4c99 (no RTL change since, other than simulation checks).
`python3 tb/scripts/run_tests.py top --only dr3_up_backlog`.

| | RTL of 95f89f8 | RTL of c3a4c99 |
|---|---|---|
| Reset frame written (number 124) | 774.99 us, 16 commands waiting (8 in the FIFO's RAM), 203 of 218 reads executed, telemetry FIFO level 510 | the same |
| Up reset asserted | 776.34 us, 1.35 us later (64-clock limit), 15 commands waiting | 775.06 us, 16 commands waiting; the words stay |
| Reads executed by the end | 205 of 218 | 218 of 218 |
| Frame checks | 208 passed, 15 failed | 223 passed |
| Model comparison | 229 passed | 229 passed |

    FAIL read 110 of ID (answered): 0 responses
    ... (reads 111 to 122 the same)
    FAIL read 125 of STATUS (answered): STATUS[15:8] expected 124, read 109 (status 0, address 0x0004)
    FAIL read 126 of TELEM_PERIOD (answered): TELEM_PERIOD expected 3, read 0 (status 0, address 0x0008)

The run on 95f89f8 lost 13 reads, the write and the reset frame; STATUS
kept 109, the number of the last read that the core executed. With the
bench's `--fault` flag the backlog and dropped-frame guards of the case
fail, as they must.

### Cause and fix

The up reset clears the uplink receiver and, through afifo's reset of
both sides, the command FIFO. The command FIFO's write side now has a
board reset of its own in the up domain (u_up_brst in top.v), so an up
reset leaves the words already accepted, and the core executes them, the
reset frame included, after the up domain has come back. The reset
request goes to the controller when the frame is accepted, and the taken
pointer and the 64-clock wait are gone. A core reset still empties the
FIFO, which the Functional Specification, section 13.2 states.

The up reset remains asynchronous to the FIFO's write side. host_uplink.v
asserts in simulation that a reset requested by a frame never asserts in
the last bits of a following frame, where a write could be cut. A
stand-alone Icarus bench of host_uplink (not committed) tripped the
assertion with the reset 1,700 ns after the request and not with 200 ns.
In the first upset runs the assertion fired at time 0, where the random
start set the request before the up domain had ever reset; it is now
armed only after the up reset has once been released (ae0a095).

### Checks that fired at the random start

Runs that start every flip-flop at random (upset runs, `+verilator+rand+reset+2`)
stopped on two bench checks before the first reset had reached them:

- the crossing's sender check ("credit returned beyond 6", head A's
  receiver crossing) at 1.3 us, the first core edge after the PLL lock,
  where its reset copies were still random; the check now waits until it
  has seen its reset (31dc1b4);
- the top-level bench's training check ("ring training failed") at 1.3 us,
  where a random snapshot strobe had loaded random status flags; the bench
  now waits for the voted core reset's release before it watches the
  trained flag (e4b5162).

Other simulation checks that are gated by a voted reset share this
weakness at the first edges and are listed in the README's known issues.
