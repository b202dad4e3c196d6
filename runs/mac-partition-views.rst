========================
Mac with partition views
========================

From mac-global6 on, the top was placed with the routed partition's own
views (outline 2476.8 um by 650 um and its slow Liberty), so paths into the
partitions are timed.

Real views (mac-global6, mac-place1)
====================================

Run mac-global6 placed a die of 2552.16 um by 3946.56 um, with bands of
393.12 um and partitions at a 687.96 um pitch. Every setup group met with TNS
0, ``core_clk`` at +0.65 ns and the asynchronous group at +0.48 ns. The timer
then listed ``scan_in[16..19]`` and ``scan_out[16..19]`` without delays,
because the top's own chains end on ports that a chain's first flop still
checks in the functional mode. The functional constraints now time all 20
chains at half their clock's period, and early sign-off passed lock,
exceptions (3 of 3), constrained (19 of 19) and sdc (26 of 26).

Run mac-place1 added port buffers, design repair, legal placement and setup
repair. All setup groups met, ``core_clk`` at +0.91 ns, and the placement and
power grid checks passed.

Ring reset into the partitions (mac-place2, mac-place3)
=======================================================

After the partition views were rebuilt, mac-place2 missed on five clocks, one
endpoint each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - group
     - WNS
   * - ``r0_rx_clk`` to ``r3_rx_clk``
     - -2.13, -1.89, -1.97, -2.33 ns
   * - ``tx_clk``
     - -2.06 ns
   * - TNS
     - -7.24 ns

The paths ran from ``u_clkrst.u_ring_rst.stage2_q`` in ``ring_clk`` to
``u_ringletN/ring_rst_n``, which the new partition Liberty checks against
``rx_clk`` and ``tx_clk``, because the ring reset now reaches the partition's
receive and transmit load handshakes. The functional constraints did not
bound that crossing, so the timer took the closest edges of the 40 ns and
12.86 ns clocks. We bounded ``ring_clk`` to ``tx_clk`` and to each receive
clock like every other crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - mac-place2
     - mac-place3
   * - WNS ``core_clk``
     - not recorded
     - +1.11 ns
   * - worst receive clock
     - -2.33 ns
     - +2.98 ns
   * - ``tx_clk``
     - -2.06 ns
     - +2.79 ns
   * - recovery
     - not recorded
     - +1.93 ns
   * - crossings (max delay)
     - not bounded
     - +1.86 ns

Hold on ``core_clk`` stayed at -0.52 ns with ideal clocks, into the SRAM
data pins.

Shift mode was timed only at global placement with the stand-in abstract,
where all setup met and 277 endpoints on the partitions' side were
unconstrained. It has not been run with the real views.
