==================
A0 under a held A1
==================

The specification commits class A0 its own rate, and no other class may take
it. Release 1.0.1 keeps A0 and A1 in one add region and one staging FIFO, so
an A1 frame that waits for its shaper at the head of the FIFO also holds every
A0 frame behind it (DR-13 in the design review). The top's own bench now shows
this in the ``fairness`` run. We ran it on release 1.0.1's RTL (commit
``3bcd0d4``) before any change to the RTL, so the check is seen to fail there.

What ran
========

The backlog part of ``+test=fairness +seed=5`` now adds classes A0, A1, B and
C on every ringlet, with two 128-byte frames of each class always waiting at
the client. A1 is committed an eighth of the line on every ringlet, and the
shaper limits are 256 (low) and 512 (high) bytes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ringlet
     - RATE_A0
     - A0 steps of 1/64 byte
     - RATE_B
   * - 0
     - 0x4000_0000
     - 16
     - 0x2000_0000
   * - 1
     - 0x3F00_0000
     - 16 (15.75 rounded up)
     - 0
   * - 2
     - 0x8000_0000
     - 32
     - 0x7FFF_FFFF
   * - 3
     - 0x2A00_0000
     - 11 (10.5 rounded up)
     - 0

The first window (4000 transmit clocks) holds A1 by its own shaper. In the
transmit selection only A1's own shaper and a full STQ stop an A1 add, and
shaper D never does, so the second window (3000 clocks) holds A1 by a full
STQ. Class B and C transit frames fill each STQ past a full threshold of 8
words and then keep it there, and the bench reads TX_STQ_WORDS during the
window to see that it stays at or above full.

A0 and A1 bytes are counted on txd as they leave. The committed A0 bytes of a
window of T clocks follow from the rounding of RATE_A0 and the shaper limits.
The shaper earns c steps of 1/64 byte a clock, and a backlogged A0 sends all
it earns except what its credit gains over the window. The credit lies between
Lo - L (64 - c) / 64 and Hi once a frame has started, so

   committed = floor(c T / 64) - (Hi - Lo) - ceil(L (64 - c) / 64)

with L = 128. A1 may send at most the same expression the other way round.
The run prints ``FIGURE a0_committed_permille``, the least A0 bytes per 1000
committed over every ringlet and window, and the sign-off configuration has
a goal of at least 1000 for it.

Results on release 1.0.1
========================

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ringlet
     - A0 / committed, own shaper
     - per mille
     - A0 / committed, full STQ
     - per mille
   * - 0
     - 512 / 648
     - 790
     - 0 / 398
     - 0
   * - 1
     - 512 / 648
     - 790
     - 0 / 398
     - 0
   * - 2
     - 510 / 1680
     - 303
     - 0 / 1180
     - 0
   * - 3
     - 512 / 325
     - 1575
     - 0 / 153
     - 0

A1 stayed within its rate in every window (at most 512 bytes against 868 in
the first window, and 0 in the second). With A1 held by its shaper, A0 got
about one 128-byte frame per A1 frame, so it followed A1's rate whatever its
own. With A1 held by the full STQ, A0 sent nothing. Ringlet 3 commits A0 less
than A1's rate, so its first window passed. The figure is 0, and the run fails
on seven windows. The old backlog check that ringlet 0 fills its line also
fails, because its A0 frames could not leave::

  FIGURE a0_committed_permille 0
  committed rates: ringlet 0 class A0 sent 512 bytes in 4000 clocks with A1 held by its shaper, committed 648
  committed rates: ringlet 2 class A0 sent 510 bytes in 4000 clocks with A1 held by its shaper, committed 1680
  committed rates: ringlet 0 class A0 sent 0 bytes in 3000 clocks with A1 held by a full STQ, committed 398
  committed rates: ringlet 0 line not full with backlogged adds: 3584 bytes in 4000 clocks
  BENCH FAIL 10 checks failed, the first: ringlet 0 class A0 sent 512 bytes in 4000 clocks with A1 held by its shaper, committed 648 (at 447549.7 ns, test fairness)

Seven of the ten failures are A0 windows and one is the full line. The other
two are those of the line's region check (run mac-line-region), which shares
this run.

Results on release 1.1
======================

On the release 1.1 RTL (merge ``1fd5e5f``, the add path of ``74d9dec`` and the
partition of ``6858620``) the same run gives ``FIGURE a0_committed_permille
1207``. A1 stays within its rate, and it sends nothing while the STQ is full.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ringlet
     - A0 / committed, own shaper
     - per mille
     - A0 / committed, full STQ
     - per mille
   * - 0
     - 1001 / 648
     - 1544
     - 768 / 398
     - 1929
   * - 1
     - 1024 / 648
     - 1580
     - 691 / 398
     - 1736
   * - 2
     - 2029 / 1680
     - 1207
     - 1536 / 1180
     - 1301
   * - 3
     - 738 / 325
     - 2270
     - 538 / 153
     - 3516

Every committed-rate check of the run passes there. The run still failed, on
the congestion window before it, because ringlet 1 added 2368 bytes in 2500
clocks against the 95% that the run asks: consecutive add frames of one region
left 2 or 3 idle bytes between them. The add buffer then held a descriptor
until three data words were fetched and a frame's first data word until it
had twelve credits, and the partition started a frame with few words staged.
The RTL at the freeze sends a descriptor once its length word is read, and
the partition starts an add frame with eight data words staged (commits
``50edfbe`` and ``0450d07``). With it (run mac-cm-11) the run passes,
ringlet 1 adds 2432 bytes in the congestion window as on release 1.0.1, and
the figure is 1205:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ringlet
     - A0 / committed, own shaper
     - per mille
     - A0 / committed, full STQ
     - per mille
   * - 0
     - 1003 / 648
     - 1547
     - 768 / 398
     - 1929
   * - 1
     - 1024 / 648
     - 1580
     - 768 / 398
     - 1929
   * - 2
     - 2026 / 1680
     - 1205
     - 1495 / 1180
     - 1266
   * - 3
     - 735 / 325
     - 2261
     - 538 / 153
     - 3516

What is not checked
===================

* The derivation assumes the partition's rate width of 24. The bench does not
  run another width.
* Only one A0 frame length (128 bytes) and one pair of shaper limits are run,
  and the STQ is held full by classes B and C transit alone.
* The run does not check that A1 sends nothing while the STQ is at full, only
  that it stays within its rate. On this RTL it sent nothing.
* A0 transit and fairness frames also go ahead of A0 adds. Fairness frames
  were on the line, A0 transit was not.
