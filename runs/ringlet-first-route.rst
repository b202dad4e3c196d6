====================
Ringlet first route
====================

Run ringlet-r6 was the first routed partition, at 2476.8 um by 650 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - ringlet-r6
   * - WNS core / tx / rx / ring
     - +1.98 / +1.99 / +4.92 / +16.83 ns
   * - hold
     - +0.10 ns (tx)
   * - global route overflow
     - 0 tracks, 23% of Metal2 to Metal5 used
   * - standard-cell area, utilization
     - 645,279 um², 53.9%
   * - cells
     - 34,797

Detailed routing left 17 antenna violations, and 22 after a second try. We
added antenna repair and a second detailed route, which leave 0. The flow now
does both on every run.

The sign-off of this database is in ``ringlet-signoff-layout.rst``.
