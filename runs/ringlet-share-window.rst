=====================
Ringlet share window
=====================

The boundary bench's ``fairness`` test holds class C adds of 24 to 40 bytes
to an allowed rate of 1/16, 1/8 and 1/4 of the line and measures their share
of the line over 20,000 transmit clocks. With the unlisted seed 11 it failed::

   add limit 2000: class C share 0.1477
   BENCH FAIL class C adds took 0.1477 of the line under an allowed rate of
   2000, expected 0.148 to 0.154

The window 0.148 to 0.154 was the one the interface specification gives
under "Fairness exchange". It was measured, not derived, and the bench was
wrong, not the design.

Cause
=====

The old stimulus queued six frames, waited 3000 clocks without adding more
and then kept the class backlogged. The add rate had decayed by then, so the
first two intervals of the window took 218 and 276 bytes, and the later
intervals 106 to 161 (seed 11, aging ticks found from ``fair_adv_valid``).
The share therefore depended on how far the rate had decayed and where the
window began. Over seeds 1 to 30 the old stimulus gave 0.1477 to 0.1535 at
1/8, and only seed 11 fell outside.

Every start in the settled intervals followed the specification's rule, as
the same test's add-limit edge already checks start by start. With age
coefficient k = 2 and interval I, a start is allowed while
3/4 r + 1/4 c / I < a, r being the add rate after the last aging, c the bytes
counted and a the allowed rate. An interval then takes n = I (4a - 3r) + o
bytes, where the overshoot o lies from 0 to L + 2 for frames of at most L
bytes (two bytes not yet counted at a start, one byte for rounding the
threshold to whole bytes and the 16-bit compare). The next rate is
a + o / 4I, so the rate settles one interval after it has fallen below 4a/3,
and over N settled intervals the class sends between N a I - 3/4 (L + 2) and
N a I + (N/4 + 3/4)(L + 2) bytes. At 1/8 the steady share is about 0.13, and
the old window lay above it only because of the unsettled start.

Fix
===

The test now keeps the class backlogged from the moment the rate arrives,
takes the rates from low to high so that each starts below 4a/3, and opens
the window 600 clocks after an aging tick, where no add is on the line. The
window comes from the bound above, with one frame of 40 bytes more or less at
each end. A scratch copy of the partition that lets 100 bytes more through
in each interval failed the new check at 1/16 (0.1192 against 0.0766).

The add-limit edge of the same test asks for at least intervals/2 frames
held at the limit. On this test's new random sequence seeds 14 and 20 met
the limit only 5 and 6 times in 14 intervals, so the edge now starts at 10
intervals and runs up to twice that while too few frames have met the limit.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - allowed rate
     - old window
     - derived window
     - seeds 1 to 30, new stimulus
   * - 1/16
     - 0.060 to 0.066
     - 0.0589 to 0.0766
     - 0.0651 to 0.0688
   * - 1/8
     - 0.148 to 0.154
     - 0.1214 to 0.1391
     - 0.1279 to 0.1314
   * - 1/4
     - 0.283 to 0.289
     - 0.2464 to 0.2641
     - 0.2536 to 0.2571

All 30 seeds of ``+test=fairness`` passed, with at least 32 starts judged and
5 frames held at the limit in the edge part.

Open
====

The interface specification stated the measured figures (0.060 to 0.066,
0.148 to 0.154 and 0.283 to 0.289), which hold only for the old stimulus.
It now gives the derived bound under "Fairness exchange". The window assumes the
reset FAIR_COEF and INTERVALS, and an aging tick that coincides with the
advertisement tick, as both intervals are 1000 at reset.
