===============
Ringlet outline
===============

The RTL grew twice after the first route, and each time the partition's width
was derived again from the placed area at 52%, with the height held at
650 um.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 12 32

   * - run
     - outline (um)
     - area (um²)
     - util
     - decided
   * - ringlet-r7
     - 2476.8 x 650
     - 653,567
     - 54.6%
     - width 2555.52 um
   * - ringlet-r10
     - 2555.52 x 650
     - 652,346
     - 52.3%
     - floorplan check passes
   * - ringlet-r13
     - 2555.52 x 650
     - 672,908
     - 53.9%
     - width 2613.12 um (RTL at 32,044 cells)
   * - ringlet-r14
     - 2613.12 x 650
     - 669,864
     - 52.2%
     - floorplan check passes, placed netlist equal to the RTL
   * - ringlet-r15
     - 2613.12 x 650
     - 675,786
     - 52.6%
     - placed timing met, forwarded clock +5.29 ns
   * - ringlet-r16
     - 2613.12 x 650
     - 695,314
     - 54.1%
     - routed, 0 DRC, views and GDS
   * - ringlet-r18
     - 2613.12 x 650
     - 672,556
     - 52.4%
     - floorplan check and early sign-off pass, equal to the RTL
   * - ringlet-r19
     - 2613.12 x 650
     - 679,310
     - 52.9%
     - placed timing met on every clock
   * - ringlet-r21
     - 2613.12 x 650
     - 700,014
     - 54.5%
     - rebuilt from synthesis on newer RTL (32,073 cells), routed, 0 DRC

CI cut ringlet-r14 and r18 at global placement, so they carry no timing. The
placed target was no worse than -0.43 ns on ``core_clk`` and -0.64 ns on the
12.86 ns clocks, and ringlet-r19 met it with +1.90 / +4.07 / +4.44 / +16.01 ns.
Placed hold is -0.56 ns on ``tx_clk`` with ideal clocks into the SRAMs, as in
the first placement.

The global-placement netlist of ringlet-r14 was proved equal to the RTL by the
equivalence check in about 30 s, with ``scan_en`` held at 0, registers
matched freely, x in the RTL taken as don't-care and the control rule off. An
x in the reference made the last setting necessary: ``rlt_stq`` reads its
holding buffer past its end. Earlier forms of the job, which replaced the
registers or paired them by name, were inconclusive or gave no answer within
10 minutes.

Run ringlet-r21 holds the current database, views and GDS, and has not been
through sign-off.
