========================
Ringlet first placement
========================

Runs ringlet-r1 (global placement) and ringlet-r2 (detailed placement) were
the first placements of the partition, in the planned outline of 2440 um by
650 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ringlet-r1
     - ringlet-r2
   * - standard-cell area
     - 621,396 um²
     - 627,258 um²
   * - utilization
     - 52.9%
     - 53.4%
   * - cells
     - 32,668
     - 33,645
   * - WNS core / tx / rx / ring
     - +2.10 / +2.64 / +4.80 / +15.72
     - +1.97 / +2.04 / +4.49 / +15.22
   * - hold, ideal clocks
     - -0.55 tx
     - -0.56 tx

Timing met on every clock with at least 2 ns to spare. The hold miss is into
the SRAM data pins with ideal clocks, which the repair after the clock tree
removes (+0.10 ns in ringlet-r6).

The outline did not hold 52%. We took the width from ringlet-r2's placed area
at 52%, which gave 2476.8 um at the same height of 650 um, and used it from
ringlet-r3 on.
