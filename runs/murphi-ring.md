# Ring protocol model runs

The ring protocol model (murphi/ring_protocol.m) was checked with rumur
v2025.02.02 on 2026-12-20, built by `make -f murphi/ring.mk ring-model`
(`rumur --deadlock-detection stuck --threads 2`, `cc -O2 -mcx16`). The model
has two heads of two packets each, packets of one or two units, a ring of three
units, coder and link FIFOs of two words, read bursts of up to two units and
up to two one-sided resets (core, hram or link) per run.

## 1. Results

The table lists the runs that decided the model and the loss rule.

| Run                                   | States  | Rules fired | Time  | Result                                         |
|---------------------------------------|---------|-------------|-------|------------------------------------------------|
| ring-model, one reset per run         | 369,323 | 1,119,084   | 8 s   | no error                                       |
| ring-model, two resets per run        | 843,304 | 3,043,793   | 31 s  | no error (40 s wall with the C build)          |
| ring-model, room for the longest packet | 771,704 | 2,784,239 | 28 s  | no error (38 s wall with the C build)          |
| ring-model-contract (loss rule 0)     | 12      | 14          | 0 s   | "no packet is lost uncounted" fails            |
| loss rule 0, that invariant removed   | small   |             | 0 s   | "every packet is counted at most once" fails   |

The fifth row is the current model. The write rule now starts a packet only
while the ring has room for the longest packet (MAXLEN units), as the RTL
does with 16 units, instead of room for the staged packet. It was run on
2026-12-20 with the same command and options. The stricter test removes
states and keeps every property, and no deadlock appears because reads
always drain the ring to empty.

## 2. Loss counting at a coder FIFO reset

With the loss rule as the interface contract words it, the coder counts the
packet it is still writing and the ring counts every packet whose start it has
read. Two traces break the count identity:

1. Head A writes a whole one-unit packet into its FIFO, then the hram domain is
   reset before the ring reads it. The FIFO is cleared and nobody counts it.
2. Head B writes the start of a two-unit packet, the ring reads it, then the
   hram domain is reset. The coder abandons the packet and the ring loses it
   with its held events, so it is counted twice.

The model therefore uses loss rule 1: a packet belongs to the coder until the
ring reads its start and to the ring from then on. The ring side of this rule
is what the RTL does. The coder side needs the coder to know which of its
packets the ring has started, which it can only judge from its FIFO level, so
the count is exact only while the coder FIFO is idle.

## 3. Checks seen to fail

Every property was made to fail on a planted fault in a copy of the model
(build area, not committed):

| Fault planted                                     | Failure reported                              |
|---------------------------------------------------|-----------------------------------------------|
| no read rewind at a link reset                    | link packet without start                     |
| write burst without the free-space check          | write into a live unit                        |
| read burst without the link FIFO room check       | link FIFO overflow                            |
| held count not reduced at push                    | invariant "held count matches packets..."     |
| staging slot not released after its write         | held count underflow (assertion)              |
| fill slot never advanced                          | deadlock                                      |
| discard flag never cleared after a rewind         | deadlock                                      |
| discard flag not set at a rewind                  | ahead count out of range                      |
| ring input reads its FIFO last word first         | word without packet start at ring input       |
| same, with one-unit packets only                  | packet out of order or repeated               |
| room test one unit short of the longest packet    | write into a live unit (6,374 states)         |

## 4. What the model leaves out

Units stand for whole 16-byte units and link words, so byte packing, SEC-DED
and the header length are not modelled. Latency is one synchronised step, so
tCSM and refresh are not checked here. A read burst may start while the unpacker
still holds part of a packet, which the RTL allowed only after a smoke test
deadlocked at the ring end (section 5). Training is not modelled.

## 5. Found later in the RTL smoke test

A packet of eight units written across the ring end was read as a three-unit
burst, after which the reader waited for its packet to finish before allowing
the next burst, and the ring stalled. The reader now reports busy only while
words of a burst are still in its pipeline.
