=============================
Release 1.1 layout to routing
=============================

Both levels of release 1.1 were taken from their placed databases through
clock trees, routing and GDS with the thread count fixed at four, as a clean
clone builds them. The flow is fast here: a partition stage takes under a
minute and the whole top under four, so each idea below was judged on a full
run to the final database and then read by sign-off's slack and electrical
checks (``signoff run --only slack,electrical``, each with its own output).

Routing trials on the freeze netlists
=====================================

Run ringlet-route-trial-11 routed the partition from its clock-tree database
with no overflow (78% of capacity in its tightest gcell), no DRC and no
antenna violation, and a final setup slack of +2.42 ns in the flow's
extraction.

The top did not pass its route gate. Global routing ended with one gcell edge
over capacity, so the gate refused detailed routing (mac-route-trial-11):

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_00754_ net:_00755_ net:_22391_ net:clknet_leaf_0_ring_clk
       comment: capacity:5 usage:6 congestion:1
       bbox = (1483.2000, 3088.8000) - (1490.4000, 3096.0000) on Layer -

The edge lies right below the clock pins of ``u_ringlet3``: ``core_clk``,
``ring_clk`` and ``tx_clk`` stand two tracks apart on Metal2, and the
``ring_clk`` leaf net keeps the tree's double spacing. A lower Metal2
adjustment (0.10 for 0.15) left the same edge at capacity 5, so the edge is
set by the pins, not by the adjustment. A placement blockage of 20 by 16 um
under each partition's clock pins (mac-route-trial-11b) moved the same
overflow to ``u_ringlet1``, since the three clock nets alone needed six
tracks there. With the default rule on the four leaf nets into the
partitions (``flow/rpr_mac/cts.tcl``, mac-route-trial-11c) the top routed
with no overflow and no DRC. The blockage was dropped again.

The ECO stage
=============

The routed databases now pass through ``flow/lib/eco.tcl`` before the final
stage. It extracts the routed layout, repairs slew and load with a 15%
margin, setup and hold (hold in shift mode too), takes the wires off only the
nets whose cells were added, resized or moved, and routes those again. A
scratch run with a setup margin of 0.9 ns showed the mechanics on the routed
top: 1,461 nets touched, 411 rewired, setup from +0.625 to +0.887 ns in the
flow's extraction, no DRC, no antenna violation, in 28 s.

Sign-off's readings drove its margins:

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - run
     - RTL, flow
     - partition setup / hold (ns)
     - top setup / hold (ns), electrical
   * - layout-11a
     - ``cc736ad``, ECO without repair_design
     - +2.376 / +0.039 (shift, ``oos_req``)
     - +0.239 / +0.103, one pin at 330.4 fF of 300
   * - layout-11c
     - repair_design and shift hold in the ECO
     - +2.376 / +0.039
     - -0.274 / +0.092, pass
   * - layout-11d
     - top setup margin 0.6 ns, hold margin 0.1 ns
     - +2.376 / +0.039
     - +0.435 / +0.146, pass
   * - layout-11e
     - ``82dc40f``
     - +2.376 / +0.039
     - +0.159 / +0.131, pass

The capacitance miss was a clock gate's enable net: ``cts.tcl`` moves each
partition's gates to the spine, and the enable wire from the gate's register
then ran 1.4 mm on TopMetal1 from an ``inv_1``. The flow's extraction read
295 fF, under the cell's 300 fF, and sign-off's slow corner scales
capacitance by 1.12. The setup miss of layout-11c was an SRAM data path,
``u_axis_in.rd_ptr_q[4]`` to ``g_add[2].u_add_buf.u_sram`` ``A_DIN[8]``,
with an ``inv_1`` driving 220 fF: sign-off read -0.274 ns where the flow read
+0.293 ns, so the top's setup margin in the ECO is 0.6 ns.

The partition's worst hold, +0.039 ns in shift mode at the fast corner from
``oos_req`` to its first synchronizer stage, stayed: the flow reads +0.06 ns
there, and the ECO's hold repair at 0.1 ns did not buffer the port's path.
It is positive and listed as a thin margin.

Other faults found on the way
=============================

* The first whole partition run could not read the final netlist: each
  spare's tie cell and its net had one name (``spare_add_000_inv_tie``),
  which Verilog can't hold. The nets are now ``spare_..._low``.
* The crossing check found the new transmit-reset synchronizer in the core
  clock unlisted. It is listed as a reset crossing with its reason.
* The partition's feed points had been written for release 1.0.1's die and
  stopped at x = 2496 um. ``make feed-points`` now writes both levels' points
  from the top's routed DEF, the partition's from the vias on its own
  TopMetal1 straps of the copy whose feeds stop furthest from an edge. The
  first version also took vias that land on no strap of the net, which the
  IR check refused.

Not done here: the ECO found nothing to mend below its margins at the
partition beyond 16 to 28 rewired nets, and no metal-only change was tried.

Whole runs before the release
=============================

``make signoff`` in a clean clone of ``6550aeb`` (runs ringlet-signoff-11a
and mac-signoff-11a) ended ``SIGNOFF PASS`` at both levels, but two of the
project's own checks failed on it:

* Clock targets: ``tx_clk`` read 0.83 ns of skew and 2.70 ns of insertion at
  the slow corner, against 0.5 and 4.6 ns. The earliest sink was an STQ SRAM
  in ``u_ringlet0`` and the latest the top's ``u_clkrst.g_part[0].tx_count_q[2]``.
  The tree builder reaches the top's 34 ``tx_clk`` registers, which the
  placer spreads from x = 450 um to 2530 um along the partitions' south
  edges, through a chain that runs 700 um west of the spine and back, and
  the trim in ``flow/rpr_mac/route.tcl`` had taken out the chain's first
  single-load buffers: the strong drivers of that wire. A ``buf_1`` was left
  to drive it (0.54 ns, slew 0.64 ns), so the registers stayed at 2.68 ns in
  the flow's extraction. The trim now sizes up a weak buffer on a long wire
  or takes out a delay buffer whose load sits beside it, one step at a time,
  timed again on fresh global routes after each (``1b0a528``). On the top it
  took out four delay buffers, from 2.553 to 2.113 ns at global route, and
  the registers arrive at 1.981 ns in the final stage's extraction. The flat
  check on the work tree's runs of ``1b0a528`` (ringlet-signoff-w11 and
  mac-signoff-w11, ``build/so-ringlet`` and ``build/so-mac``) then read
  0.44 ns of skew and 2.28 ns of insertion at the slow corner, set by the
  partition's own sinks (an STQ SRAM of ``u_ringlet0`` to a fairness counter
  of ``u_ringlet3``). The top's setup and hold did not change in the final
  report.
* Clock stop and restart: ringlet 0's out-of-service cycle in ``+test=oos
  +seed=4`` read 523 periods to forward again, against 512. The bench queued
  the frame due 512 periods after the restart only after the register reads
  that follow the restart, and that frame reached the pins 11 periods late;
  no other transit frame was offered before it. The rule (design review,
  DR-7) forwards every frame whose first byte reaches the pins 512 or more
  periods after the restart, so the bench now queues that frame at the
  restart, and a quick cycle without the restart checks offers one short
  transit frame at 512 periods (``2c129e1``). Seeds 1 to 30 of
  ``+test=oos`` and ``+test=clock_stop`` then read at most 512 periods on
  every row and all pass. The top's mutant check on the changed bench still
  catches 26 of 30 and 19 of 20 (mac-signoff-w11).
