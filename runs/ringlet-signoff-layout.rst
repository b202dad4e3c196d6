=======================
Ringlet sign-off layout
=======================

Sign-off was run four times on routed partitions. The layout checks are
slack, clocks, electrical, sdc, constrained, exceptions, placement, macros,
grid, routing, antenna and crossings, and the deck checks are drc and lvs.

Shift-mode hold (ringlet-r6)
============================

The first sign-off on ringlet-r6 failed hold in shift mode at all three
corners. The worst was -0.063 ns at the slow corner, from ``request_q`` of the
transmit status snapshot into the first stage of its synchronizer. The shift
constraints timed the functional crossings as synchronous paths. They now
carry the same max-delay and no-hold exceptions as the functional mode, and
all 12 layout checks then passed with setup slack 2.124 ns and hold slack
0.043 ns.

Decks (ringlet-r11, sign-off "layout2")
=======================================

Run ringlet-r11 (2555.52 um wide) was taken through both sets. drc passed 3
of 3 in 31 minutes, and lvs 11 of 11 with the SRAMs as the kit's black boxes.
Its timing, electrical and crossing faults were the same as in ringlet-r17.

Recovery on ``ring_rst_n`` (ringlet-r17, sign-off "layout3")
=============================================================

The RTL had gained the reset synchronizer of the configuration load's answer
flops, which ``ring_rst_n`` resets. Sign-off failed three checks::

  fail recovery/func/slow_1p08V_125C: -8.2452 ns (at least 0), ring_rst_n to
       u_ring_node.u_core_load.u_answer_rst.stage1_q$_DFF_PN0_/RESET_B;
       6 of 3196 endpoints miss, by 33.59 ns in all
  fail removal/shift/fast_1p32V_m40C: -0.001448 ns (at least 0), rx_rst_n to
       u_rx_reset.stage2_q
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_rst_n
  fail unlisted/func: 9 crossings with no [[crossing]] entry: ring_rst_n
       (ring_clk) to u_ring_node.u_core_load.u_answer_rst.stage2_q (core_clk), ...

The recovery miss came from the 16 ns ring input delay against the 8.695 ns
clock-to-clock bound, where ``ring_rst_n`` enters a synchronizer in each
domain clock. The port buffer on ``rx_rst_n`` had been removed by a repair,
and the removal miss followed from it.

The fixes were a 20 ns port-to-domain bound on ``ring_rst_n``, the port
buffers kept out of repair, and crossing entries for the answer synchronizer
and the reset bringing ``ring_rst_n`` into each domain.

All checks pass (ringlet-r20, sign-off "layout4" and "decks")
==============================================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ringlet-r17 (layout3)
     - ringlet-r20 (layout4)
   * - layout checks passed
     - 9 of 12
     - 12 of 12
   * - recovery, slow corner
     - -8.25 ns
     - met
   * - setup slack
     - not recorded
     - 1.952 ns
   * - hold slack
     - not recorded
     - 0.033 ns
   * - forwarded clock budget
     - not recorded
     - +4.56 ns

The deck run on ringlet-r20's GDS passed drc 3 of 3 in 29 minutes and lvs 11
of 11. The SRAMs were not checked inside, and density was not checked.

Not run in sign-off: lock, design, bench, coverage, mutants, gate
simulation, size, equivalence, power, IR drop, corners, parasitics and the
record. Run ringlet-r21 has newer RTL and has not been through sign-off.
