=================
Integration notes
=================

We deliver ``rpr_mac`` as a hard block in IHP SG13G2. It holds four copies of
the hardened partition ``rpr_ringlet`` (R0, MY, R0, MY from south to north)
and 18 SRAMs, routes signals on Metal1 to TopMetal1 and carries its supply on
TopMetal2. In release 1.1 the die is 2800.32 um by 3795.36 um
(10,628,223 um²) and each partition 2724.96 um by 650 um (1,771,224 um²), as
derived in the plan under "Release 1.1 outlines". The pins and supply straps
below are read from the routed top layout of release 1.1. The framers of the
two rings sit at pads west and east of the block and the packet switch to the
south, so the ringlet ports are on the west and east edges, the client streams
on the south edge and the register ring on the north edge.

Port names, widths and meanings are in the interface specification. Release
1.1 (commit ``1b0a528``) is signed off at both levels. The timing, IR-drop and
parasitic figures below come from ``make signoff`` in a clean clone of that
commit: the sign-off runs ringlet-signoff-11 and mac-signoff-11, the flat run
flat-11 on their databases and the hand-off views built from them
(handoff-11). Where a figure of release 1.0.1 is given beside them, it says
so.

Release 1.2 in progress
-----------------------

Release 1.2 has the function and pins of release 1.1 with banks of
registers behind clock gates. It is routed and signed off at both levels
(layout commit ``e5360ac``), but its hand-off views are not yet built, so
every figure in the sections below is still release 1.1's. What chip
integration must plan for now:

* The outlines shrink. The partition is 2538.72 um by 650 um
  (1,650,168 um²) and the block 2614.08 um by 3810.48 um (9,960,913 um²),
  with channels of 37.96 um (the plan, "Release 1.2 outlines"). The block is
  186.24 um narrower and 15.12 um taller than release 1.1's.
* Every pin keeps its edge and its order within its group from release
  1.1's hand-off, and each group's start is scaled to the new edge, so pin
  positions along the south and north edges move.
* The supply feed points and straps follow the routed layout of release
  1.2 and are given with its hand-off.
* The signed-off layouts draw 13.52 mW in each partition and 83.01 mW for
  the block on the sign-off workloads at the typical corner, against 31.5
  and 170.9 mW in release 1.1 (runs ringlet-record-12 and mac-record-12).

Changes from release 1.0.1
==========================

Release 1.1 gives classes A0 and A1 add regions of their own, so a held A1
frame no longer delays A0 (design review, DR-13), and it carries spare cells
at both levels for metal-only fixes. The chip must change the following:

* The outline. The block and its partitions are wider, and the block is
  shorter:

  .. list-table::
     :header-rows: 1
     :widths: 24 38 38

     * - outline
       - release 1.0.1
       - release 1.1
     * - ``rpr_mac``
       - 2649.12 um by 3833.16 um (10,154,501 um²)
       - 2800.32 um by 3795.36 um (10,628,223 um²)
     * - ``rpr_ringlet``
       - 2573.76 um by 650 um (1,672,944 um²)
       - 2724.96 um by 650 um (1,771,224 um²)

* The pins. Every pin of release 1.0.1 keeps its edge, its layer and its
  order within its group, but every group moves along its edge (positions
  under "Placement and pins"). Four pins are added, ``s_axis_send[15:12]``,
  after ``s_axis_tvalid`` at the end of the client group.
* The supply. There are 50 VDD and 50 VSS TopMetal2 straps in place of 51 and
  50, and they end at x = 2792.64 um in place of 2641.44 um ("Power").
* The send bits. ``s_axis_send`` is 16 bits wide, and the meaning of the
  twelve bits of release 1.0.1 changes (below).
* The top registers. REGION_Rn has a third boundary and MAX_LEN_A1 is new
  (below). Software that sets the regions or the largest frames must be
  changed.

``s_axis_send[4N+r]`` is 1 when region r of ringlet N can take a largest
frame of its class, and region r holds the service class whose code
(``s_axis_tuser``) is 3 - r. In release 1.0.1 classes A0 and A1 shared one
region, and bit 3N + r served three regions (A, B and C):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - class (``s_axis_tuser``)
     - region r
     - bit, release 1.1
     - bit, release 1.0.1
   * - A0 (3)
     - 0
     - 4N
     - 3N
   * - A1 (2)
     - 1
     - 4N + 1
     - 3N
   * - B (1)
     - 2
     - 4N + 2
     - 3N + 1
   * - C (0)
     - 3
     - 4N + 3
     - 3N + 2

