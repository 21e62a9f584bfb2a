<!-- ==========================================================================
     README.md
     Protocol and pipeline models
     ========================================================================== -->

# Murphi models

The models are run outside CI with `make model`, which builds each verifier
with rumur and `cc -O2 -mcx16` and runs it on two threads. Every run must end
within five minutes. Run records are kept in `runs/`.

## 1. Filter pipeline (`filt_pipeline.m`, `filt.mk`)

The model follows the timestamp store pipeline cycle by cycle: one slot per
cycle enters the read stage, reads its words with the same-address bypass
against the write of the same edge, merges the updates of every older slot
still in flight, and writes its own word, any double-bit error words and any
sweep word at the write stage. A JOIN stalls the input, waits for the older
slots and clears the array one address per cycle. Upsets mark an array word
as single- or double-bit in error.

A row of six pixels, two per word and three words over two banks, stands in
for the frame. Bank 0 holds two words at different addresses. Ticks are
absolute and small. The pipeline has the read at stage 0, the merge at
stage 1 and the write at stage 3, so the flight depth is 2. The RTL has the
same rule with depth 5 (Functional Specification, section 5.5).

The checks are:

- every word a slot reads, merged with the flight table, equals the
  sequential reference of all older slots (data and write order);
- no slot consumes a read of a colliding address;
- one write per bank per cycle, and the JOIN clear meets no pipeline write
  (ownership);
- an upset is reported exactly once, by the first slot that writes the word;
- the input is always accepted again (liveness).

`make filt-model` runs two configurations: `base` (two ticks, sweeps and
JOIN, no upsets) and `upset` (one tick, one outstanding upset at a time on
any word, no JOIN). `make filt-model-neg` turns off each design switch
(`BYPASS`, `FORWARD`, `YOUNG_WINS`, `SUPPRESS`, and a flight table one entry
short) and fails unless each gives a counterexample.

The model leaves out the modular age arithmetic and re-aging, the sweep
schedule, the W and N commit, the count against N, the 3 x 3 geometry, the
SEC-DED code and a merge stage more than one stage after the read. These are
covered by the RTL testbenches.
