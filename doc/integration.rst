=================
Integration notes
=================

We deliver ``rpr_mac`` as a hard block in IHP SG13G2. It holds four copies of
the hardened partition ``rpr_ringlet`` (R0, MY, R0, MY from south to north)
and 18 SRAMs, routes signals on Metal1 to TopMetal1 and carries its supply on
TopMetal2. The die is 2649.12 um by 3833.16 um (layout mac-closure, rebuilt and
signed off in run mac-signoff-release). Release 1.1 grows it to 2800.32 um by
3795.36 um (10,628,223 um²), with each partition 2724.96 um by 650 um
(1,771,224 um²) to hold its fourth staging region, as derived in the plan
under "Release 1.1 outlines". These are the placed outlines of its RTL
freeze; its routed layout is still to come. The framers of the two rings sit at pads west and east of the block and the
packet switch to the south, so the ringlet ports are on the west and east
edges, the client streams on the south edge and the register ring on the north
edge.

Port names, widths and meanings are in the interface specification. The block
is not signed off: its sign-off ends OPEN on the mutant check alone, while the
partition is signed off (release 1.0, in the release note). Figures below name
the run that gave them: the release runs ringlet-signoff-release and
mac-signoff-release, and the flat run flat-release on their databases, all
from ``make signoff`` in a clean clone of commit ``0848445``.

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
found every pin on its side in the release run.

From release 1.1 on, the order within each group is that of release 1.0.1,
so the chip's wiring to the block keeps its order. Every pin of release 1.0.1
keeps its edge and its order, and a group moves along its edge only as far as
the new die scales it. The pins that release 1.1 adds, ``s_axis_send[15:12]``,
follow ``s_axis_tvalid`` at the end of the client group. In the placed layout
of release 1.1 (2800.32 um by 3795.36 um) they stand at 982.08 um to
984.96 um from the south-west corner, and the client group starts at
894.72 um (846.24 um in release 1.0.1). The hand-off's pin order check
compares the hand-off with release 1.0.1's order and lists the added pins.

Power
=====

The block's supply pins are its TopMetal2 straps. They run east to west across
the whole core, 4.0 um wide, VDD and VSS alternating every 37.8 um, so each net
repeats at a pitch of 75.6 um. There are 51 VDD straps (the first centred at
y = 30.24 um) and 50 VSS straps (the first at y = 68.04 um), each from
x = 7.68 um to 2641.44 um. The abstract adds five shorter TopMetal2 pieces
between x = 712.8 um and 2087.24 um. Below them the top has Metal1 rails and
TopMetal1 straps in close VDD and VSS pairs at a pitch of 76.58 um, and each
partition has Metal1 rails, Metal5 straps over its SRAMs and TopMetal1 straps.

The chip's core ring must meet every TopMetal2 strap at its west and east ends.
The static IR-drop analysis of sign-off took ideal supplies at 150 VDD and 148
VSS points: both ends of every full-length TopMetal2 strap (x = 8.68 um and
2640.44 um) and both ends of each full-length TopMetal1 strap at the south and
north core edges. The abstract gives only the TopMetal2 straps as pins. A chip
that feeds the TopMetal2 ends alone therefore feeds fewer points than sign-off
assumed, and must then check the drop again with the block's GDS. The points
are written from the routed DEF by ``scripts/feed_points.py`` (``make
feed-points``) whenever the die changes.