The bit is a register. It is 1 when the free words of the region less the
words already reserved are at least W = ceil(M / 8) + 1, M being the largest
frame of the region's class, after this cycle's reservation and frees, and
while ringlet N is in service. A frame whose first beat is taken while its
bit is 1, and that is no longer than M, is never discarded for space. The
switch must therefore judge class A1 frames by their own bit.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - register
     - release 1.0.1
     - release 1.1
   * - REGION_R0 to REGION_R3 (0x04 to 0x07)
     - [8:0] region A words, [24:16] region B words, region C has
       512 - A - B. Reset A 100, B 206 (C 206)
     - [8:0] region A0 words, [18:10] region A1 words, [28:20] region B
       words, region C has 512 - A0 - A1 - B. Reset A0 68, A1 36, B 204
       (C 204)
   * - MAX_LEN_AB (0x08)
     - [10:0] largest class A frame, [26:16] largest class B frame
     - [10:0] largest class A0 frame, [26:16] largest class B frame
   * - MAX_LEN_A1 (0x0A)
     - not present, the address answers status 11
     - [10:0] largest class A1 frame in bytes, reset 256
   * - ADD_DISCARDS_R0 to _R3 (0x10 to 0x13)
     - frames discarded at ingress, at a flush or when the add stream
       stopped inside a frame
     - frames discarded at ingress, at a flush, and each frame stopped inside
       when the add stream stopped, up to four at once (one per region)

ID reads 0x5250_1001 in both releases, so software cannot tell them apart by
it. At reset the largest frames take 65
words for A0, 33 for A1 and 203 for B and C, 504 of the 512 words of a
ringlet. With class A0 at 512 bytes and classes B and C at 1616, region A1
can have at most 41 words, so an A1 frame can be at most 320 bytes. A larger
A1 setting needs a smaller B or C setting. RCV_DROPS_Rn no longer counts a
copied frame cut by an idle right after its byte 19. In release 1.0.1 the
partition passed such a frame on with an abort, and the top dropped and
counted it (plan, "Changes after the freeze").

