==============
Mac clock tree
==============

Run mac-cts1 built the top's clock trees with the stock tree builder
(clusters of 8, a skew bound of 0.3 ns), read the constraints again with
propagated clocks, and repaired setup and then hold with a 0.1 ns margin at
both corners.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - group
     - setup WNS
     - hold WNS
   * - ``core_clk``
     - +1.07 ns
     - +0.10 ns
   * - ``tx_clk``
     - +2.26 ns
     - +0.16 ns
   * - receive clocks, worst
     - +2.43 ns
     - +0.44 ns
   * - forwarded transmit clocks
     - +4.82 ns
     - +0.44 ns
   * - ``ring_clk``
     - +13.36 ns
     - +0.10 ns
   * - recovery and removal
     - +2.38 ns
     - +0.20 ns
   * - crossings
     - +2.27 ns
     - 

The SRAM data pin hold misses of the placed runs (-0.52 ns) are gone. The
tree added 1,647 buffers to ``core_clk`` for 9,299 sinks, which brought the
top to 59,158 cells at 40.4%.

Latency at the partitions' clock pins, slow corner, rise (min to max):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - pin
     - ``u_ringlet0``
     - ``u_ringlet1``
     - ``u_ringlet2``
     - ``u_ringlet3``
   * - ``core_clk``
     - 1.70 to 1.88
     - 1.70 to 1.87
     - 1.67 to 1.85
     - 1.65 to 1.82
   * - ``tx_clk``
     - 1.49 to 1.65
     - 1.50 to 1.66
     - 1.49 to 1.64
     - 1.47 to 1.63
   * - ``rx_clk``
     - 0.14 to 0.16
     - 0.14 to 0.15
     - 0.14 to 0.16
     - 0.14 to 0.15
   * - ``ring_clk``
     - 1.47 to 1.62
     - 1.42 to 1.57
     - 1.47 to 1.63
     - 1.62 to 1.79

The nearest and farthest partitions match within 50 ps on ``core_clk`` and
``tx_clk`` with the stock tree, so no hand-built spine has been made. The
largest skew figures (1.45 ns on core, 2.02 ns on tx, 1.95 ns on ring) are
between gate enables and the gate cells near the root, not between
registers. Timing through the partitions' own trees, routing and the fast
corner with parasitics were not run.
