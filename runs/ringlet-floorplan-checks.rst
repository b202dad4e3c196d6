=========================
Ringlet floorplan checks
=========================

The floorplan check looks for what makes the R0 and MY copies of the
partition differ, and for cells where none may be placed. Each run below
stopped at the check, and the floorplan script was changed before the next.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - failure
     - fix
   * - ringlet-r3
     - The grid generator added straps in the rows of the 40 um ``rr_in``
       channel with no mirror twin.
     - The channels between the STQ halves became 20 um, two halos with no
       rows.
   * - ringlet-r4
     - Every strap was 1.04 um off the centre line, because the strap offset
       is taken from the snapped core edge.
     - The offset is computed from the core box.
   * - ringlet-r5
     - 153 cells in SRAM halos and in the ``rr_in`` channel after global
       placement, since blockages act only on density there.
     - The global stage legalizes before the scan chains are stitched.
   * - ringlet-r8
     - A strip of rows east of the PTQ held only a VSS strap, so a VDD strap
       was added without a twin.
     - The PTQ is flush with the east core edge.
   * - ringlet-r9
     - The VSS strap west of the first VDD strap was not drawn, because the
       pattern started with VDD.
     - The pattern starts with whichever net comes first.
   * - ringlet-r12
     - ``rr_out`` pins were placed as a mirrored region, not a mirrored pin
       order, so ``rr_out_data[0]`` was 89 um off its ``rr_in`` twin.
     - Each ``rr_out`` pin is placed at the mirror x of its ``rr_in`` pin,
       and the check holds it.

Run ringlet-r10 was the first whose floorplan passed the check, at 2555.52 um.
Runs ringlet-r14 and r18 passed it at 2613.12 um. The check's bad case is kept
with it, so it is seen to fail when it should.
