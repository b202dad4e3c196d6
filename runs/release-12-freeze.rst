==========================
Release 1.2 at RTL freeze
==========================

The release 1.2 RTL is every planned bank behind its clock gates, at both
levels, with the frozen benches of release 1.1 passing unchanged. These runs
were made on the freeze RTL (``14c8092``, with the layout settings of
``67d6251``), each sign-off run with its own output folder and the
thread count fixed at four.

Function
========

.. code-block:: text

   rpr_ringlet  PASS  bench     18 of 18 items passed        (ringlet-bench-12)
                PASS  coverage  3 of 3 items passed           lines 98.1%, branches 95.8%
   rpr_mac      PASS  bench     21 of 21 items passed        (mac-bench-12)
                PASS  coverage  3 of 3 items passed           lines 98.1%, branches 96.3%
   figures: bench_line_permille=1000 bench_client_burst_permille=1000
            bench_classa_latency_cycles=24 bench_a0_committed_permille=1205 (top), 1184 (partition)

Every run of the partition's own bench, the fairness bench and the top's
bench passes, with the same figures as release 1.1.

Mutants (runs ringlet-mutants-12 and mac-mutants-12, both at their bars):

.. code-block:: text

   rpr_ringlet  PASS  mutants  26 of 30, 18 of 20   survivors 10, 15, 21, 31; control 93
                note: all: set aside by rule, without proof, and redrawn: 17
   rpr_mac      PASS  mutants  26 of 30, 16 of 20   survivors 19, 21, 22, 29; control 95, 101, 106, 109

* Partition 15, 21, 31 and control 93 are release 1.1's survivors 14, 20,
  28 and 92 under new numbers, with their reasons in
  ``runs/ringlet-mutants-11.rst``.
* Partition 10 inverts the test enable of one gate of the receive
  configuration's ring-side word, which then loads the ring's register value
  in every ring clock. The domain takes the word only at a load's answer,
  after the ring has stopped changing it for that load, and a later write
  starts another load, so we found no sequence at the pins that shows it.
  We have not proved that none exists.
* Top 19 is the gate enable of one largest-frame setting inverted, so that
  setting loads while its ringlet is in service. The interface has a
  MAX_LEN_A1 write in service take effect only at the next restart, which the
  frozen bench never tries.
* Top 22 drops bit 0 from the compare that enables a partition's transmit
  frame count, so that count misses every increment that changes only bit
  0, which the top's bench does not read closely enough. Top 101 (the
  receive buffer's pending-word store of ringlet 2) and 95 and 106 (the
  enable of a partition's add-rate filter step) also need better tests.
* The additions for 19, 22, 95, 101 and 106 are written as a patch beside
  the frozen bench (``tb/additions/rpr_mac_tb-survivors.patch``, not
  applied), with its note. Each changed run fails with its mutant applied by
  hand to a scratch copy of the RTL and passes on the freeze RTL; the
  sign-off's own mutant run has not been repeated with the patch.
* Top 21, 29 and control 109 are in logic that release 1.2 did not change
  (the crossing link's clear, a constant of the transit abort entry and the
  one-byte add frame, which the bench never sends).

Logic (runs ringlet-logic-12 on the partition's tree-stage DEF and
mac-logic-12 on the top's placed DEF, ``-D stage=...``):

.. code-block:: text

   rpr_ringlet  PASS structure 6 of 6, PASS equiv 6 of 6, PASS crossings 11 of 11, PASS rtl 6 of 6
   rpr_mac      PASS structure 6 of 6, PASS equiv 6 of 6, PASS crossings 12 of 12, PASS rtl 6 of 6
   equiv-rpr_ringlet (global netlist): Verdict: EQUIVALENT (exit 0) ... mode settled,
       registers free, scan_en=0, boxes compared at their pins alone: 3

The crossing check accepts every FIFO word and configuration word gated in
its writing domain under the existing qualified entries, with no new entry.

Own checks: the four-state reset run passes on the RTL and synthesized
netlists of both levels (every control output known), and the scan shift
flushes every chain intact, 4 of 4 in the partition's tree-stage netlist and
20 of 20 in the top's placed netlist with the partitions'.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - level
     - logic cells 1.1
     - logic cells 1.2
     - registers
     - clock gates 1.1 / 1.2
   * - ``rpr_ringlet``
     - 30,864
     - 21,677
     - 7,124
     - 1 / 820
   * - ``rpr_mac``, own cells
     - 38,236
     - 33,654
     - 9,641
     - 44 / 625

The gates replace the hold multiplexers, so logic falls by 30% at the
partition and 12% at the top. The cells by unit are in the plan (runs
ringlet-size-12 and mac-size-12).

Placement and clock trees
=========================

The partition placed in release 1.1's outline stood at 47.8%, so its outline
was derived again (the plan, "Release 1.2 outlines"): 2538.72 by 650 um,
placed at 51.7% after global placement and 52.6% after legal placement.
The top follows at 2614.08 by 3810.48 um, with channels of 37.96 um, its own
cells at 39.5% of their core. Both floorplan checks, both pin-order checks
against release 1.1's order, the placed checks and both early sign-off runs
pass:

.. code-block:: text

   rpr_ringlet (global.def)  PASS lock, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23
   rpr_mac (place.def)       PASS lock, exceptions 3 of 3, constrained 19 of 19, sdc 26 of 26
   FLOORPLAN PASS (both), PIN ORDER PASS (171 and 328 pins)

.. image:: ../doc/images/rpr_mac_place_12.png
   :width: 300

The placed top of release 1.2 (run mac-place-12, ``make
doc/images/rpr_mac_place_12.png``): the four narrower partitions stacked
south to north over the top's band of six SRAMs between its logic bands.

Placed worst setup slack at the slow corner, with scan, gates, OCV and the
limits' uncertainty, ideal clocks (ns, share of the period in brackets);
paths to the gates' enable pins are in their clock's figure:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - clock
     - ``rpr_ringlet``, func / shift
     - ``rpr_mac``, func / shift
   * - ``core_clk``
     - +2.75 (31.6%) / +13.78
     - +0.71 (8.2%) / +15.42
   * - ``tx_clk``
     - +4.12 (32.0%) / +17.35
     - +1.87 (14.5%) / +14.63
   * - ``rx_clk`` (top: ``rN_rx_clk``)
     - +4.60 (35.8%) / +17.36
     - +2.10 or more / +14.85 or more
   * - ``ring_clk``
     - +15.72 / +11.72
     - +12.57 / +12.57
   * - forwarded transmit clocks
     - +5.27 / not timed in shift
     - +3.57 or more / +15.70

The partition's clock-tree stage (the flow's estimate after repair) has
``core_clk`` +2.65, ``tx_clk`` +3.56, ``rx_clk`` +4.52 and ``ring_clk``
+14.91 ns, and hold +0.10 ns or more on every clock. Its clock arrivals
(``make clock-spread-rpr_ringlet``, slow, placement parasitics, no
derates):

