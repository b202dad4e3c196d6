=============================
Release 1.1 at its RTL freeze
=============================

The RTL of release 1.1 is frozen at commit ``0450d07``. These runs judged it
on that RTL, each with an output folder of its own. The functional runs are
``signoff run ... --only bench,coverage,mutants``, the size runs ``--only
size``, and the early runs ``--early`` on the placed DEF. The layout runs are
the flow's stages through placement, the partition's also through its clock
tree for the views that the top's placement reads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what ran
   * - ringlet-cm-11
     - the partition's bench, coverage and mutants
   * - mac-cm-11
     - the top's bench, coverage and mutants at commit ``a76f967``, whose
       second resets run takes a two-period ``por_n``
   * - ringlet-mut-11b, mac-mut-11b
     - the mutant check again on the same draws, with the second round's
       tests (commits ``28055e6`` and ``4226e96``)
   * - ringlet-size-11, mac-size-11
     - the size check on each level's synthesized netlist
   * - ringlet-place-11b, ringlet-cts-11b
     - the partition through placement and its clock tree
   * - mac-place-11b
     - the top through placement, with views of ringlet-cts-11b
   * - ringlet-early-11, mac-early-11
     - the early sign-off on the two placed DEFs

Function
========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ringlet-cm-11
     - mac-cm-11
   * - bench items (own runs, extra benches, clocks)
     - 18 of 18 pass
     - 21 of 21 pass
   * - ``bench_a0_committed_permille`` (goal at least 1000)
     - 1184
     - 1205
   * - line rate, client bursts, class A transit
     - 
     - 1000, 1000 per mille, 24 periods
   * - lines / branches by the own bench
     - 97.8% / 95.3%
     - 97.5% / 95.0%
   * - mutants by the own bench, all / control
     - 27 of 30 / 17 of 20, then 28 of 30 / 19 of 20 with the second round
     - 26 of 30 / 17 of 20, then 27 of 30 / 18 of 20 with the second round

A second round after the freeze gave a better test for each survivor that
a pin can show, or the reason that none can (commits ``28055e6`` and
``4226e96``). The own benches then catch 28 of 30 and 19 of 20 at the
partition, and 27 of 30 and 18 of 20 at the top, on the same draws (runs
ringlet-mut-11b and mac-mut-11b, and again in the CI run on a fresh clone of
``4226e96``). Each new test
was seen to fail with its mutant and to pass on the design.

Partition survivors:

* 21, the ring node's load-answer reset synchronizer without its reset:
  caught. It shows only when a ring reset comes while ``tx_clk`` is stopped
  after an odd number of loads. The ring run now reads STATUS and a transmit
  register while the clock is stopped and flips the answer in every other
  trial (``STATUS 00000007, bit 2 should be clear``).
* 97, the core status snapshot no longer waiting for its round trip: caught.
  The receive runs read CORE_COPIED within two ring edges of the count's
  change, where the specification gives the old value.
* 109, the fairness transmit sum taken a phase early: caught. The fairness
  runs end with one class C frame whose aged add rate equals the unreserved
  rate exactly, which the specification does not call overload, so the next
  advertisement must be 0xFFFF (the mutant sends 0x000A).
* 14, the PTQ SRAM's read enable stuck at 1 during writes: no test, shown.
  A write then also loads the SRAM's output register, but the PTQ takes each
  read word at the edge where such a write would replace it.
* 28, the add limit's open flag also loaded at the transmit step: no test,
  shown. At that step it already equals the value loaded.
* 107, the copy replay's end term stuck at 0: no test, shown. The term needs
  a frame that ends on its decision word, at most 20 bytes, and every such
  frame is marked aborted.

Top survivors:

* 23, the ingress FIFO's count without its reset: caught in the first round.
  In the drawn netlist the count goes on counting while the core domain is
  held in reset and drains every queued beat there, so the second resets run
  takes its first ``por_n`` as a pulse of two core periods with the FIFO full
  of last beats (``+short_por_n``, commits ``1aec14a`` and ``a76f967``).
* 19, bit 0 of the region C staging's read pointer stuck in its first
  synchronizer stage on the write side: caught. The writer then drops a word
  pushed at 15 entries, which the top's four-word fetches never reached. The
  latency run now refills ringlet 3's class C staging to exactly 16 entries
  at each read-pointer place modulo 4 (``frame aborted after 35 bytes``).
