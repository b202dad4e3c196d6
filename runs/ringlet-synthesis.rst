==================
Ringlet synthesis
==================

The partition was synthesized at the slow corner with every RTL register kept
by name, at ``RATE_WIDTH`` 32, the RTL's default at the time. The count moved
as the RTL landed:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - RTL
     - cells
   * - receive side only, queues and fairness not yet in
     - 7,002
   * - after the SRAM queues landed
     - 29,772
   * - later versions
     - 29,731, 30,471, 30,957, 32,044
   * - newest counted (run ringlet-synth)
     - 32,073

Run ringlet-synth has 32,073 cells, of which 3 are SRAMs and 2,473 buffers and
ties, which leaves 29,597 logic cells and 6,806 registers. Every register
becomes a scan flop after the floorplan.

The estimate was 16,000 cells, so the partition is about 1.8 times it. The
limits give 32,000 cells and the size check allows 1.5 times that in logic
cells (48,000), so 29,597 logic cells pass. All cells together are just over
the 32,000 planned.

``RATE_WIDTH`` has since been set to 24 (see ``rtl-rate-width.rst``), and the
partition has not been counted again at 24 for this record. That count is to
be made.
