=====================
Ringlet line's region
=====================

The run ``+test=line_region +seed=2`` of the partition's boundary bench puts
a 1616-byte add frame of one region on the line, and at its first byte on
``txd`` queues two frames of 808 to 1616 bytes of every class of the other
regions. The bench then sends words as the top does, one a core clock within
the credits of each region, serving the line's region first. The line's
region is the region of the latest ``add_credit`` pulse (the lowest of
several in one cycle), region 0 after reset and while the add stream is
stopped. No add frame may end with the abort code, and every frame must
arrive whole and in order, as the wire checker requires in every run.

Release 1.0.1
=============

On the RTL of release 1.0.1 (commit ``3bcd0d4``) the three regions A, B and
C each had their long frame on the line in turn, and the run passed.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - region on the line
     - other regions' words during it
     - of them while it held a credit
     - other regions' credit pulses
     - aborts
   * - A (class A0)
     - 38
     - 0
     - 6
     - 0
   * - B
     - 38
     - 6
     - 6
     - 0
   * - C
     - 38
     - 5
     - 6
     - 0

The other regions send 16 words each against their grants, and then three
more each as the transmitter takes their heads (descriptor and two data
words) while the long frame is on the line. These pulses name another region
as the line's for a cycle or two, and the few words sent then are the ones
counted in the third column. The long frame never came near running dry.

Release 1.1
===========

On the merged release 1.1 RTL the four regions A0, A1, B and C each had
their long frame on the line in turn, and the run passed with no abort. With
three other regions they sent 57 words during the long frame (38 while C was
on the line, one class's frames having left before), and 0 to 12 of them
while the line's region held a credit.

The same order starved a frame elsewhere. In the resets and out-of-service
runs, a class C frame that starts right after a transmit reset, with two
data words staged, is passed over while A0 spends its 16 fresh grants, and
ends with the abort code. The partition keeps to its rule there, so the bench
counted such aborts in those runs and failed them only in this run and in
the A0 run.

The conflict was settled in the design: an add frame now starts only with
eight of its data words staged (all of a shorter one), which lasts 23 core
clocks, long enough for the top to name the region from its first freed
entries and feed it. Twelve words were tried first and passed this bench,
but the top's bench then lost line rate (994 per mille), because a region on
the line keeps only about eight words staged, so a next frame of the same
region waited two or three clocks for its twelfth. The same change stopped a late word of a dry frame from
being taken into a slot in the clock that the frame ran dry, which had sent
the next class C frame of ``+test=resets +seed=9`` with a word of the aborted
one before its own bytes. With both, the bench fails every add abort again
outside the cases that the specification allows, and the twelve own runs
pass, as do the unlisted seeds that had shown the starvation (resets 1, 2, 4,
11, 12, 13 and 14, out of service 3, 5, 7, 9, 10 and 11). The unlisted
``+test=line_region +seed=4`` fails: its last A1 frame, held by its shaper at
1/8 with the credit at -338 bytes, is not sent within the run's 200 us drain.
The partition keeps to its rules there, and the listed seed passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - release 1.1 RTL as first written
     - with the eight-word start
   * - ``+test=resets +seed=9``
     - fails, leaked word in the next frame
     - passes
   * - resets 1 and 4, out of service 3, 5 and 7
     - just-started frames aborted
     - pass, with every abort failed
   * - ``+test=a0_held``, ``+test=line_region``
     - pass, figure 1213
     - pass, figure 1184

Not checked
===========

At the partition's pins the starvation of the design review's DR-14 cannot
arise with three regions, because a region whose frame is not on the line
stops after 16 words. The run checks the credit loop and the line's-region
rule under the heaviest interleaving the pins allow, not the top's add
buffer. Frame lengths below 808 bytes for the other regions, and a line's
region that changes inside a burst of pulses, were not tried.
