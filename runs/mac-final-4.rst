=====================
Top size and rebuild
=====================

The top's own logic synthesized to 43,206 logic cells, against the size
check's ceiling of 39,000. Most of it was storage: 9,703 flops, each with an
``a22oi`` and an inverter as its hold multiplexer (10,034 and 8,935 of these
cells). The ingress FIFO (28 entries of 74 bits) and the egress FIFO (8 of
75 bits) held 2,672 of those flops. Each of their entries now has a
``clock_gate`` of its own, enabled by the write to that entry, so the hold
multiplexers go. The gates pass the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (mac-signoff-full)
     - after (mac-signoff-pre3)
   * - logic cells (size check)
     - 43,206
     - 37,512
   * - cells after synthesis
     - 46,217
     - 39,460
   * - clock gates
     - 8
     - 44
   * - registers
     - 9,708
     - 9,708

The first form of the change kept the unpacked FIFO arrays, written from 36
gated clocks. The sign-off RTL check read them as a memory that it could not
map and stopped (``$mem_v2``). Each entry is now a register of its own in its
generate slot, read through a packed array of wires.

That netlist (run mac-final-4d) stopped at the route gate with one gcell
edge over capacity, in the west margin beside the lower corner of
``u_ringlet0``, where 46 flops and about 170 gates of band logic had spread:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:16 usage:17 congestion:1
   bbox = (14.4000, 1065.6000) - (21.6000, 1072.8000) on Layer -

A lower Metal2 adjustment (0.1 for 0.15, run mac-final-4e) left two such
edges, so we took it back. Run mac-final-4 keeps global placement out of the
side margins beside the partition stack with two soft blockages, and routes
with no overflow. Sign-off's partial run on it (mac-signoff-pre3) passed
size, placement, structure, grid, equiv, antenna, macros, crossings, rtl,
parasitics, electrical, slack, corners, routing, constrained, clocks,
exceptions and sdc, with setup +0.283 ns and hold +0.088 ns. The bench,
coverage, mutants, gatesim, DRC, LVS, power, IR and levels were left to the
whole run.
