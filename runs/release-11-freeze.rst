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
     - 27 of 30 / 17 of 20
     - 26 of 30 / 17 of 20

Survivors of the partition's draw, as the run names them. None was given a
new test in this round, because the bars are met, and their causes were not
read:

* 14: the PTQ SRAM wrapper's read enable stuck at 1 during writes.
* 21: the second stage of the ring node's load-answer reset synchronizer
  without its reset.
* 28 and 109: the phase test of the fairness add limit's step, stuck and
  inverted.
* 97: the core status snapshot's request stuck at 0 in its handshake.
* 107: the end condition of a copy replay stuck at 0.

Survivors of the top's draw. The sign-off proved one more mutant equivalent
itself.

* 23, the ingress FIFO's count without its reset, was caught in this round.
  In the drawn netlist the count goes on counting while the core domain is
  held in reset, and every queued beat is popped and dropped during the
  reset, so after a ``por_n`` of more than 28 core clocks the count and the
  pointers agree again. The resets runs now fill the FIFO with last beats
  before ``por_n`` (commit ``1aec14a``), and the second resets run takes that
  ``por_n`` as a pulse of two core periods (``+short_por_n``, commit
  ``a76f967``), after which the mutant loses a frame. Before that change the
  top caught 25 of 30 (runs of ``1aec14a``).
* 19: the first synchronizer stage of bit 0 of the region C staging FIFO's
  read pointer, stuck at 0 on the write side. It changes only the write
  side's full flag, which matters only when that staging holds 15 or 16
  entries; whether a run reaches that with the wrong bit was not read.
* 30: bit 3 of the local fair rate as ringlet 3 takes it into the core
  domain. It reaches the pins only in the partner's fairness frames, and the
  top's bench does not know the exact local rate to compare them with.
* 18: the clear of the partner-rate crossing's write link while it is down.
  Not read further.
* 25: the transmit intake's next state after PASS. Not read further.

Control logic: 17 of 20, survivors 90, 92 and 108, not read further.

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

The project's own checks that need no routing were run on the same
databases: the four-state reset run passes on the RTL and the synthesized
netlist of both levels (``make check-xprop-rpr_ringlet check-xprop-rpr_mac``,
every control output known), and the scan shift passes through every chain
of the placed partition (4 chains, on its clock-tree netlist) and the placed
top (20 chains, with the partition's netlist), spares outside the chains
(``make check-scan-rpr_ringlet check-scan-rpr_mac``).

Not run: routing, extraction, the whole sign-off and the hand-off of release
1.1, and the top's clock tree.
