=================
Integration notes
=================

We deliver ``rpr_mac`` as a hard block in IHP SG13G2. It was planned at about
2.5 mm by 3.5 mm. Built with the 2573.76 um partition (run mac-final-4) it is
2649.12 um by 3833.16 um. The framers of the two rings sit at pads west and east of it and the
packet switch sits to the south, so the block's ringlet ports are on its west
and east edges, the client streams on the south edge and the register ring on
the north edge. It holds four copies of the hardened partition ``rpr_ringlet``
and 18 SRAMs, and routes up to TopMetal1 with its power on TopMetal2.

Port names, widths and meanings are in the interface specification.

Hand-off views
==============

The Makefile builds the views from a clean checkout. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the block with the four partitions and the SRAMs merged in, pins on
       their drawing and pin layers
   * - LEF
     - abstract: outline, pins with layers, obstructions up to TopMetal1, and
       the TopMetal2 supply straps as power pins
   * - Liberty
     - one per corner, slow (1.08 V, 125 C) and fast (1.32 V, -40 C), with
       each port timed against its clock and the receive and transmit
       ports against their own clocks
   * - netlist
     - Verilog of the routed block, hierarchy kept at the partitions, scan
       chains stitched
   * - SPEF
     - extracted parasitics of the routed block, one per extraction corner
   * - SDC
     - one per mode, ``func`` and ``shift``

The SRAM timing in these views comes from the kit's Liberty models, and the
SRAM geometry from its abstracts, so figures that rest on them are estimates
until the block is signed off.

Pins
====

Sides follow the data flow:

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
``rN_tx_clk``, ``rN_txd`` and ``rN_tx_ctl``.

The south edge holds, measured from its centre:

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
the north edge, next to the ring master. ``core_clk`` and ``tx_clk`` sit at the
south centre because both trees start there and run up the block's central
spine.

Within each span the pin placer orders the pins for the shortest wiring, on
Metal3 for the west and east edges and Metal4 for the north and south edges.
The order that results is written in the LEF and the DEF of the block, and the
chip takes it from there.

Clocks
======

All clocks are asynchronous to each other. Each crossing inside the block is
a two-flop synchronizer, a Gray-coded FIFO or a held word with a handshake,
so the chip needs no constraint across the block's clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 22 22

   * - clock
     - period
     - skew target
     - insertion from the block port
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
     - 4.6 ns (about 1 ns planned)
     - may stop at any time
   * - ``ring_clk``
     - 40 ns
     - 
     - 
     - runs whenever ``por_n`` is high

In ``shift`` all clock ports run at 40 ns (25 MHz).

``core_clk``, ``tx_clk`` and ``ring_clk`` must run whenever ``por_n`` is high.
Only the receive clocks may stop, and the framer must assert ``rN_los``
whenever its clock is lost. Each ``rN_tx_clk`` is a copy of ``tx_clk`` taken
from the same tree level as the transmit output registers. The chip's SDC
declares it as a generated clock at the block pin.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - interface
     - budget
     - reference
   * - ringlet receive (``rN_rxd``, ``rN_rx_ctl``)
     - input 6.4 ns max, 1.5 ns min
     - at the block pins, to ``rN_rx_clk`` at its pin
   * - ringlet transmit (``rN_txd``, ``rN_tx_ctl``)
     - output 5.8 ns max, 0 ns min
     - at the block pins, to the forwarded ``rN_tx_clk`` at its pin
   * - client (``s_axis_*``, ``m_axis_*``)
     - input and output 3.3 ns
     - to ``core_clk``, counted from the mean clock arrival at the port
       registers, so insertion is not subtracted
   * - register ring (``rr_*``)
     - input and output 20 ns
     - to ``ring_clk``
   * - ``por_n``, ``rN_los``
     - asynchronous
     - 
   * - scan ports in ``shift``
     - input and output 50% of the shift period
     - to the shift clock

Drivers are taken as ``sg13g2_buf_4`` and loads as 10 fF on all ports.

Power
=====

The block's supply pins are its TopMetal2 straps (VDD and VSS), which the
chip's grid joins from above. Inside the block the top has Metal1 rails and
TopMetal1 straps, and each partition has Metal1 rails, Metal5 straps over its
SRAMs and TopMetal1 straps. The block routes signals on Metal1 to TopMetal1, so
the chip may route over it only on TopMetal2, between the block's straps.

The static IR-drop limit of 3% per rail counts from the block's TopMetal2
straps, with 2.0% inside each partition and 1.0% in the top. The chip must deliver
the supply to those straps within its own budget.

Scan
====

There are 20 chains, each within one clock domain, with no lockup latches:
four per partition (receive, core, transmit, ring) and four in the top (two
core, transmit, ring). The bit assignment of ``scan_in`` and ``scan_out`` is
in the interface specification.

For ``shift``, drive ``test_mode`` = 1, ``scan_en`` = 1 and ``por_n`` = 1, and
run all clock ports at 25 MHz. In ``test_mode`` the domains' resets come
from ``por_n`` and the clock gates are open, so shifting resets no flop.
In ``func`` tie ``test_mode`` and ``scan_en`` to 0. Chain lengths are given
with the stitched netlist.

Reset and clock stop
====================

``por_n`` low resets all domains at once, asynchronously, with or without
running clocks. Hold it low for at least two ``ring_clk`` periods (80 ns) with
``core_clk``, ``tx_clk`` and ``ring_clk`` running. Each domain then leaves
reset on the second edge of its own clock after ``por_n`` rises, and the ring
node loads each domain with the reset values.

``rN_los`` high holds ringlet N's receive domain in reset. It may rise and fall
at any time. It passes a two-flop synchronizer in ``core_clk`` before it
requests the reset, so the reset follows within about three core cycles. A
pulse must last at least two core periods (17.4 ns) to be sure of a reset. A
shorter pulse may be filtered and then resets nothing, and a pulse that does
reset the domain is always followed by a reload. When it falls, the receive
domain leaves reset on the second edge of ``rN_rx_clk`` and is reloaded with the programmed configuration before it
accepts a frame. The other three ringlets are not disturbed.

The partitions' core and transmit clocks are stopped and restarted only by the
block, in the out-of-service sequence. The chip never stops ``core_clk`` or
``tx_clk`` at the ports.

Software sequences
==================

Register access goes through the ring master on the north port, one command
at a time. The master holds two commands and answers a third at once with
status 10, so software that sends more must match responses by hop and
address, not by order. The packet format and addressing are in the interface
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
   write REGION_Rn, MAX_LEN_AB and MAX_LEN_C, then take each ringlet out of
   service and restart it (below) so that the add buffer takes them.
#. Write CORE_CTRL, then start client traffic, sending a frame to a region only
   while its ``s_axis_send`` bit is 1.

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
clock periods after the restart is forwarded.
