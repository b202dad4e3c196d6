==========================
Top placement, release 1.1
==========================

The top's die follows from the partition's abstract and its own synthesized
cell area. With the 2724.96 um partition and the release 1.1 RTL (commit
``74d9dec`` on its branch, 40,540 cells in synthesis) the floorplan gave::

    floorplan: die 2800.32 x 3795.36 um, south band 317.52, north band 317.52, partition pitch 687.96

The die is 151.2 um wider and 37.8 um lower than release 1.0.1's. The bands
are lower because the wider core holds the same band area. The pins of
release 1.0.1 keep their edges and order, and ``s_axis_send[15:12]`` follow
``s_axis_tvalid`` at 982.08 um to 984.96 um. 480 spares stand in eight
clusters, 240 in each band.

The first placement (mac-place-11a) took the partition's views from its
placement stage and missed by far on every path out of a partition, up to
-15.52 ns. Its worst paths have no logic at the top. The placed partition has
no clock tree, so the view's clock pin carries the capacitance of every flop
of that clock, the ideal clock net at the top gives it a slew of 96 ns, and
the view's clock-to-output at that slew is 10 to 25 ns::

    96.28    0.00    0.00 ^ u_ringlet2/tx_clk (rpr_ringlet)
     0.09   23.87   23.87 ^ u_ringlet2/tx_idle (rpr_ringlet)
                   -15.52   slack (VIOLATED)

The RTL of release 1.0.1 shows the same with such views (mac-spares-101,
``tx_clk`` -10.70 ns). With views written from the partition's clock-tree
stage (ringlet-cts-11) the same placement flow met every clock with at least
7.8% of its period to spare (mac-place-11). The paths that missed are the
partition's ``tx_idle`` (from ``u_tx.u_tx_sel.tx_idle_q``) into the top's idle
synchronizer ``u_clkrst.g_part[N].u_sync_idle``, ``txd`` and ``tx_ctl`` (from
``u_tx.u_tx_if``) to the ringlet ports, and the last flops of the partitions'
core and transmit chains to the top's ``scan_out`` ports in the functional
mode. None has logic at the top beyond port buffers and repair inverters.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 10 42

   * - run
     - partition views
     - area (um²)
     - util
     - placed WNS, func (ns)
   * - mac-spares-101
     - 1.0.1 RTL, placement
     - 962,049
     - 39.2%
     - ``core_clk`` -1.64, ``tx_clk`` -10.70, path delay -9.72
   * - mac-place-11a
     - placement
     - 960,204
     - 37.9%
     - ``core_clk`` -2.15, ``tx_clk`` -12.14, ``rN_tx_clk`` -8.15, path delay
       -15.52
   * - mac-place-11
     - clock tree
     - 958,575
     - 37.9%
     - ``core_clk`` +0.68, ``tx_clk`` +2.00, ``rN_rx_clk`` +2.15,
       ``rN_tx_clk`` +3.39, ``ring_clk`` +11.53, path delay +3.45, recovery
       +1.32

In mac-place-11 the worst ``core_clk`` path runs from
``u_rcv_buf.dp_valid_q[0]`` into a receive bank's SRAM (+0.68 ns of 8.695 ns).
Shift mode has +11.53 ns or more of 40 ns on every clock. Placed hold is
-0.46 ns on ``core_clk`` with ideal clocks into the SRAM data pins, which the
clock tree stage repairs. The top floorplan check (on the placed DEF), the
placed checks and the pin order check pass.

The early sign-off ended SIGNOFF PARTIAL with sdc 26 of 26, constrained 19 of
19 and exceptions 3 of 3 passed on the placed DEFs of mac-place-11a
(``build/so-early-mac-11``) and mac-place-11
(``build/so-early-mac-11-ctsviews``), and on mac-spares-101's global DEF. The
top was not taken through its clock tree or routed, and its sign-off
configuration's feed points still follow the die of release 1.0.1.