We split the static IR-drop limit of 3% per rail between the levels, because
their drops add. Each partition keeps 2.0% and the top 1.0%, counted from the
TopMetal2 straps. The chip must deliver the supply to the straps within its
own budget.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - level
     - share
     - worst static drop, VDD / VSS
     - run
   * - ``rpr_ringlet``
     - 2.0%
     - 0.051% / 0.048%
     - ringlet-signoff-release
   * - ``rpr_mac`` (own grid)
     - 1.0%
     - 0.263% / 0.246%
     - mac-signoff-release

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
register clock pin inside the partitions and the top. The figures are from the
flat run flat-release on the databases of ringlet-signoff-release and
mac-signoff-release, without derates, and ``scripts/clock_targets.tcl`` makes
them again (``make check-clock-targets``). The slow corner is 1.08 V and
125 C, the fast corner 1.32 V and -40 C.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - clock
     - entry pin (layer, position)
     - insertion, slow (ns)
     - insertion, fast (ns)
     - skew, slow / fast (ns)
   * - ``core_clk``
     - south, Metal4, x = 1342.56 um
     - 1.85 to 2.18
     - 0.78 to 0.94
     - 0.33 / 0.17
   * - ``tx_clk``
     - south, Metal4, x = 1344.48 um
     - 1.78 to 2.25
     - 0.72 to 0.95
     - 0.46 / 0.23
   * - ``ring_clk``
     - north, Metal4, x = 1366.56 um
     - 1.63 to 1.96
     - 0.80 to 0.93
     - 0.33 / 0.13
   * - ``r0_rx_clk``
     - west, Metal3, y = 1270.50 um
     - 0.66 to 0.70
     - 0.30 to 0.33
     - 0.04 / 0.03
   * - ``r1_rx_clk``
     - east, Metal3, y = 1958.46 um
     - 0.66 to 0.70
     - 0.30 to 0.33
     - 0.04 / 0.03
   * - ``r2_rx_clk``
     - west, Metal3, y = 2646.42 um
     - 0.67 to 0.70
     - 0.30 to 0.33
     - 0.04 / 0.03
   * - ``r3_rx_clk``
     - east, Metal3, y = 3334.38 um
     - 0.66 to 0.70
     - 0.30 to 0.33
     - 0.04 / 0.03

The client and register ring budgets count from the mean clock arrival at the
port registers, which sign-off gives as 2.114 ns for ``core_clk`` and
1.841 ns for ``ring_clk`` at the slow corner, and 0.891 ns and 0.867 ns at the
fast corner (mac-signoff-release). The hand-off constraints refer these
budgets to the clock pin of one port register by ``-reference_pin``.

Resets and their release
========================

``por_n`` low resets all 15 domains at once, asynchronously, with or without
running clocks. Hold it low for at least two ``ring_clk`` periods (80 ns) with
``core_clk``, ``tx_clk`` and ``ring_clk`` running. Each domain then leaves reset
on the second edge of its own clock after ``por_n`` rises, and the ring node
loads each domain with its reset values. The release of every domain met
recovery and removal at both corners in the flat run flat-release, and the
figures by domain are in the reset results.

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
all ports, and set a hold uncertainty of 0.05 ns on every clock. The sign-off
run mac-signoff-release found 30 exceptions in the top, each with its reason.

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

All port paths met these budgets in mac-signoff-release. The worst output setup
was +1.751 ns (``scan_out[1]``, slow corner) and the worst output hold
+0.234 ns (``m_axis_tdata[39]``, fast corner). The port registers of
``core_clk`` lie within 0.068 ns of their mean arrival at the slow corner.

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
in the unit line of each file, so a reader must honour ``*C_UNIT``. Timed on
the hand-off netlist with the functional SDC, the slow-corner file gives the
top a worst setup slack of +0.618 ns (``core_clk``, from
``u_axis_in.ring_q[1]`` to ``u_axis_in.headroom_q[21]``), the same as
sign-off in mac-signoff-release (run handoff-parasitics). The hand-off folder
of release 1.0 was extracted by the router instead, with about 4% more
capacitance, and gives +0.413 ns on the same path. A chip team that holds that
folder should expect the lower figure, or take the hand-off of release 1.0.1,
which is extracted as above and whose own constraint session reads +0.618 ns
for ``core_clk`` at the slow corner.

The SRAM timing in these views comes from the kit's Liberty models and the
SRAM geometry from its abstracts, so figures that rest on them are estimates
until the block is signed off.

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
   ringlet N only while ``s_axis_send[4N+r]`` is 1. Release 1.1 keeps classes
   A0 and A1 in regions of their own, so the twelve send bits of release
   1.0.1 (3N + r) change meaning and four bits are new.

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
clock periods after the restart is forwarded. The bench results of stopping
and restarting each ringlet are in the reset results.
