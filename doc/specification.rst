.. ===========================================================================
.. specification.rst
.. Functional and timing specification of the image
.. ===========================================================================

=========================================
bampton-esp Image: Functional Specification
=========================================

.. Seed text. The sections below fix the behaviour that the model and the
.. RTL implement. Derivations, pipeline depths and protection tables are
.. added around them.

5. Timestamp Store and Correlation Filter
=========================================

5.1 Decision
------------

The tick of a token is time[13:5]. The age of a stored entry s against the
current tick t is (t - s) mod 512. An entry is fresh when its age is below
W. An EVENT at (x, y) passes when at least N of its eight neighbours that
lie inside the 320 x 240 frame are fresh. The event's own entry is then set
to t, whether the event passed or not.

Every write of a word re-ages its three entries: an entry whose age is 256
or more is set to (t - 256) mod 512. The sweep (section 6) re-ages every
word at least once per 128 ticks, so a stored age never exceeds 383 and the
filter decision equals the decision on full timestamps quantized to ticks.
The model therefore keeps the last event tick of every pixel in full and
treats an entry as fresh when the tick difference is below W.

5.2 Clear
---------

A JOIN token clears the head's store: every entry is written with
(t_join - 256) mod 512, where t_join is the JOIN token's tick. No token is
accepted by the filter until the clear is done (512 cycles). The JOIN token
leaves the filter when the clear starts, and no other token leaves the
filter until the clear is done.

5.3 Double-bit errors
---------------------

A word read with an uncorrectable error is reported once with its RAM and
address. Its three entries are treated as stale for the event that read it,
and the word is written back with all three entries stale, merged with
every in-flight update to the word. The model takes a list of injected
double-bit errors (head, pixel group word, before the k-th token) and marks
the word's three pixels as never written.

7. Flicker-Period Detector
==========================

7.1 Region state
----------------

Each head has 1,200 regions of 8 x 8 pixels, region r = (y div 8) * 40 +
(x div 8). A region holds the onset time T0 (10 bits, flicker ticks of
32 us, time[14:5]), the period P (10 bits, 0 means none), the onset place Q
(6 bits, (y mod 8) * 8 + (x mod 8)) and the match count C (3 bits), 29 bits
in all. A region is locked when C is at least K.

7.2 Update
----------

Only ON events (pol = 1) can be onsets. For an ON event at tick t and place
q, the interval is I = t - T0, counted on full time. The event is a
candidate onset when I is at least tmin.

For a candidate onset:

1. If q = Q, P is not zero and |I - P| <= tol, the onset matches: C becomes
   min(C + 1, 7), T0 becomes t and P becomes I.
2. Otherwise, if P is zero or I > P + tol, the pattern restarts: C becomes
   0, T0 becomes t, Q becomes q, and P becomes I when I <= pmax and 0
   otherwise.
3. Otherwise the event is ignored.

An event that is not a candidate onset leaves the state unchanged. Every
event of a region (both polarities) is dropped when the region is locked
after the update for that event. With fl_en = 0 no event is dropped, and
the state is still updated.

7.3 Aging, clear and errors
---------------------------

The RTL stores T0 modulo 1024 and keeps intervals exact by aging: idle
cycles scrub every region at least once per 256 ticks, and a region whose
(t - T0) mod 1024 is 512 or more is written with T0 = (t - 512) mod 1024
and C = 0. Because pmax + tol is below 512, aging changes no decision. A
JOIN token clears every region to T0 = (t_join - 512) mod 1024, P = 0,
Q = 0 and C = 0 within 512 cycles. An uncorrectable word is reported and
reset in the same way as a cleared region.

8. Rate Controller
==================

Each head has a sustained bucket (rate R, depth D) and a peak bucket (rate
P, depth DP). Levels are held in 1/256 event. Each token (any kind) first
refills both buckets by rate times dt, where dt = min(time - t_ref, 127) us
and t_ref is the previous token's time, then clamps each level to its depth
times 256. An EVENT passes when both levels are at least 256, and then 256
is taken from each. Otherwise it is dropped as budget. A commit loads the
new settings and clamps both levels to the new depths. A JOIN sets t_ref to
the join time and leaves the levels unchanged. A reset of the core fills
both buckets to their default depths.

9. Coder
========

The coder closes packets as stated in the interface specification, section
3.3. Each head numbers its event packets from 0 after a core reset. A packet
that finds too little room in the packet FIFO when it closes is dropped
whole and its events are counted as DROP_FULL.