Timing and release edges that the chip team may rely on moved as follows
(interface specification, "Timing at the pins" and "Reset release of the
block"):

* The partition passes a copied frame on one receive clock later, because it
  now waits for the byte after byte 19. At the partition's pins the first
  ``rcv_valid`` comes after the 6th or 7th core edge after the receive edge
  that samples byte 19, in place of the 5th or 6th, and copied frames reach
  ``m_axis`` correspondingly later.
* After power-on a copied frame reaches ``m_axis`` if its byte 0 is sampled
  at receive edge 43 or later (boundary 41 to 43), in place of edge 44
  (boundary 42 to 44).
* After an out-of-service restart the four ``s_axis_send`` bits of the
  ringlet first rise after core edge 128 to 131 in place of 128 to 130, and
  its copied frames reach ``m_axis`` again after core edge 191 to 194 in
  place of 191 to 193. Both are counted from the ring edge that samples byte
  0 of the write that clears the ringlet's OOS_REQ bit.

For a chip that uses the partition's own views, ``add_credit`` grows to
``add_credit[3:0]``, one bit per staging region (``add_region`` 0 A0, 1 A1,
2 B, 3 C). ``add_credit[3]`` follows ``add_valid`` on the partition's south
edge at 2365.44 um.

Placement and pins
==================

The block is placed in R0, so that its pin sides face the framers and the
switch. Sides follow the data flow:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - receive of ringlets 0 and 2, transmit of ringlets 1 and 3
   * - east
     - receive of ringlets 1 and 3, transmit of ringlets 0 and 2
   * - south
     - client streams, ``core_clk``, ``tx_clk``, ``por_n``, test and scan
   * - north
     - register ring and ``ring_clk``

Each ringlet group on the west and east edges lies between 25% and 60% of the
height of its partition, facing that partition's short end, so the groups run
south to north in partition order (0, 1, 2, 3). A receive group holds
``rN_rx_clk``, ``rN_rxd``, ``rN_rx_ctl`` and ``rN_los``, and a transmit group
``rN_tx_clk``, ``rN_txd`` and ``rN_tx_ctl``. The south edge holds, measured
from its centre:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - span
     - pins
   * - 700 um to 60 um west
     - ``s_axis_*``
   * - 20 um either side
     - ``core_clk``, ``tx_clk``, ``por_n``
   * - 60 um to 600 um east
     - ``m_axis_*``
   * - 640 um to 800 um east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

``ring_clk``, ``rr_in_*`` and ``rr_out_*`` lie within 60 um of the centre of
the north edge, next to the ring master. Pins are on Metal3 on the west and
east edges and on Metal4 on the north and south edges, two tracks apart. The
order is in the abstract and in the pin order file of the hand-off, which
``scripts/pin_order.py`` writes from the routed DEF. The top floorplan check
found every pin on its side in the release 1.0.1 runs.

From release 1.1 on, the order within each group is that of release 1.0.1,
so the chip's wiring to the block keeps its order. Each group moves along its
edge by the rule given in the plan under "Pins". Positions are pin centres from
the south-west corner along the edge (x on the south and north edges, y on the
west and east edges):

.. list-table::
   :header-rows: 1
   :widths: 10 36 27 27

   * - edge
     - group
     - release 1.1
     - release 1.0.1
   * - south
     - client, ``s_axis_send[0]`` to ``s_axis_tvalid``, then
       ``s_axis_send[15:12]``
     - 894.72 um to 984.96 um
     - 846.24 um to 932.64 um
   * - south
     - ``core_clk``, ``por_n``, ``tx_clk``
     - 1417.92 um to 1419.84 um
     - 1342.56 um to 1344.48 um
   * - south
     - ``m_axis_*``
     - 1580.64 um to 1653.60 um
     - 1495.20 um to 1568.16 um
   * - south
     - test and scan
     - 2076.96 um to 2116.32 um
     - 1964.64 um to 2004.00 um
   * - west
     - receive of ringlet 0
     - 1257.48 um to 1266.72 um
     - 1269.66 um to 1278.90 um
   * - west
     - transmit of ringlet 1
     - 1926.96 um to 1935.36 um
     - 1945.86 um to 1954.26 um
   * - west
     - receive of ringlet 2
     - 2619.54 um to 2628.78 um
     - 2645.58 um to 2654.82 um
   * - west
     - transmit of ringlet 3
     - 3289.44 um to 3297.84 um
     - 3321.78 um to 3330.18 um
   * - east
     - transmit of ringlet 0
     - 1245.72 um to 1254.12 um
     - 1257.90 um to 1266.30 um
   * - east
     - receive of ringlet 1
     - 1938.72 um to 1947.96 um
     - 1957.62 um to 1966.86 um
   * - east
     - transmit of ringlet 2
     - 2608.20 um to 2616.60 um
     - 2633.82 um to 2642.22 um
   * - east
     - receive of ringlet 3
     - 3300.78 um to 3310.02 um
     - 3333.54 um to 3342.78 um
   * - north
     - ``ring_clk``, ``rr_in_*``, ``rr_out_*``
     - 1442.88 um to 1460.16 um
     - 1366.56 um to 1383.84 um

The added pins ``s_axis_send[12]`` to ``[15]`` stand at 982.08 um to
984.96 um, right after ``s_axis_tvalid`` at 981.12 um. The pin order check
compares a layout with release 1.0.1's table. On the routed top of release
1.1 it passes and lists exactly these four pins as added. ``make
check-handoff-pins`` runs it on the hand-off's pin order.

Power
=====

The block's supply pins are its TopMetal2 straps. They run east to west across
the whole core, 4.0 um wide, VDD and VSS alternating every 37.8 um, so each net
repeats at a pitch of 75.6 um. In release 1.1 there are 50 VDD straps (the
first centred at y = 30.24 um) and 50 VSS straps (the first at y = 68.04 um),
each from x = 7.68 um to 2792.64 um. Release 1.0.1 had 51 VDD and 50 VSS
straps with the same first centres, each from x = 7.68 um to 2641.44 um.
Five shorter TopMetal2 pieces, two of VDD and three of VSS, lie between
x = 712.35 um and 2238.95 um and are part of the supply pins as well (712.8 um
to 2087.24 um in release 1.0.1). Below them the top has Metal1 rails and
TopMetal1 straps in close VDD and VSS pairs at a pitch of 76.53 um (76.58 um
in release 1.0.1), and each partition has Metal1 rails, Metal5 straps over
its SRAMs and TopMetal1 straps.

The chip's core ring must meet every TopMetal2 strap at its west and east ends.
The static IR-drop analysis of release 1.0.1's sign-off took ideal supplies at
150 VDD and 148 VSS points: both ends of every full-length TopMetal2 strap
(x = 8.68 um and 2640.44 um) and both ends of each full-length TopMetal1 strap
at the south and north core edges. The abstract gives only the TopMetal2
straps as pins. A chip that feeds the TopMetal2 ends alone therefore feeds
fewer points than sign-off assumed, and must then check the drop again with
the block's GDS. The points are written from the routed DEF by
``scripts/feed_points.py`` (``make feed-points``) whenever the die changes.
On the routed layout of release 1.1 the script gives 150 VDD and 150 VSS
points, those on TopMetal2 at x = 8.68 um and 2791.64 um, and 280 VDD and 288
VSS points for the partition, the vias on its own TopMetal1 straps.

We split the static IR-drop limit of 3% per rail between the levels, because
their drops add. Each partition keeps 2.0% and the top 1.0%, counted from the
TopMetal2 straps. The chip must deliver the supply to the straps within its
own budget.

In release 1.1 the worst static drop, VDD / VSS, is 0.056% / 0.045% in the
partition at 31.5 mW (ringlet-signoff-11) and 0.266% / 0.265% in the top's
own grid at 170.9 mW for the whole block (mac-signoff-11), each on its
sign-off workload at the typical corner. Release 1.0.1 read 0.054% / 0.048%
and 0.263% / 0.246%.

Routing over the block
======================

The abstract blocks Metal1 to TopMetal1 over the whole outline. The chip may
route over the block only on TopMetal2, east to west in the 33.8 um gaps
between the straps, and must keep clear of the five shorter pieces. No wire
may cross the block north to south, and no via may drop into it.

Clocks
======

All clocks are asynchronous to each other. Each crossing inside the block is a
two-flop synchronizer, a Gray-coded FIFO or a held word with a handshake, so
the chip needs no constraint between the block's clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 22 24

   * - clock
     - period
     - skew target
     - insertion target from the port
     - notes
   * - ``core_clk``
     - 8.695 ns
     - 0.7 ns across the block
     - 5.1 ns
     - gated per partition inside the block
   * - ``tx_clk``
     - 12.86 ns
     - 0.5 ns
     - 4.6 ns
     - gated per partition, forwarded on ``rN_tx_clk``
   * - ``rN_rx_clk``
     - 12.86 ns
     - 0.5 ns
     - 4.6 ns
     - may stop at any time
   * - ``ring_clk``
     - 40 ns
     - none
     - none
     - runs whenever ``por_n`` is high

In ``shift`` every clock port runs at 40 ns (25 MHz). ``core_clk``, ``tx_clk``
and ``ring_clk`` must run whenever ``por_n`` is high. Only the receive clocks
may stop, and the framer must assert ``rN_los`` whenever its clock is lost.
Each ``rN_tx_clk`` is a copy of ``tx_clk`` taken from the same tree level as
the transmit output registers. The chip's SDC declares it as a generated clock
at the block pin, as the block's own constraints do.

For balancing the chip's clock trees, each clock enters at one pin and reaches
its registers after the insertion delays below, measured from the pin to every
register clock pin inside the partitions and the top. The entry pins moved
with their groups:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - clock
     - edge, layer
     - entry pin, release 1.1
     - entry pin, release 1.0.1
   * - ``core_clk``
     - south, Metal4
     - x = 1417.92 um
     - x = 1342.56 um
   * - ``tx_clk``
     - south, Metal4
     - x = 1419.84 um
     - x = 1344.48 um
   * - ``ring_clk``
     - north, Metal4
     - x = 1442.88 um
     - x = 1366.56 um
   * - ``r0_rx_clk``
     - west, Metal3
     - y = 1258.32 um
     - y = 1270.50 um
   * - ``r1_rx_clk``
     - east, Metal3
     - y = 1939.56 um
     - y = 1958.46 um
   * - ``r2_rx_clk``
     - west, Metal3
     - y = 2620.38 um
     - y = 2646.42 um
   * - ``r3_rx_clk``
     - east, Metal3
     - y = 3301.62 um
     - y = 3334.38 um

The insertion and skew figures are those of release 1.1, from the flat run
flat-11 on the databases of ringlet-signoff-11 and mac-signoff-11, without
derates. ``scripts/clock_targets.tcl`` makes
them again (``make check-clock-targets``). The slow corner is 1.08 V and
125 C, the fast corner 1.32 V and -40 C.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - clock
     - insertion, slow (ns)
     - insertion, fast (ns)
     - skew, slow / fast (ns)
   * - ``core_clk``
     - 1.97 to 2.34
     - 0.82 to 1.02
     - 0.37 / 0.19
   * - ``tx_clk``
     - 1.85 to 2.28
     - 0.73 to 0.95
     - 0.44 / 0.22
   * - ``ring_clk``
     - 1.98 to 2.26
     - 0.86 to 0.99
     - 0.29 / 0.13
   * - ``r0_rx_clk``
     - 0.71 to 0.76
     - 0.33 to 0.36
     - 0.05 / 0.03
   * - ``r1_rx_clk``
     - 0.71 to 0.76
     - 0.33 to 0.36
     - 0.05 / 0.03
   * - ``r2_rx_clk``
     - 0.71 to 0.76
     - 0.33 to 0.36
     - 0.05 / 0.03
   * - ``r3_rx_clk``
     - 0.70 to 0.75
     - 0.32 to 0.35
     - 0.05 / 0.03

Release 1.0.1 read 0.33, 0.46 and 0.33 ns of skew at the slow corner for
``core_clk``, ``tx_clk`` and ``ring_clk``, and 0.04 ns for the receive
clocks.

The client and register ring budgets count from the mean clock arrival at the
port registers. Release 1.1's sign-off gives these as 2.225 ns for
``core_clk`` and 2.206 ns for ``ring_clk`` at the slow corner, and 0.947 ns
and 0.933 ns at the fast corner (mac-signoff-11); release 1.0.1 gave 2.114,
1.841, 0.891 and 0.867 ns. The hand-off
constraints refer these budgets to the clock pin of one port register by
``-reference_pin``.

Resets and their release
========================

``por_n`` low resets all 15 domains at once, asynchronously, with or without
running clocks. Hold it low for at least two ``ring_clk`` periods (80 ns) with
``core_clk``, ``tx_clk`` and ``ring_clk`` running. Each domain then leaves reset
on the second edge of its own clock after ``por_n`` rises, and the ring node
loads each domain with its reset values. In release 1.1 the release of every
domain meets recovery and removal at both corners, worst +1.782 ns and
+0.284 ns (flat run flat-11), and the figures by domain are in the reset
results.

``rN_los`` high holds ringlet N's receive domain in reset. It may rise and fall
at any time. It passes a two-flop synchronizer in ``core_clk`` before it
requests the reset, so the reset follows within about three core cycles. A
pulse must last at least two core periods (17.4 ns) to be sure of a reset. A
shorter pulse may be filtered and then resets nothing, and a pulse that does
reset the domain is always followed by a reload. When it falls, the receive
domain leaves reset on the second edge of ``rN_rx_clk`` and is reloaded with
the programmed configuration before it accepts a frame. The other three
ringlets are not disturbed.

The partitions' core and transmit clocks are stopped and restarted only by the
block, in the out-of-service sequence. The chip never stops ``core_clk`` or
``tx_clk`` at the ports.

Asynchronous inputs
===================

``por_n`` and the four ``rN_los`` are asynchronous to every clock. Each is
retimed inside the block before use, ``por_n`` by the reset synchronizer of
each domain and ``rN_los`` by a two-flop synchronizer in ``core_clk``. The
block bounds the wire from each pin to its first flop by one core period
(8.695 ns) and checks no hold on it. The chip may drive them from any clock or
from none, and needs only to keep each pulse as long as stated above.

Constraints by mode
===================

There are two modes, each with its own SDC. Both use 5% derates on cell and
net delays, early and late, with ``sg13g2_buf_4`` drivers and 10 fF loads on
all ports, and set a hold uncertainty of 0.05 ns on every clock. The
constraints of release 1.1 are those of release 1.0.1, and its sign-off run
mac-signoff-11 found 30 exceptions in the top, each with its reason.

``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis, so that the
reset synchronizers and clock gates are timed on their functional inputs. Its
setup uncertainty is 3% of the period for ``core_clk`` (0.261 ns), ``tx_clk``
and the ringlet clocks (0.386 ns), and 1.2 ns for ``ring_clk``. Its exceptions:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - paths
     - exception
     - reason
   * - from ``por_n`` and ``rN_los``
     - maximum delay 8.695 ns from the pin, no hold check
     - both are retimed before use, so only the wire to the first flop
       matters
   * - between ``core_clk`` and ``tx_clk``, both ways
     - maximum delay of the shorter period without clock latency, no hold
       check
     - out-of-service control, clock gate enables and transmit idle, each
       through a two-flop synchronizer
   * - between ``ring_clk`` and ``core_clk``, both ways
     - as above
     - register ring into the top's core registers and status back, through
       configuration loads and status handshakes
   * - ``core_clk`` to each ``rN_rx_clk``
     - as above
     - receive reset requests into each partition, released by its own
       synchronizer
   * - ``ring_clk`` to ``tx_clk`` and to each ``rN_rx_clk``
     - as above
     - the ring reset into the receive and transmit load handshakes

The bound of a crossing keeps a pointer bit from landing a full period after
its neighbour. Hold between unrelated clocks means nothing, so it is not
checked.

``shift`` holds ``test_mode`` and ``scan_en`` at 1, so every clock gate passes
its clock and every flop takes its scan input. The tester drives all clock
ports from one 25 MHz source, so the clocks share one waveform and are timed
against each other, with 1.2 ns of setup uncertainty. Every port gets half the
shift period against the clock of the logic behind it. Its exceptions:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - paths
     - exception
     - reason
   * - from ``por_n`` and ``rN_los``
     - maximum delay 40 ns, no hold check
     - the tester holds both still through shift, so their release is not
       timed
   * - between ``core_clk`` and ``tx_clk``, and between ``ring_clk`` and
       ``core_clk``, both ways
     - maximum delay 40 ns without clock latency, no hold check
     - the functional crossings carry no scan data, and timing them as
       synchronous paths between trees that were balanced apart would ask
       for hold repair that shift does not need

The hand-off SDC of each mode is this SDC resolved against the routed block,
so that the chip team can read it without the sign-off helper that the
budgets use.

Port timing
===========

Each budget is the time left outside the block, at the block pins.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - interface
     - budget
     - reference
   * - ringlet receive (``rN_rxd``, ``rN_rx_ctl``)
     - input 6.4 ns max, 1.5 ns min
     - ``rN_rx_clk`` at its pin
   * - ringlet transmit (``rN_txd``, ``rN_tx_ctl``)
     - output 5.8 ns max, 0 ns min
     - the forwarded ``rN_tx_clk`` at its pin
   * - client (``s_axis_*``, ``m_axis_*``)
     - input and output 3.3 ns max, 0 ns min
     - ``core_clk`` at the mean arrival at the port registers, so insertion
       is not subtracted
   * - register ring (``rr_*``)
     - input and output 20 ns max, 0 ns min
     - ``ring_clk`` at the mean arrival at the port registers
   * - ``scan_in``, ``scan_out`` in ``func``
     - half the period of the chain's clock
     - that clock at the mean arrival
   * - every port in ``shift``
     - input and output 20 ns max, 0 ns min
     - the clock of the logic behind the port
   * - ``por_n``, ``rN_los``
     - asynchronous
     - none

The constraints take the added ``s_axis_send[15:12]`` with the other client
outputs (``s_axis_send[*]``), so they have the client budget. In release
1.1 all port paths meet these budgets (mac-signoff-11). The worst output setup
is +1.501 ns (``scan_out[13]``, slow corner) and the worst output hold
+0.235 ns (``m_axis_tdata[27]``, fast corner). The port registers of
``core_clk`` lie within 0.213 ns of their mean arrival at the slow corner,
against sign-off's 0.5 ns. Release 1.0.1 read +1.751 ns, +0.234 ns and
0.068 ns.

Scan
====

There are 20 chains, each within one clock domain, with no lockup latches:
four per partition (receive, core, transmit, ring) and four in the top (two
core, transmit, ring). The bit assignment of ``scan_in`` and ``scan_out`` is in
the interface specification.

For ``shift``, drive ``test_mode`` = 1, ``scan_en`` = 1 and ``por_n`` = 1, and
run all clock ports at 25 MHz. In ``test_mode`` the domains' resets come from
``por_n`` and the clock gates are open, so shifting resets no flop. In ``func``
tie ``test_mode`` and ``scan_en`` to 0. Chain lengths are given with the
stitched netlist.

Spare cells
===========

From release 1.1 both levels carry spare cells for metal-only fixes, 360 in
each partition and 480 in the top, so 1,920 in the block. They come in kits of
ten: two inverters (``sg13g2_inv_2``), a buffer (``sg13g2_buf_2``), two NAND2,
two NOR2 (``_2``), an AOI21 (``sg13g2_a21oi_2``), a MUX2 (``sg13g2_mux2_2``)
and a scan flop (``sg13g2_sdfrbpq_1``). A partition has one cluster in each
of its receive, core, transmit and add regions. The top has four clusters
evenly along the centre line of each logic band, the south band below the
SRAM rows and the north band between the SRAM rows and the partition stack.
Each cluster of a level gets the same number of kits.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 10 8

   * - region
     - inv
     - buf
     - nand2
     - nor2
     - a21oi
     - mux2
     - sdfrbpq
     - all
   * - each of the 4 in a partition
     - 18
     - 9
     - 18
     - 18
     - 9
     - 9
     - 9
     - 90
   * - each of the 2 top bands
     - 48
     - 24
     - 48
     - 48
     - 24
     - 24
     - 24
     - 240

The routed layouts of release 1.1 hold these counts by region and kind.
Spares are named ``spare_REGION_NNN_KIND``. Every input of a spare is tied
low by a ``sg13g2_tielo`` of its own (``spare_REGION_NNN_KIND_tie``) on the
net ``spare_REGION_NNN_KIND_low``, and every output is open, so a spare flop
is held in reset with its clock low. Gates and tie cells are dont_touch.
Flops are left free, because the clock tree builder stops at a dont_touch
flop. The spares are added after the scan stitch, so no spare flop is in a
scan chain and the chain lengths do not count them.

A metal-only fix uses them as follows:

* We pick the spare of the needed kind nearest to the cells of the fault, in
  the cluster of the fault's region. The routed DEF gives every spare's
  place, and the name gives its kind.
* Each input that the fix uses is taken off the spare's tie net and connected
  to the fix's net. The inputs it leaves unused stay on the tie, and the tie
  cell stays in place, so no cell is added or moved. A spare flop's clock pin
  goes to the nearest leaf net of its new clock and its reset pin to that
  domain's reset. That adds a load to the clock tree, so skew and hold are
  timed again.
* The changed nets are routed again incrementally on the final database, and
  fill and the GDS are made again. Only metal and via layers change. The whole
  sign-off runs again on the patched layout.

``make spare-counts`` counts each level's spares by region and kind in its
routed layout, its final and hand-off netlists and its GDS. Every netlist must
hold the same spares with the same cells, the GDS must hold each cell at its
place, and no spare may stand in a scan chain.

Hand-off views
==============

``make handoff`` builds the views of the routed block from a clean checkout
into one folder, with the partition's own views beside them. None of them is
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the block with the four partitions and the SRAMs merged in, pins on
       their drawing and pin layers
   * - LEF
     - abstract with the outline, the signal pins and their layers,
       obstructions from Metal1 to TopMetal1 over the whole block, and the
       TopMetal2 straps as supply pins
   * - Liberty
     - one per corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C, with the SRAM models at -55 C), each port timed
       against its clock and the ringlet ports against their own clocks
   * - netlist
     - Verilog of the routed block with the hierarchy kept at the partitions
       and the scan chains stitched, once without and once with supply pins
   * - SPEF
     - parasitics of the routed block, one per corner, extracted as sign-off
       does
   * - SDC
     - one per mode, ``func`` and ``shift``, resolved against the routed block
   * - pin order
     - every signal pin with its side, position along the edge and layer,
       from the routed DEF
   * - manifest
     - every file handed over with its view, corner, source and checksum