.. code-block:: text

   clock      sinks     count    early     late   spread
   core_clk   gated      1500    0.990    1.037    0.047
   core_clk   all        1803    0.988    1.037    0.049
   tx_clk     gated      2491    1.175    1.254    0.079
   tx_clk     all        3241    1.174    1.254    0.080
   rx_clk     gated      1024    0.908    0.949    0.040
   rx_clk     all        1196    0.908    0.949    0.040
   ring_clk   gated       764    1.057    1.138    0.081
   ring_clk   all         884    1.057    1.138    0.081

The flat skew and insertion across both levels need the routed layouts.

Power
=====

Estimate at the clock-tree stage (``scripts/power_estimate.tcl``): the
database with wires estimated from the placement, typical corner, and the
activity of the sign-off's power check on the trial route below. The same
method on release 1.1's tree stage with its own sign-off activity gives
32.38 mW for the partition and 45.58 mW for the top's own cells, against the
signed-off 31.53 and 44.82 mW, so it reads about 2 to 3% high. Estimates:

.. code-block:: text

   rpr_ringlet  tree 5.270  gates 1.119  registers 6.106  logic 0.980  macros 0.180  total 13.655 mW
   rpr_mac own  tree 11.210 gates 1.064  registers 15.443 logic 1.165  macros 0.805  total 29.687 mW
   rpr_mac      29.687 + 4 x 13.655 = 84.3 mW

Trial route (run trial-route-12): a clone of the freeze was taken through
routing and GDS, and the sign-off's power check alone ran on it. It is not a
sign-off: no other check ran on that layout.

.. code-block:: text

   rpr_ringlet  PASS  power  6 of 6 items passed   figures: power_mw=13.117
   rpr_mac      PASS  power  9 of 9 items passed   figures: power_mw=29.126 (own cells)

   partition, by group (make power-breakdown on the trial runs):
   clock tree buffers and wire   4.800   clock gates 1.112   register clock pins 4.364
   register data and outputs     1.731   combinational 0.920 SRAM macros 0.180   leakage 0.009

Against the goals of 26.8 and 145.3 mW the partition estimate is 49% below
its goal and the block's (84.3 mW) 42% below. Register data power rose from
0.50 to 1.73 mW at the partition: without the hold multiplexers a flop's data
input follows its next value while its clock is stopped.

Bench time
==========

The gates cost the simulator far more than we planned. On a quiet machine
the top's twelve runs took 248 s in all as the sign-off counts them, against
under 40 s for release 1.1 on the same machine (14.0 s in its record);
``+test=workload`` alone takes 14.96 s against 1.16 s. A profile of
``+test=latency`` puts 70% of the time in the simulator's trigger
evaluation, which grows with the number of gated clocks: the top's bench
holds 3,905 gates (820 in each partition and 625 in the top), against 48 in
release 1.1. The mutant runs took 1264 s (partition) and 1452 s
(top). This misses the sign-off's 40 s guidance and is open. The remedy we
see is fewer, wider gates (one gate for each bank with a buffered sub-tree,
which the trial tree showed balanced, and one gate for a whole FIFO where
its push duty is low), which costs a new trial tree and a new placement.
