==============
Mac power grid
==============

Run mac-global4 ran the whole top flow through the make rules after the RTL
grew to 48,884 cells and 10,301 registers. It met setup (``core_clk`` +0.51 ns,
TNS 0, recovery +1.42 ns) with 58,088 cells at 40.5%, 42 s from synthesis to
global placement.

The power grid check on the placed top then failed on VDD and VSS. Metal1
rails were left unfed in the slivers west of and between the SRAMs (x 7.68 to
24.48 um), and the TopMetal1 straps at a quarter-pitch offset missed the east
side margin, with no strap between the partitions' east halo at 2485.68 um
and the core edge at 2507.52 um. The floorplan had also reported 54 missing
Metal1 to TopMetal1 vias on one strap at x = 857 um, at the centre SRAM's
halo.

The fix, in mac-global5, was no rows in the SRAM band (rows there were only
slivers), and TopMetal1 straps in VDD and VSS pairs 4 um apart at a pitch of
74.84 um instead of 75.6 um, which puts a pair in the middle of both side
margins. The missing vias went from 54 to 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - mac-global4
     - mac-global5
   * - WNS ``core_clk``
     - +0.51 ns
     - +0.46 ns
   * - WNS asynchronous
     - +1.42 ns
     - +0.42 ns
   * - missing Metal1 to TopMetal1 vias
     - 54
     - 0
   * - cells
     - 58,088
     - 58,241

The grid's connectivity cannot be judged on an unlegalized global placement,
since cells lie off the rows. The check passed on the legal placement of
mac-place1.
