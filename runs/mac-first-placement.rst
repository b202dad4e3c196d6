===================
Mac first placement
===================

The first placements of the top used a stand-in abstract for the partition
(2440 um by 650 um, no timing), so paths into the partitions were not timed.

Floorplan (mac-floorplan)
=========================

The two logic bands are derived from the netlist's cell area times 1.30 (scan
swap, tree and repair cells) over 55%, half south and half north of the SRAM
rows, 389.34 um each. With partitions at a 687.96 um pitch the die became
2515.20 um by 3939.00 um, not the planned 2.5 mm by 3.5 mm, because the top's
logic is 3.5 times its estimate. Timing before placement was -3.60 ns on
``core_clk`` (TNS -800.0 ns), which placement was expected to change.

Repair after global placement (mac-global1 to mac-global3)
==========================================================

In mac-global1 the worst ``core_clk`` paths ran through weak gates driving
long wires in ``g_add[0].u_add_buf``: a ``nor2_1`` on 0.12 pF with a 1.48 ns
slew, an ``o21ai_1`` at a 1.79 ns slew, and a 0.78 pF load on
``u_ring_master.reject_hold_q[14]``. We added design repair after global
placement (mac-global2).

The misses left in mac-global2 were all in ``g_add[0]``, whose SRAM is at the
east end of the lower row, and in ``u_axis_in``, whose logic straddles the
SRAM rows. The same logic in ``g_add[1]`` to ``g_add[3]`` met. We added setup
repair after design repair (mac-global3).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - mac-floorplan
     - mac-global1
     - mac-global2
     - mac-global3
   * - WNS ``core_clk``
     - -3.60 ns
     - -1.69 ns
     - -1.29 ns
     - +0.33 ns
   * - TNS ``core_clk``
     - -800.0 ns
     - -37.5 ns
     - -25.5 ns
     - 0
   * - WNS asynchronous
     - -6.69 ns
     - +1.33 ns
     - -0.14 ns
     - +1.48 ns
   * - hold, ideal clocks
     - -0.65 ns
     - -0.53 ns
     - -0.53 ns
     - -0.54 ns
   * - cells
     - 47,205
     - 54,017
     - 56,175
     - 55,439
   * - utilization
     - 37.9%
     - 39.7%
     - 40.4%
     - 40.1%

Hold misses only into the SRAM data pins with ideal clocks (the SRAMs' hold
of about 1 ns), which waits for the clock tree. In mac-global3 ``ring_clk``
had +18.14 ns and ``tx_clk`` +9.64 ns.

Not run here: clock tree, routing, partition paths, shift mode and the fast
corner.