The SPEF files come from OpenROAD's extractor with the kit's pattern rules
and the via resistances of the kit's technology LEF, as sign-off's do. Their
capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast corner
in the unit line of each file, so a reader must honour ``*C_UNIT``. In release
1.1, timed on the hand-off netlist with the functional SDC, the slow-corner
file gives the top a worst ``core_clk`` setup slack of +0.604 ns, the same as
sign-off in mac-signoff-11 (handoff-11). In release
1.0.1, timed on the hand-off netlist with the functional SDC, the slow-corner
file gives the top a worst setup slack of +0.618 ns (``core_clk``, from
``u_axis_in.ring_q[1]`` to ``u_axis_in.headroom_q[21]``), the same as
sign-off in mac-signoff-release (run handoff-parasitics). The hand-off folder
of release 1.0 was extracted by the router instead, with about 4% more
capacitance, and gives +0.413 ns on the same path. A chip team that holds that
folder should expect the lower figure, or take the hand-off of release 1.0.1,
which is extracted as above and whose own constraint session reads +0.618 ns
for ``core_clk`` at the slow corner.

The SRAM timing in these views comes from the kit's Liberty models and the
SRAM geometry from its abstracts. Sign-off times the SRAMs by those models and
checks no SRAM inside, so figures that rest on them are estimates.

