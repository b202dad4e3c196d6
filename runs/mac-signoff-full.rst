==================
Top whole sign-off
==================

The final runs (mac-final-1 to mac-final-3)
===========================================

Each final run was made from synthesis with the partition views of 17:15 or
17:25, which share the 2573.76 um by 650 um outline and the pins. Synthesis
gave 46,217 cells with 9,708 registers. The floorplan is 2649.12 um by
3878.52 um with logic bands of 359.10 um and channels of 37.96 um.

A partial sign-off on mac-final-1 (run mac-signoff-pre) found four faults.
A Metal3 wire into ``u_ringlet2/add_data[8]`` had an antenna ratio of 474.64
against 200, one net carried 317.8 fF against 300, functional hold at the
fast corner missed by 0.035 ns into an SRAM data pin, and shift-mode hold
missed by up to 0.728 ns on 167 endpoints at the crossings and ringlet ports.
For mac-final-2 the router places an antenna diode beside each partition
input and each top gate that a partition output drives, design repair keeps
10% of each limit in hand, hold is repaired with a 0.2 ns margin, and the
shift constraints bound the same crossings as the functional ones. This cost
6,197 cells and raised utilization from 40.1% to 42.0%. Run mac-signoff-pre2
on mac-final-2 then passed antenna, electrical and slack (setup 1.025 ns,
hold 0.064 ns). Six shift-mode crossing bounds matched no path, and we took
them out.

A first whole run on mac-final-2, stopped after two minutes, showed the
partitions' scan chains open, because the RTL left their scan outputs
unconnected. The global stage now joins each partition's ``scan_out[k]`` to
the top's ``scan_out[4N+k]`` and splits the top's ``core_clk`` chain after
4,346 flops into chains 16 and 17. The new order crowded the west margin, and
the route gate stopped the next global route with 8 edges over capacity. We
lowered the route adjustments to 0.15 on Metal2, 0.1 on Metal3 and 0 above,
and mac-final-3 routed with no overflow and no router violations. The RTL of
commit fe2af60 now brings the partition chains out itself, and the global
stage joins a chain only where the netlist still ties the port low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - mac-final-1
     - mac-final-2
     - mac-final-3
   * - ``core_clk`` setup, router
     - +0.84 ns
     - +1.04 ns
     - +0.80 ns
   * - worst hold, router
     - +0.000 ns
     - +0.080 ns
     - +0.060 ns
   * - cells
     - 56,513
     - 62,710
     - 62,267
   * - utilization
     - 40.1%
     - 42.0%
     - 41.8%
   * - antenna diodes at the partitions
     - 0
     - 673
     - 689
   * - scan chains stitched
     - 16, 18, 19
     - 16, 18, 19
     - 0 to 19

The whole run (mac-signoff-full)
================================

Run mac-signoff-full read mac-final-3 (18:00) with the partition views and
GDS of 17:25, and left out levels, power and IR until the partition's report
existed. Structure, placement, grid, antenna, bench (21 of 21), macros, equiv,
coverage, electrical, parasitics, slack (45 of 45), corners, gatesim, rtl,
clocks, constrained, exceptions, sdc, routing and lvs passed. lvs treats the
partitions as black boxes, which ringlet-signoff-full checked. Three checks
did not pass.

* Size failed with 43,206 cells against 39,000, which is an RTL and plan
  matter.
* Crossings failed on 23 crossings without an entry. After we mended the
  configuration, run mac-signoff-crossings passed 12 of 12. The partition pin
  crossings are listed without verification, because their synchronizers lie
  inside the partition, whose own run checks them.
* Mutants stayed open at 21 of 30 caught (70% against 85%), with 1 more proved
  equivalent.

Run mac-signoff-levels then passed power and IR and failed levels, because
the partition's report ends in FAIL and ``rtl/mac/rpr_mac.sv`` changed after
it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - run
   * - power
     - 177.37 mW (mac-signoff-levels)
   * - IR drop, limit 1%
     - 0.28% on VDD, 0.29% on VSS (mac-signoff-levels)
   * - std cell area, cells
     - 1,075,872 um², 62,267 cells (mac-final-3)
   * - logic cells for the size check
     - 43,206 (mac-signoff-full)
   * - mutants caught
     - 21 of 30 (mac-signoff-full)

The RTL of commit fe2af60 was built from synthesis to GDS only in a scratch
copy, with router figures of +0.82 ns setup and +0.08 ns hold. It has not
been through sign-off.
