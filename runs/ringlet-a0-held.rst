===============
Ringlet A0 held
===============

The run ``+test=a0_held +seed=1`` of the partition's boundary bench adds
classes A0, A1, B and C on ``add_*`` and keeps each backlogged with two
frames waiting ahead of the add stream. The rates are RATE_A0 1/4, RATE_A1
1/8 and RATE_B 1/16, and SHAPER_LIMITS is 256 low and 512 high, so that the
committed bytes of a window are well above the shaper's slack. A0 frames are
64 to 128 bytes, A1 frames 64 to 256, B and C frames 24 to 600.

In the first phase A1 is held by its own shaper while B fills the rest of the
line. In the second phase A1 is held by a full STQ. The shapers do not let D
stop an A1 add, so the bench fills the STQ with class B and C transit on the
receive side. STQ_HIGH_FULL is set to high 32 and full 48 words, D lets the
STQ send at 3/4 of the line, and transit arrives at almost the full line, so
the queue stays past full. TX_STQ_WORDS read 102 words at least during the
measured windows.

The committed A0 bytes of a window of T transmit clocks follow from the
rounding of RATE_A0 (c = 16 credit steps of 1/64 byte a clock at width 24)
and the limits: at least c T / 64 - (high - low + longest A0 frame), which is
2000 - 384 = 1616 bytes in 8000 clocks. A1 may send at most 1000 + 512 = 1512
bytes in the same window. Windows of 8000 clocks start every 2000 clocks
after a settling time, five in the first phase and three in the second.

Release 1.0.1
=============

On the RTL of release 1.0.1 (commit ``3bcd0d4``) A0 and A1 share region A
and one staging FIFO, and the run fails as it must. A1 stays within its rate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - phase
     - A0 bytes per window
     - per 1000 committed
     - A1 bytes per window
   * - A1 held by its shaper
     - 490 to 637
     - 303 to 394
     - 946 to 1085
   * - A1 held by a full STQ
     - 0
     - 0
     - 0

The log ends with::

   FIGURE a0_committed_permille 0
   BENCH FAIL A0 sent 621 bytes in 8000 tx clocks from clock 0, A1 held by its
   shaper, against 1616 committed (at 462538.0 ns, test a0_held, seed 1)

The sign-off's bench check (``--only bench``) names the run as its one
failure, 11 of 12 runs passing. It takes no figure from a failed run, so
``bench_a0_committed_permille`` stays unrecorded until the run passes, and
the goal of at least 1000 in the partition's configuration is judged then.

Release 1.1
===========

On the merged release 1.1 RTL (partition at ``6858620``) A0 and A1 have
regions and transmit rows of their own, and the run passes. The sign-off's
bench check records ``bench_a0_committed_permille`` 1213 against the goal
of 1000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - phase
     - A0 bytes per window
     - per 1000 committed
     - A1 bytes per window
   * - A1 held by its shaper
     - 1961 to 2063
     - 1213 to 1276
     - 991 to 1171
   * - A1 held by a full STQ (84 words at least)
     - 2012 to 2042
     - 1245 to 1263
     - 0

On the RTL at the freeze, where an add frame starts only with eight data
words staged (run ringlet-cm-11), the run passes with a figure of 1184:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - phase
     - A0 bytes per window
     - per 1000 committed
     - A1 bytes per window
   * - A1 held by its shaper
     - 1914 to 2122
     - 1184 to 1313
     - 944 to 1101
   * - A1 held by a full STQ
     - 1953 to 2059
     - 1208 to 1274
     - 0

Not checked
===========

The bench sees the STQ only through register reads every 20 ring clocks, so
it does not prove that the queue stayed at full between reads. Class C got no
bytes in the first phase, because class B above its committed rate is ahead
of it at the same row of the selection. Fairness frames and class A transit,
which would delay A0 by their own length, are not sent in this run, and the
limits are those of this run only.