Software sequences
==================

Register access goes through the ring master on the north port, one command at
a time. The master holds two commands and answers a third at once with status
10, so software that sends more must match responses by hop and address, not
by order. The packet format and addressing are in the interface
specification.

Bring-up
--------

#. Release ``por_n`` with the clocks running. The block brings each ringlet up
   with its own restart sequence.
#. Read the top's OOS_STATUS (hop 4, address 0x02) until bits [7:4] are 0.
#. Read STATUS (address 0x01) of each partition until bits [2:0] are all 1.
   A ringlet whose receive clock is missing or whose ``rN_los`` is high shows
   bit 0 low and can be programmed only after its receive domain comes up.
#. Write STATION_LO and STATION_HI of each partition first. Until then the
   partition acts as station 0 and strips, copies and forwards frames by that
   address.
#. Write TX_CTRL (ringlet id 0 for ringlets 0 and 2, 1 for ringlets 1 and 3),
   the rates, thresholds, fairness coefficients, intervals and shaper limits.
#. If the class regions or largest frames must differ from the reset values,
   write REGION_Rn, MAX_LEN_AB, MAX_LEN_A1 and MAX_LEN_C, then take each
   ringlet out of service and restart it (below) so that the add buffer takes
   them. Each region must hold one largest frame of its class, as given under
   "Top registers" in the interface specification.