* 92 (control), the A0 staging's dry flag stuck at 0: caught. The
  out-of-service runs take ringlet 0 out of service while a 512-byte A0 add
  is on the wire, and the frame must end with the abort code.
* 18, the partner-rate crossing's write-side clear: no test, shown. It
  differs only in a window that closes about 15 core clocks after a core
  reset request, while the top passes no ``peer_adv_*`` for 64.
* 30, bit 3 of the core-side copy of the local fair rate: no test, shown.
  The drawn change inverts the bit on the hold path only, so the value is
  right whenever ``fair_adv_valid`` is 1, which is the only time the top and
  the partner read it. The partition's rule that the rate holds between
  pulses is checked by the partition's own bench.
* 90 (control), the copy writer's abort entry: no test, shown at the
  specified clocks. It matters only when the 16-entry copy FIFO refuses an
  entry, and at 115 MHz it stays under 10 entries.
* 108 (control), the start test of a frame's last byte at length 0: no test,
  shown. The top never sends a descriptor under 24 bytes.
* 25, the transmit intake's state after a stripped frame: no test, partly
  shown. The only difference is a runt of one or two bytes right after a
  stripped frame while the hold buffer is full, which moves later entries by
  one transmit clock. The specification gives no timing for a backed-up
  transit path, so that this is invisible is likely, not shown.

Layout
======

.. image:: ../doc/images/rpr_mac_place.png
   :width: 420

The picture is the placed top of mac-place-11b (``make
doc/images/rpr_mac_place.png``): the four partitions stacked south to north,
the six SRAMs of the top between its south and north logic bands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - die (um)
     - 2724.96 x 650
     - 2800.32 x 3795.36
   * - placed utilization
     - 52.6% (52.0% at global placement)
     - 37.9% of the core less partitions and SRAMs
   * - worst setup slack, functional mode, slow corner, ideal clocks
     - core_clk +2.49, tx_clk +3.82, rx_clk +4.44, ring_clk +16.07,
       tx_clk_fwd +4.72 ns
     - core_clk +0.87, tx_clk +2.02, rN_rx_clk +2.34, rN_tx_clk +4.05,
       ring_clk +11.90 ns
   * - worst setup slack, shift mode
     - +12.07 ns of 40 (ring_clk)
     - +11.90 ns of 40 (ring_clk)
   * - spare cells
     - 360 in four regions
     - 480 in two bands
   * - pins of release 1.0.1 in order, pins added
     - pass, ``add_credit[3]``
     - pass, ``s_axis_send[15:12]``
   * - early sign-off
     - PARTIAL: lock, sdc 23, constrained 19, exceptions 3 passed
     - PARTIAL: lock, sdc 26, constrained 19, exceptions 3 passed

Every clock of both levels has more than 5% of its period to spare at
placement, the worst being the top's ``core_clk`` at 10.0%, into a receive
bank's SRAM. Placed hold is negative with ideal clocks (partition tx_clk
-0.55 ns, top core_clk -0.47 ns into SRAM data pins) and repaired by the
clock tree stage, which at the partition leaves +0.10 ns. The placed
partition is 0.1% over ringlet-place-11 in cell area, so the outline derived
from that run stands.

The top's twelve own runs take 49 s one after another on a quiet machine,
and 45 s as the sign-off counts them, over the 40 s that it advises. Release
1.0.1's bench took 36.6 s the same way on the same machine. The simulated
time grew only from 2,617 us to 2,689 us, so the rest is the design with four
regions, which simulates about 30% slower.

A probe of the second round found a likely fault of the partition, in
release 1.0.1 as well: the boundary bench's unlisted ``+test=receive +seed=28``
fails on the design. A copied frame cut by an idle right after its byte 19
(20 bytes in all) still leaves on ``rcv_*``, ending in an aborted word 0x0011,
where the interface specification ("Copied-frame stream") drops frames of 18
to 20 bytes. The decision entry in ``rlt_rx_parse`` is written before the
idle is seen. It was found after the freeze and is not fixed.

The project's own checks that need no routing were run on the same
databases: the four-state reset run passes on the RTL and the synthesized
netlist of both levels (``make check-xprop-rpr_ringlet check-xprop-rpr_mac``,
every control output known), and the scan shift passes through every chain
of the placed partition (4 chains, on its clock-tree netlist) and the placed
top (20 chains, with the partition's netlist), spares outside the chains
(``make check-scan-rpr_ringlet check-scan-rpr_mac``).

Not run: routing, extraction, the whole sign-off and the hand-off of release
1.1, and the top's clock tree.
