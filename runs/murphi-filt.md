<!-- ==========================================================================
     murphi-filt.md
     Model-check runs of the filter pipeline
     ========================================================================== -->

# Filter pipeline model, runs

The runs below were made with `make filt-model` and `make filt-model-neg` on
rumur v2025.02.02, the verifier built with `cc -O2 -mcx16` and run on two
threads. The model is `murphi/filt_pipeline.m` at the state delivered with the
first filter RTL, before its first commit.

## 1. Passing runs

Both configurations check the view of every word read by every slot against
the sequential reference, one write per bank per cycle, no read of a colliding
address, reports once per upset, and that the input is always accepted again.

| Run   | Ticks | Upsets             | JOIN | States    | Rules fired | Time |
|-------|-------|--------------------|------|-----------|-------------|------|
| base  | 2     | none               | yes  | 933,922   | 9,759,938   | 68 s |
| upset | 1     | SEC or DED, any word | no | 1,302,407 | 13,155,788  | 85 s |

## 2. Runs that must fail

Each design switch was turned off in turn and gave a counterexample. The
traces are the directed test cases for the unit testbench. In the RTL the
distances scale with the pipeline: the bypass distance is 6 slots and the
flight window 5 slots, against 3 and 2 in the model.

| Switch off     | Assertion           | Trace (slots issued)                                  |
|----------------|---------------------|-------------------------------------------------------|
| `BYPASS`       | read of a colliding address | event p5 (later tick), idle, idle, event p3      |
| `FORWARD`      | stale view          | event p0 (later tick), event p0                       |
| `YOUNG_WINS`   | stale view          | event p0, event p0 (later tick), event p0             |
| `FLIGHT` - 1   | stale view          | event p5 (later tick), idle, event p3                 |
| `SUPPRESS`     | error reported twice | single upset on word 0, event p0, event p0           |

## 3. Development history

The first version ran a three-tick, deeper pipeline (merge two stages after
the read) with all features on and every thread of the machine. It passed
128 million states in ten minutes without finishing and was stopped. The
cuts that followed were: two ticks, no output sequence numbers, the merge one
stage after the read, and one outstanding upset at a time whose bookkeeping is
dropped once it is handled, so that its states fold back into the clean ones.
Upsets and JOIN were then split into separate runs, and the upset run uses a
single tick value.

A first negative run with the youngest-wins order reversed found no
counterexample. Time then advanced only on a separate TIME slot, so two
in-flight updates of one pixel always held the same tick. Events now carry a
later tick by themselves, as sensor events do, and the switch fails as it
should.

## 4. Not covered

The model does not cover the modular age arithmetic and re-aging (ticks are
absolute and never wrap), the sweep schedule, the W and N commit, the decision
count, the 3 x 3 geometry (a row of six pixels stands in for it), the
SEC-DED code itself, or a deeper pipeline with history registers in the
flight window. The smoke testbench of the RTL covers the arithmetic, the
geometry and the commit against a sequential Python reference.