#. Write CORE_CTRL, then start client traffic, sending a frame to region r of
   ringlet N only while ``s_axis_send[4N+r]`` is 1. Region r holds the class
   whose code is 3 - r, as under "Changes from release 1.0.1".

A write that answers 00 is delivered to its domain. A write that answers 01
was not done and must be repeated once the domain is loaded.

Out of service
--------------

#. Write 1 to bit N of OOS_REQ.
#. Read OOS_STATUS until bit N is 1 and bit 4+N is 0.

From then on ringlet N sends idle, its partition's core and transmit clocks are
stopped, ingress frames for it are discarded and counted, and register accesses
to its domains answer status 01. The configuration kept in the ring node is
not lost.

Restart
-------

#. Write 0 to bit N of OOS_REQ.
#. Read OOS_STATUS until bits N and 4+N are 0.
#. Read STATUS of partition N until bits [2:0] are all 1. The configuration
   has then been reloaded, and the partition's counters start again at 0.

Every frame whose first byte reaches the ringlet's pins 512 or more of its
clock periods after the restart is forwarded. Counted from the ring edge that
samples byte 0 of the write that clears bit N, the four ``s_axis_send`` bits
of ringlet N first rise after core edge 128 to 131. A client frame whose
first beat is taken at the edge at which its bit first rises, or later, is
stored and sent, and one taken earlier is discarded and counted in
ADD_DISCARDS_Rn. The bench results of stopping and restarting each ringlet
are in the reset results.
