=========================
Ringlet whole sign-off
=========================

Rebuild at ``RATE_WIDTH`` 24 (ringlet-r22 to ringlet-r24)
==========================================================

The RTL default of ``RATE_WIDTH`` had moved to 24, but the Makefile still
passed 32 to synthesis, so ringlet-r21 and its views carried the old width.
We dropped the override, and synthesis now takes the RTL's defaults as
sign-off does. Run ringlet-r22 gave 31,314 cells and 6,634 registers, down
from 32,073 cells and 6,806 registers.

Placed in the old outline, ringlet-r23 held 659,654 um² at 51.4%. At 52% that
gives a die 2573.76 um wide on the 0.48 um track pitch. In that outline
ringlet-r24 placed at 52.4% and passed the floorplan check.

Scan output ties (ringlet-r25 and ringlet-r26)
===============================================

The first whole sign-off, on ringlet-r25, failed the structure check and we
stopped it. Synthesis ties each scan output through a buffer, and the scan
stitch removed only a tie that drove the port directly. The buffers stayed on
a net still named ``scan_out[N]`` beside the port's new net, so
``scan_out[0]`` to ``scan_out[3]`` each had a second driver. The stitch now
removes every tie, buffer and inverter left without a load behind a scan
output, and ringlet-r26 was built with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ringlet-r25 (17:15)
     - ringlet-r26 (17:25)
   * - structure
     - fails on 4 nets
     - passes 6 of 6
   * - cells after routing
     - 36,019
     - 36,139
   * - ``core_clk`` setup WNS, router
     - +1.88 ns
     - +2.04 ns
   * - ``tx_clk`` hold WNS, router
     - +0.08 ns
     - +0.08 ns

The whole run (ringlet-signoff-full)
====================================

Run ringlet-signoff-full read the database of ringlet-r26 and took 2,516 s,
from 17:25 to 18:08. All 27 checks that apply passed. The mutant check stayed
open at 23 of 30 caught (76.7% against a bar of 85%), with 3 more proved
equivalent. The record check failed because ``runs/signoff.csv`` had no row
for the partition at the time. Both were entered in ``signoff/pending``, and
the row has since been added, but the record check has not been run again.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - ringlet-signoff-full
   * - setup slack
     - 2.000 ns, functional mode, slow corner
   * - hold slack
     - 0.042 ns, shift mode, fast corner
   * - power
     - 29.27 mW, workload run, typical corner
   * - IR drop
     - 0.063% on VDD, 0.052% on VSS, limit 2%
   * - drc and lvs
     - 3 of 3 with 0 markers from 862 rules, and 11 of 11
   * - die and placed cells
     - 2573.76 um by 650 um, 36,139 cells
   * - synthesis
     - 31,311 cells, 28,822 logic cells, 6,634 registers

The IR feeds are where the top's TopMetal2 straps cross the partition's
TopMetal1 straps, read from the top's database of 17:15 for ``u_ringlet3``,
the copy whose straps run furthest from a feed.

The run did not check density, and it compared the netlist with the RTL only
with ``scan_en`` at 0. Its maximum and minimum RC corners are the kit's
nominal extraction scaled by 1.12 and 0.88. The surviving mutants are in
``verif-mutants.rst``.
