==============================
Ringlet placement, release 1.1
==============================

Release 1.1 adds a fourth staging region and ``add_credit[3]`` to the
partition. Before the new RTL existed we ran the flow with the new pin
placement and the spare cells on the RTL of release 1.0.1 (ringlet-spares-101).
With the pins placed from release 1.0.1's table every pin stood exactly where
the routed layout of 1.0.1 has it, and the 360 spares with their 360 tie
cells added 8,557 um² to the 656,884 um² of the 1.0.1 global placement.

The release 1.1 RTL (commit ``6858620`` on its branch) placed in the 1.0.1
outline took 710,089 um² at 56.4% (ringlet-place-11a). We derived the width
again at 52% with the height held at 650 um, which gave 2724.96 um (the
derivation is in the specification, Floorplan), and placed again
(ringlet-place-11). The pin check lists the one added pin and nothing else::

    pins: 171
    added: add_credit[3] on the south edge at 2365.44 um, group add_credit[0] to add_valid
    PIN ORDER PASS

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 10 30 14

   * - run
     - outline (um)
     - area (um²)
     - util
     - placed WNS, core / tx / rx / ring (ns)
     - hold (ns)
   * - ringlet-spares-101
     - 2573.76 x 650
     - 668,118
     - 53.1%
     - +2.02 / +3.47 / +4.35 / +16.27
     - -0.54 tx
   * - ringlet-place-11a
     - 2573.76 x 650
     - 710,089
     - 56.4%
     - +2.52 / +3.86 / +4.48 / +16.44
     - -0.54 tx
   * - ringlet-place-11
     - 2724.96 x 650
     - 712,303
     - 52.5%
     - +2.53 / +3.70 / +4.32 / +16.76
     - -0.57 tx

In ringlet-place-11 every clock has at least 28% of its period to spare in the
functional mode (``tx_clk_fwd`` +5.09 ns, ``set_max_delay`` paths +3.52 ns,
recovery +3.27 ns), and every clock has +12.76 ns or more of 40 ns in shift
mode (``make slack-rpr_ringlet``). Hold is with ideal clocks into the SRAMs,
as in every placement before it. The floorplan check, the placed checks and
the pin order check pass, with 18 inverters, 9 buffers, 18 NAND2, 18 NOR2,
9 AOI21, 9 MUX2 and 9 flops in each of the receive, core, transmit and add
regions. The early sign-off on its placed DEF (``build/so-early-ringlet-11``)
ended SIGNOFF PARTIAL with sdc 23 of 23, constrained 19 of 19 and exceptions
3 of 3 passed, and the same on ringlet-spares-101's global DEF.

Each region's 90 spares and their ties lie within about 140 um by 80 um
around the centre of the region's registers (receive at x 231 um, core at
926 um, transmit at 1774 um, add at 2241 um). The global placement netlist of
ringlet-place-11, spares included, was proved equal to the release 1.1 RTL by
``make equiv-rpr_ringlet`` (registers free, ``scan_en`` at 0, 6 s).

The partition was then taken through its clock tree (ringlet-cts-11: 730,980
um², 53.9%, +2.47 / +3.04 / +4.26 / +16.44 ns, hold +0.10 ns) only to write
views for the top. It was not routed, and no whole sign-off ran on it. The
feed points of the partition's sign-off configuration still follow the
2573.76 um die and must be written again for the new width before a whole
sign-off run.
