========================
Interface specification
========================

The block meets four framers on byte-wide ports with forwarded clocks, the
packet switch on two 64-bit AXI4-Stream ports and a host on a byte-wide
register ring. Inside it, the top meets each partition on 16-bit streams in
``core_clk``. Wherever two requests can meet on one address or resource, the
outcome is given below, or the order is stated to be free. Times in ringlet
clock periods refer to that ringlet's receive clock unless stated.

Ports of rpr_mac
================

N is the ringlet, 0 to 3. Budgets are in ns. Receive and transmit budgets are
taken at the block pins against the ringlet's own clock at its pin. Client
budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 12 12 15 32

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south, centre
     - 8.695 period
     - core clock, 115 MHz
   * - ``tx_clk``
     - in
     - 1
     - 
     - south, centre
     - 12.86 period
     - transmit clock for all four ringlets, 77.76 MHz
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - 40 period
     - register ring clock, 25 MHz
   * - ``por_n``
     - in
     - 1
     - async
     - south, centre
     - asynchronous
     - power-on reset, low resets all domains
   * - ``rN_rx_clk``
     - in
     - 1
     - 
     - receive edge
     - 12.86 period
     - receive clock forwarded by the framer, may stop at any time
   * - ``rN_rxd``
     - in
     - 8
     - ``rN_rx_clk``
     - receive edge
     - in 6.4 max, 1.5 min
     - received byte
   * - ``rN_rx_ctl``
     - in
     - 2
     - ``rN_rx_clk``
     - receive edge
     - in 6.4 max, 1.5 min
     - line code of ``rN_rxd``
   * - ``rN_los``
     - in
     - 1
     - async
     - receive edge
     - asynchronous
     - loss of signal, high resets the ringlet's receive domain through a
       synchronizer in ``core_clk``
   * - ``rN_tx_clk``
     - out
     - 1
     - 
     - transmit edge
     - 12.86 period
     - forwarded transmit clock
   * - ``rN_txd``
     - out
     - 8
     - ``rN_tx_clk``
     - transmit edge
     - out 5.8 max, 0 min
     - transmitted byte
   * - ``rN_tx_ctl``
     - out
     - 2
     - ``rN_tx_clk``
     - transmit edge
     - out 5.8 max, 0 min
     - line code of ``rN_txd``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - south
     - in 3.3
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - south
     - out 3.3
     - ingress beat accepted
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - south
     - in 3.3
     - frame bytes, first byte in [7:0]
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``core_clk``
     - south
     - in 3.3
     - byte enables, partial only on the last beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - south
     - in 3.3
     - last beat of the frame
   * - ``s_axis_tdest``
     - in
     - 2
     - ``core_clk``
     - south
     - in 3.3
     - ringlet, taken on the first beat
   * - ``s_axis_tuser``
     - in
     - 2
     - ``core_clk``
     - south
     - in 3.3
     - service class coded as the header's sc, taken on the first beat
   * - ``s_axis_send``
     - out
     - 16
     - ``core_clk``
     - south
     - out 3.3
     - bit 4N+r: region r of ringlet N takes a largest frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - south
     - out 3.3
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - south
     - in 3.3
     - egress beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - south
     - out 3.3
     - frame bytes, first byte in [7:0]
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``core_clk``
     - south
     - out 3.3
     - byte enables, partial only on the last beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - south
     - out 3.3
     - last beat of the frame of ringlet ``m_axis_tid``
   * - ``m_axis_tid``
     - out
     - 2
     - ``core_clk``
     - south
     - out 3.3
     - ringlet the beat came from
   * - ``rr_in_data``
     - in
     - 8
     - ``ring_clk``
     - north
     - in 20
     - command packet byte
   * - ``rr_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - in 20
     - packet byte valid
   * - ``rr_out_data``
     - out
     - 8
     - ``ring_clk``
     - north
     - out 20
     - response packet byte
   * - ``rr_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - out 20
     - packet byte valid
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - constant in each mode
     - 1 in ``shift``: resets from ``por_n``, clock gates open
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - south
     - constant in each mode
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 20
     - shift clocks
     - south
     - 50% of the shift period
     - chain inputs (table below)
   * - ``scan_out``
     - out
     - 20
     - shift clocks
     - south
     - 50% of the shift period
     - chain outputs (table below)

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ringlet
     - receive edge
     - transmit edge
   * - 0 and 2
     - west
     - east
   * - 1 and 3
     - east
     - west

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - scan bit
     - chain
   * - 4N+0
     - partition N receive (``rN_rx_clk``)
   * - 4N+1
     - partition N core (gated ``core_clk``)
   * - 4N+2
     - partition N transmit (gated ``tx_clk``)
   * - 4N+3
     - partition N ring (``ring_clk``)
   * - 16 and 17
     - top core (``core_clk``)
   * - 18
     - top transmit (``tx_clk``)
   * - 19
     - top ring (``ring_clk``)

Ports of rpr_ringlet
====================

Edges are given for the unmirrored copy. The copies placed MY have west and
east swapped. Partition budgets are in ns. The receive and transmit budgets
are the block's, tightened by 0.2 ns each way to leave room for the skew
between data and clock through the top's port buffers. Core and ring budgets count from the mean clock
arrival. Of the 8.434 ns of a core period left after uncertainty, the top keeps
4.3 ns for its register, the buffered wire and setup, and the partition keeps
4.1 ns. The register ring runs from one partition's ``rr_out_*`` straight to
the next one's ``rr_in_*``: of the 38.8 ns of a ring period left after
uncertainty, each partition keeps 16 ns inside on its side of the hop and the
wire between them 6.8 ns, so the ring budgets, the time outside the
partition, are 22.8 ns. Flat timing across the hierarchy checks the sum.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 12 12 15 32

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``rx_clk``
     - in
     - 1
     - 
     - west
     - 12.86 period
     - receive clock
   * - ``rxd``
     - in
     - 8
     - ``rx_clk``
     - west
     - in 6.6 max, 1.3 min
     - received byte, registered at the pins
   * - ``rx_ctl``
     - in
     - 2
     - ``rx_clk``
     - west
     - in 6.6 max, 1.3 min
     - line code
   * - ``tx_clk_fwd``
     - out
     - 1
     - 
     - east
     - 
     - forwarded transmit clock
   * - ``txd``
     - out
     - 8
     - ``tx_clk_fwd``
     - east
     - out 6.0 max, -0.2 min
     - transmitted byte, straight from the output registers
   * - ``tx_ctl``
     - out
     - 2
     - ``tx_clk_fwd``
     - east
     - out 6.0 max, -0.2 min
     - line code
   * - ``core_clk``
     - in
     - 1
     - 
     - south, centre
     - 8.695 period
     - core clock, gated in the top
   * - ``tx_clk``
     - in
     - 1
     - 
     - south, centre
     - 12.86 period
     - transmit clock, gated in the top
   * - ``ring_clk``
     - in
     - 1
     - 
     - south, centre
     - 40 period
     - register ring clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - south
     - asynchronous, wire at most 4.0
     - receive reset request, synchronized inside
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - asynchronous, wire at most 4.0
     - core reset request, synchronized inside
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - south
     - asynchronous, wire at most 4.0
     - transmit reset request, synchronized inside
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - in 22.8
     - ring reset, already synchronized in the top
   * - ``oos_req``
     - in
     - 1
     - async
     - south
     - asynchronous, wire at most 4.0
     - out-of-service request, level, synchronized in ``tx_clk``
   * - ``tx_idle``
     - out
     - 1
     - ``tx_clk``
     - south
     - out 6.43, sampled by a synchronizer
     - transmitter quiet after ``oos_req``, a register in ``tx_clk``
   * - ``add_valid``
     - in
     - 1
     - ``core_clk``
     - south, east third
     - in 4.3
     - add word valid
   * - ``add_sof``
     - in
     - 1
     - ``core_clk``
     - south, east third
     - in 4.3
     - the word is a frame descriptor
   * - ``add_region``
     - in
     - 2
     - ``core_clk``
     - south, east third
     - in 4.3
     - staging region of the word: 0 A0, 1 A1, 2 B, 3 C
   * - ``add_data``
     - in
     - 16
     - ``core_clk``
     - south, east third
     - in 4.3
     - descriptor or two frame bytes, first in [7:0]
   * - ``add_credit``
     - out
     - 4
     - ``core_clk``
     - south, east third
     - out 4.3
     - bit r pulses once per staging entry freed in region r, at most once
       a cycle
   * - ``rcv_valid``
     - out
     - 1
     - ``core_clk``
     - south, west third
     - out 4.3
     - copied word valid
   * - ``rcv_data``
     - out
     - 16
     - ``core_clk``
     - south, west third
     - out 4.3
     - two frame bytes, first in [7:0]
   * - ``rcv_last``
     - out
     - 1
     - ``core_clk``
     - south, west third
     - out 4.3
     - last word of the frame
   * - ``rcv_odd``
     - out
     - 1
     - ``core_clk``
     - south, west third
     - out 4.3
     - with ``rcv_last``: one byte, in [7:0]
   * - ``rcv_abort``
     - out
     - 1
     - ``core_clk``
     - south, west third
     - out 4.3
     - with ``rcv_last``: drop the frame
   * - ``fair_adv_valid``
     - out
     - 1
     - ``core_clk``
     - south, about the centre
     - out 4.3
     - local fair rate for advertisement, one pulse per interval
   * - ``fair_adv_rate``
     - out
     - 16
     - ``core_clk``
     - south, about the centre
     - out 4.3
     - local fair rate, to be sent on the partner ringlet
   * - ``fair_rcv_valid``
     - out
     - 1
     - ``core_clk``
     - south, about the centre
     - out 4.3
     - a fairness frame was received
   * - ``fair_rcv_rate``
     - out
     - 16
     - ``core_clk``
     - south, about the centre
     - out 4.3
     - its rate, for the partner's add limiting
   * - ``peer_adv_valid``
     - in
     - 1
     - ``core_clk``
     - south, about the centre
     - in 4.3
     - partner's fair rate to send
   * - ``peer_adv_rate``
     - in
     - 16
     - ``core_clk``
     - south, about the centre
     - in 4.3
     - sent in a fairness frame on this ringlet
   * - ``peer_rcv_valid``
     - in
     - 1
     - ``core_clk``
     - south, about the centre
     - in 4.3
     - partner received a rate
   * - ``peer_rcv_rate``
     - in
     - 16
     - ``core_clk``
     - south, about the centre
     - in 4.3
     - this ringlet's add limiting follows it
   * - ``rr_in_data``
     - in
     - 8
     - ``ring_clk``
     - north
     - in 22.8
     - register ring byte in
   * - ``rr_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - in 22.8
     - byte valid
   * - ``rr_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - out 22.8
     - register ring byte out
   * - ``rr_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - out 22.8
     - byte valid
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - constant in each mode
     - resets from ``por_n`` requests, gates open
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - south
     - constant in each mode
     - shift
   * - ``scan_in``
     - in
     - 4
     - shift clocks
     - south
     - half the chain clock period
     - chains: 0 receive, 1 core, 2 transmit, 3 ring
   * - ``scan_out``
     - out
     - 4
     - shift clocks
     - south
     - half the chain clock period
     - tied to 0 in the RTL, driven after stitching

The parameter ``RATE_WIDTH`` (24, and 24 to 40 accepted) sets the width of
the rate filters and shaper credits and changes no port.

Edges in this section are counted in the clock of the pin. A pin sampled "at
edge k" is taken by the k-th rising edge. An output that changes "after edge
k" changes at edge k and is first seen by edge k + 1. Figures that cross
between clocks were measured at the nominal periods (core 8.695 ns, transmit
and receive 12.86 ns, ring 40 ns) over many clock phases. Where a figure has
a range, a bench must accept every value in it.

Outputs at rest and in reset
----------------------------

Every output is a register, except ``tx_clk_fwd`` and ``scan_out``. "In
reset" means that the reset input of the output's domain is low, and the
output takes that value at once.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 30

   * - output
     - clock
     - in reset
     - after reset
     - while idle
   * - ``txd``, ``tx_ctl``
     - ``tx_clk``
     - 0, 00
     - 0, 00
     - 0, 00. ``txd`` is 0 whenever ``tx_ctl`` is 00
   * - ``tx_clk_fwd``
     - ``tx_clk``
     - runs
     - runs
     - a copy of the ``tx_clk`` it is given
   * - ``tx_idle``
     - ``tx_clk``
     - 0
     - 0
     - 0 while ``oos_req`` is low
   * - ``add_credit``
     - ``core_clk``
     - 0000
     - 0000
     - 0000
   * - ``rcv_valid``, ``rcv_last``, ``rcv_odd``, ``rcv_abort``
     - ``core_clk``
     - 0
     - 0
     - 0
   * - ``rcv_data``
     - ``core_clk``
     - 0
     - 0
     - the last word sent
   * - ``fair_adv_valid``, ``fair_rcv_valid``
     - ``core_clk``
     - 0
     - 0
     - 0
   * - ``fair_adv_rate``, ``fair_rcv_rate``
     - ``core_clk``
     - 0
     - 0
     - the last rate
   * - ``rr_out_valid``
     - ``ring_clk``
     - 0
     - 0
     - 0
   * - ``rr_out_data``
     - ``ring_clk``
     - 0
     - ``rr_in_data`` of the edge before
     - ``rr_in_data`` of the edge before
   * - ``scan_out``
     - each chain's clock
     - 0 in the RTL
     - 0 in the RTL
     - 0 in the RTL

``rr_out_data`` follows ``rr_in_data`` one ring clock late whether or not the
byte is valid. The one exception is the ring clock between a command for this
node and its response, in which ``rr_out_data`` is 0.

After the chains are stitched, each bit of ``scan_out`` is the last flop of
its chain (0 receive, 1 core, 2 transmit, 3 ring) and shows that flop's value
while ``scan_en`` is 0. It then changes only at a rising edge of its chain's
clock or when a reset input falls.

Input limits
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - input
     - limit
   * - ``rxd``, ``rx_ctl``
     - any sequence of line codes. Frames, fairness frames included, may
       follow back to back, a new first byte in the clock after a last byte
   * - ``add_*``
     - one word per core clock, and only with a credit of its region, the
       line's region first as under "Add stream". Each region takes a
       descriptor and then the frame's data words. The add stream is stopped
       before ``oos_req`` rises and sends no word until a core or transmit
       reset has ended
   * - ``peer_adv_*``
     - one pulse per rate. Four rates may wait for their fairness frames, and
       a fifth that comes before the first of them has started on ``txd`` is
       lost
   * - ``peer_rcv_*``
     - one pulse per rate, at least two core clocks apart
   * - ``rr_in_*``
     - packets of six bytes on consecutive ring clocks, back to back if
       needed. After a command for this node (hop 0) the next packet must not
       start until the seventh ring clock after its first byte
   * - ``oos_req``
     - a level, changed at any time
   * - ``rx_rst_n``, ``core_rst_n``, ``tx_rst_n``
     - asynchronous. Low for at least one ``core_clk`` period (``rx_rst_n``)
       or two (``core_rst_n``, ``tx_rst_n``). The top's reset requests are
       registers in its core clock and always keep to this. A shorter core
       or transmit pulse can leave a stray ``add_credit`` pulse 3 to 19 ns
       after the release, which the top would count, and can delay the first
       grant to after core edge 12 or 13
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``

Register ring at a partition node
---------------------------------

A packet whose first byte is sampled at edge k is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - packet
     - at ``rr_out``
   * - command with hop 0
     - ``rr_out_valid`` low after edge k, then the six response bytes after
       edges k + 1 to k + 6
   * - command with hop 1 to 7
     - the six bytes after edges k to k + 5, hop less one
   * - response, or op 00
     - the six bytes after edges k to k + 5, unchanged

A response returns the register value as it was at the edge that sampled the
address byte (k + 1). A write takes effect after byte 5 only if byte 5 is
valid.

If a packet starts at edge k + 6, right after a command for this node, its
first byte is lost and its other five bytes follow the response with no gap,
so the packets after it on the ring are misaligned. The master never does
this, because it keeps one command on the ring.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - from
     - to
   * - ``rx_clk`` edge that samples byte 19 of a copied frame
     - first ``rcv_valid`` after the 6th or 7th ``core_clk`` edge after it.
       The first ten words then leave on consecutive core clocks, and later
       words one per word received
   * - ``rx_clk`` edge that samples the last byte of a copied frame
     - ``rcv_last`` after the 5th, 6th or 7th ``core_clk`` edge after it. A
       frame of L = 24 to 29 bytes waits behind the burst of its first ten
       words, so ``rcv_last`` comes 2 x (15 - floor(L / 2)) core clocks
       later. For an even L it comes after edge 6 or 7 plus that wait (12 or
       13 for 24 bytes, 10 or 11 for 26, 8 or 9 for 28), and for an odd L
       after edge 5 or 6 plus the wait (11 or 12 for 25 bytes, 9 or 10 for
       27, 7 or 8 for 29)
   * - ``rx_clk`` edge that samples byte 0 of a class A transit frame, idle
       line
     - byte 0 on ``txd`` 23 to 24 transmit periods later
   * - ``core_clk`` edge that samples ``peer_adv_valid``, idle line
     - byte 0 of the fairness frame on ``txd`` after the 3rd ``tx_clk`` edge
       after it
   * - one ``fair_adv_valid`` pulse
     - the next one advertisement interval later (INTERVALS [15:0] transmit
       clocks, so 1479 or 1480 core clocks at the default 1000). The first
       comes about one interval after the transmit domain is loaded

The status snapshots are described under "Partition registers".

Out of service
--------------

``oos_req`` passes through a two-flop synchronizer in ``tx_clk``. Counted from
the ``tx_clk`` edge k at which its first flop samples the new level:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - ``tx_idle`` and ``txd``
   * - ``oos_req`` rises, no frame on ``txd``
     - ``tx_idle`` high after edge k + 2
   * - ``oos_req`` rises inside a class A transit frame sent through the
       bypass
     - the byte after edge k + 2 carries the abort code, and ``tx_idle``
       rises one clock later
   * - ``oos_req`` rises inside a stored PTQ or STQ frame or a fairness
       frame
     - the frame is sent to its end, and ``tx_idle`` rises one clock after
       its last byte, with the first idle code on ``tx_ctl``
   * - ``oos_req`` rises inside an add frame
     - the frame ends with the abort code when its staged words run out,
       because the top has stopped the add stream, and ``tx_idle`` rises one
       clock later
   * - ``oos_req`` high
     - no frame starts on ``txd`` after edge k + 2, and staged add frames
       that have not started are discarded
   * - ``oos_req`` falls
     - ``tx_idle`` low after edge k + 2, and a frame can start on ``txd``
       after edge k + 2
   * - ``tx_rst_n`` rises while ``oos_req`` is high
     - ``tx_idle`` high after edge 5 of the release

Reset release
-------------

Each of ``rx_rst_n``, ``core_rst_n`` and ``tx_rst_n`` ends its domain's reset
on the second edge of the domain clock after it rises. The reset input is
taken to rise between two edges, at least 1 ns before the next one, and that
next edge is edge 1. ``ring_rst_n`` is sampled, so edge 1 is the first edge
that samples it high.

The receive, core and transmit domains then load their configuration from
the ring node. A domain waits three of its own clocks after its reset ends,
and takes the next load request of the ring node. While a domain is not
loaded the ring node repeats its request every few ring clocks, so
the load ends between edge 6 and about four ring clocks later. The receive
and core domains pass nothing on until they are loaded, and the transmit
domain starts no frame.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - input rises
     - first observable event
     - at or after
     - before
   * - ``ring_rst_n``
     - a command sampled at edge 1 is answered, its response after edges 2
       to 7
     - edge 1: answered
     - edge 0: not answered
   * - ``ring_rst_n``, other domains running
     - a read of a transmit register answers status 00 (the domain reloads
       the reset values)
     - byte 0 at edge 4: 00
     - byte 0 at edge 2: 01
   * - ``rx_rst_n``
     - a frame is taken (counted in RX_FRAMES, passed on) if byte 0 is
       sampled at the edge at which the load ends, or later
     - edge 16 or later: taken
     - edge 5 or earlier: ignored
   * - ``core_rst_n``, transmit running
     - first ``add_credit`` pulse, 1111, then 1111 on each of the next 15
       core clocks
     - after edge 9 to 11
     - 0000
   * - ``core_rst_n``
     - ``rcv_*`` and ``fair_rcv_*`` start once the core domain is loaded
     - edge 6 to 19
     - 
   * - ``tx_rst_n``, core running
     - first ``add_credit`` pulse, 1111, then 16 in all as above
     - 109 to 138 ns after the rise
     - 0000
   * - ``tx_rst_n``
     - the transmit domain is loaded, and frames may start on ``txd``
     - edge 6 to 15
     - 

For the receive domain the load edge L lies from 6 to 15. A frame whose byte
0 is sampled at edge L is taken and one sampled at edge L - 1 is ignored. The
line must also have shown an idle or a last-byte code since the reset ended.

A read of a transmit register with byte 0 at ring edge 3 after ``ring_rst_n``
rises answers 00 if the eighth ``tx_clk`` edge after the rise comes at least
2.5 ns before edge 3, and 01 if it comes less than 0.5 ns before it or later.
The answer is free in between, and when a ``tx_clk`` edge is within 0.5 ns of
the rise. With ``ring_rst_n`` rising 15 ns before edge 1 at the nominal
periods, about a quarter of the phases answer 00. The grant figures hold for
reset pulses that keep to the input limits.

The same releases as seen at the block's pins, after ``por_n``, ``rN_los``,
SOFT_RESET and the out-of-service restart, are given under `Reset release of
the block`_.

Line codes
==========

``rx_ctl`` and ``tx_ctl`` qualify the byte of the same clock:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - code
     - meaning
   * - 00
     - idle, the byte is ignored
   * - 01
     - data byte of a frame
   * - 10
     - last byte of a frame
   * - 11
     - last byte of a frame, the frame is aborted

A frame starts with the first 01 or 10 after an idle or a last byte, so frames
can follow back to back. An idle inside a frame ends it as an abort. Byte
orders in this document are the order on the wire.

Frame format
============

Frames are 24 to 1616 bytes. The 18-byte header is:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - byte
     - field
     - notes
   * - 0
     - ``ttl``
     - time to live
   * - 1
     - ``baseRingControl``
     - ri [7], fe [6], ft [5:4], sc [3:2], we [1], parity [0]
   * - 2 to 7
     - ``da``
     - destination, byte 2 most significant, group bit in bit 0 of byte 2
   * - 8 to 13
     - ``sa``
     - source, byte 8 most significant
   * - 14
     - ``ttlBase``
     - 
   * - 15
     - ``extendedControl``
     - 
   * - 16, 17
     - ``hec``
     - header check, high byte first

ft is 0 idle, 1 control, 2 fairness, 3 data. sc is 0 class C, 1 class B,
2 class A1, 3 class A0. Bytes after the header are carried as they are. The
MAC neither checks nor makes the 4-byte FCS.

In the 16-bit and 64-bit words of the design, the first byte of the frame is
in bits [7:0] (AXI little-endian lanes).

HEC
---

The HEC is a CRC-16 over bytes 0 to 15 with polynomial x^16 + x^12 + x^5 + 1
(0x1021), preset to 0xFFFF, no final inversion, bits taken most significant
first within each byte. Byte 16 holds bits [15:8] and byte 17 bits [7:0]. Two
check values:

* the nine ASCII bytes ``123456789`` give 0x29B1.
* bytes 0x00, 0x01, ... 0x0F give 0x3B37, so bytes 16 and 17 are 0x3B, 0x37.

Receive decisions
=================

Bytes of a frame are numbered from 0. A frame starts with any byte that is not
idle outside a frame. It is taken only if the receive domain is loaded when its
first byte arrives. Otherwise it is ignored to its end and not counted. When
the receive reset ends, bytes are ignored up to the first idle or last-byte
code, so a frame cut by the reset is not taken from its middle.

A taken frame gets one decision, registered at the clock that takes byte 17.
The rules are tried in this order:

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 8 36

   * - rule
     - condition
     - transit
     - copy
     - counted
   * - 1
     - HEC does not match
     - no
     - no
     - ``hec_errors``
   * - 2
     - ft is fairness
     - no
     - no
     - fair rate passed on
   * - 3
     - sa equals the station address
     - no
     - no
     - 
   * - 4
     - da equals the station address
     - no
     - yes
     - 
   * - 5
     - group bit of da set, ``ttl`` above 1
     - yes
     - yes
     - 
   * - 6
     - group bit of da set, ``ttl`` 0 or 1
     - no
     - yes
     - ``ttl_expired``
   * - 7
     - otherwise, ``ttl`` above 1
     - yes
     - no
     - 
   * - 8
     - otherwise, ``ttl`` 0 or 1
     - no
     - no
     - ``ttl_expired``

The group bit is bit 0 of byte 2, and ft and ``ttl`` are taken as received. A
transit frame is sent on with ``ttl`` - 1 in byte 0, a HEC over bytes 0 to 15
with that ``ttl`` in bytes 16 and 17, and the other bytes as received.
Classes A0 and A1 transit through the PTQ, classes B and C through the STQ.

A frame that ends badly is an abort, whatever its decision:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - frame end
     - result
   * - last-byte code 10, 24 to 1616 bytes
     - good frame
   * - last-byte code 11
     - abort
   * - idle inside the frame
     - abort
   * - shorter than 24 bytes
     - abort
   * - byte 1616 arrives (giant)
     - abort after the first 1616 bytes, the rest ignored

Each abort counts one in ``aborts``. A frame that ends before byte 17 gets no
decision and never reaches ``txd`` or ``rcv_*``, whatever came before it on
the line. Classes B and C are stored whole in the STQ before they leave, so a
class B or C transit frame that aborts is dropped. A class A transit frame can
leave through the PTQ bypass before it has ended, and one that aborts then
ends on ``txd`` as below, N being the bytes that arrived (1616 for a giant).
A class A frame that aborts without having taken the bypass can be dropped.
A class A frame of 18 or 19 bytes that ends badly is dropped.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - end at ``rxd``, or on the add stream
     - end on ``txd``
   * - abort code, or a runt of 20 to 23 bytes
     - N bytes if N is odd, N - 1 if N is even, the abort code on the last
       of them
   * - idle inside the frame, or a giant
     - N bytes if N is odd, the abort code on the last of them. If N is
       even, N + 1 bytes, the abort code on the extra byte, whose value is
       undefined
   * - add frame whose staging runs dry, or transit frame cut by a reset
     - the abort code on the byte after the last good one at most, its value
       undefined

A copied frame that aborts ends on ``rcv_*`` with ``rcv_abort``. A frame that
reaches byte 17 has its HEC checked, so a short frame with a bad HEC counts in
both ``hec_errors`` and ``aborts``. A fairness frame passes its rate (bytes 18
and 19, high first) to ``fair_rcv_*`` only if it ends with code 10 and is 24
bytes or longer.

The receive counters are 16 bits, wrap, and are cleared by the receive reset.
``frames`` counts the frames taken.

A copied frame goes to the core domain, which delivers it on ``rcv_*`` as
received at the pins, with its original ``ttl`` and HEC, while
CORE_CTRL.copy_enable is 1 and the core domain is loaded. It is dropped
otherwise.

Fairness frame
==============

The transmitter makes a 24-byte fairness frame each time a partner rate
arrives on ``peer_adv_*``, and sends it ahead of any other frame at the next
frame boundary, never while out of service:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - value
   * - 0
     - ``ttl`` = 1
   * - 1
     - ri = the partner's ringlet id (the inverse of TX_CTRL.ringlet_id),
       fe = 0, ft = fairness, sc = A0, we = 0, and the parity bit set so that
       the byte has odd parity
   * - 2 to 7
     - da = all ones (broadcast)
   * - 8 to 13
     - sa = station address, most significant byte first
   * - 14
     - ``ttlBase`` = 1
   * - 15
     - ``extendedControl`` = 0
   * - 16, 17
     - HEC
   * - 18, 19
     - fair rate, high byte first
   * - 20 to 23
     - zero

The frame travels on this ringlet but carries the partner ringlet's fair rate.
Rates on the ports are 16-bit fractions of the line rate, 0xFFFF being the
full line rate and 0 nothing.

Client streams
==============

Ingress
-------

A client frame is a whole 802.17 frame, header included, sent as consecutive
beats of ``s_axis`` with no other frame between them. ``tdest`` (ringlet) and
``tuser`` (class) are taken from the first beat. Every beat but the last has
all eight ``tkeep`` bits set, and the last has its kept bytes contiguous from
[7:0], so the length is 8 x (beats - 1) plus the kept bytes of the last beat.
The MAC writes sc from ``tuser`` into bits [3:2] of byte 1 and the HEC over
bytes 0 to 15 into bytes 16 and 17. TTL, the parity bit and the other bytes
are sent as given.

Each ringlet's add buffer has four regions, one per class, and region r
holds class 3 - r:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``tuser``
     - region r
     - largest frame M
   * - 3 (A0)
     - 0 (A0)
     - MAX_LEN_AB [10:0]
   * - 2 (A1)
     - 1 (A1)
     - MAX_LEN_A1 [10:0]
   * - 1 (B)
     - 2 (B)
     - MAX_LEN_AB [26:16]
   * - 0 (C)
     - 3 (C)
     - MAX_LEN_C [10:0]

Release 1.1 keeps classes A0 and A1 apart from the client port to transmit
selection, so the send bits of release 1.0.1 (3N + r for three regions) now
read 4N + r.

A frame of L bytes takes ceil(L / 8) + 1 words of its region (a length word
and the data). The largest frame of a region takes W = ceil(M / 8) + 1 words.

Reservation and send
--------------------

* When a frame's first beat is accepted, the MAC reserves W words of its
  region if the free words less the words already reserved are at least W.
  Otherwise the whole frame is accepted, discarded and counted in
  ADD_DISCARDS_Rn.
* At the frame's last beat the reservation is replaced by the words the frame
  really takes.
* ``s_axis_send[4N+r]`` is a register. It is 1 when region r of ringlet N has
  free words less reserved words of at least W, computed from the state after
  this cycle's reservation and frees, and ringlet N is in service.
* A frame whose first beat is accepted in a cycle in which its send bit is 1,
  and whose length is at most M, is never discarded for space. A frame started
  while its send bit is 0 may be stored or discarded, and a discard is
  counted.

A frame is accepted to its last beat, discarded and counted once in
ADD_DISCARDS_Rn when:

* its send bit is 0 in the cycle after its first beat is accepted, when the
  MAC judges it (no room, or the ringlet out of service),
* it is longer than M of its class (found at the beat that exceeds it) or
  shorter than 24 bytes (found at its last beat),
* its ringlet leaves service while it is coming in.

Beats of a discarded frame that were already queued are taken back, and the
add buffer's write pointer returns to the frame's start.

``s_axis_tready`` and ``s_axis_send`` are registers. ``s_axis_tready`` never
falls because one region is full. It falls only while the 28-beat ingress FIFO
holds more than 26 beats after this cycle's push and pop, and while the top
core domain is in reset or not yet loaded. The FIFO fills only while an add
buffer gives the SRAM to a read (one cycle in eight at most) or to a frame's
length word (one cycle per frame). A single maximum-length frame into an empty
FIFO sees no stall, but back-to-back maximum-length frames to a ringlet that
is also adding can see ``tready`` fall for single cycles.

Egress
------

The receive buffer keeps a 256-word region per ringlet and releases a frame to
``m_axis`` only when its last word is stored. A frame takes ceil(L / 8) + 1
words. One beat a cycle leaves within a frame of one ringlet, and each frame
costs one more read cycle for its length word. ``m_axis`` carries the bytes of each copied frame with ``tid`` = its
ringlet. Beats of complete frames of different ringlets may interleave beat
by beat. The beats of one ringlet's frame are in order and never interleaved
with another frame of the same ringlet, and frames of one ringlet leave in the
order they were received. The order among ringlets is free. ``tlast`` marks
the last beat of the frame of ringlet ``tid``, and ``tkeep`` is all ones
except on that beat, where it is (1 << (L mod 8)) - 1 unless L is a multiple
of 8.

A copied frame is dropped whole and counted in RCV_DROPS_Rn when it ends with
``rcv_abort``, when its region or its ringlet's two-word write queue has no
room for its next word, or when its ringlet's ``rcv_*`` become masked while it
comes in (a partition core reset). A frame that the partition began while its
``rcv_*`` were masked is still dropped, without a count, when the mask clears
in its middle. A dropped frame does not reach ``m_axis``. With every ringlet
at its line rate the write queues do not fill.

Streams between the top and a partition
=======================================

Add stream
----------

The top sends a frame on ``add_*`` as a descriptor word with ``add_sof`` = 1,
``{sc[1:0], 3'b000, len[10:0]}``, followed by ceil(len / 2) data words, all
with the ``add_region`` of the frame. The last data word of an odd-length
frame holds one byte in [7:0]. The header bytes are those the client gave.

Each of the four regions has a staging FIFO of 16 entries with a credit loop
of its own, and the partition grants every credit the top holds. A word uses
one credit, and ``add_credit[r]`` gives one. The top may send at most one word
a cycle and only with a credit for its region. Words of different regions may
interleave. The words of one region are one frame after another.

The transmitter starts an add frame once the frame's descriptor and eight
of its data words (all of them for a frame of fewer than eight) have crossed
into ``tx_clk`` and the frame wins the selection. It then takes one byte
every transmit clock, so one word every two. If the next word has not crossed
in time the frame ends with the abort code (see "Receive decisions" for where
it lies). The top must therefore keep a frame's region fed from its
descriptor to its last word. The eight staged words last 16 transmit clocks
(206 ns, 23 core clocks), which covers the time the top takes to name the
frame's region as the line's region from its first freed entries and to
fetch and send its next words. A larger number would stall add frames of one
region back to back, because the staging of the region on the line holds
about eight words while the top keeps pace with the line.

The top sends one word a core clock. The words of the line's region go
first, then those of regions A0, A1, B and C in that order, each word only
with a credit of its region. The line's region is the region of the latest
``add_credit`` pulse, the lowest region when several pulse in one cycle, and
region A0 after reset and after the add stream stops. Only the region whose
frame is on the line frees staging entries steadily, so the top names it
within a few clocks of the frame's start.

A region whose frame is not on the line frees only the entries that its
staging takes ahead of the line: the descriptor and the first two data words
of its next frame. It therefore sends at most 19 words (its 16 credits and
those 3) until its frame starts, and while one frame is on the line the three
other regions take at most 57 clocks of the add stream. Every other clock
goes to the line's region whenever it has a word and a credit. A region
without a credit, such as one whose frame waits for its shaper, takes no
clock and delays no word of another region.

A partition core or transmit reset empties the staging. The top, which
asserts those resets, stops the add stream as under "Where requests meet" and
holds each credit counter of the partition at 0, ignoring ``add_credit``,
until it releases the reset. Once the core side of a region's staging link
runs, the partition grants that region 16 credits, one pulse per core cycle,
and then one per entry freed. It grants nothing while the link is down, and
a word that reaches a link that is down is not taken and returns no credit.
There is no fixed wait, and credits returned by the old link are never
counted.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - event
     - top's counter
     - partition
   * - add stream stopped (soft reset bit, out of service)
     - held at 0, pulses ignored
     - freed entries still returned, ignored by the top
   * - partition core or transmit reset
     - held at 0
     - staging and credit return emptied, nothing granted
   * - reset released
     - counts pulses from 0
     - link comes up, 16 grants per region, then one per entry freed

Copied-frame stream
-------------------

``rcv_*`` are registers and carry copied frames with no back-pressure, one
word per ``rcv_valid``. The first word after reset or after a word with
``rcv_last`` starts a frame. ``rcv_odd`` with ``rcv_last`` says the last word
holds one byte in [7:0]. ``rcv_abort`` with ``rcv_last`` means drop the frame.

A frame appears only once its decision is known and the byte after byte 19
has been seen. A copied frame of 18 to 20 bytes ends before or on its decision
word (bytes 18 and 19), so it is dropped and never appears on ``rcv_*``. This
holds for a frame cut by an idle right after byte 19 as well, whose end is
seen one receive clock after the decision word. A copied frame of 21 to 23
bytes is sent and ends with ``rcv_abort``. The partition holds the first ten words (bytes 0 to
19) and then sends them one a cycle, followed by the rest as it arrives. A
frame that has started on ``rcv_*`` ends with ``rcv_last`` and ``rcv_abort``
when it aborts at the pins, when the receive-to-core link goes down, or when
a new frame starts at the receiver before its end (the word is empty). For
the abort code or a runt the abort is on the word that carries the last byte,
with ``rcv_odd`` as for a good frame. For an idle inside the frame or a giant
it is on the word after the last byte, with ``rcv_odd`` low: an empty word if
an even number of bytes arrived, otherwise the word that holds the last byte
in [7:0] and an undefined byte in [15:8]. CORE_COPIED counts
copied frames that ended without an abort.

Fairness exchange
-----------------

All four fairness groups are in ``core_clk``, one pulse of ``*_valid`` per
rate. The top connects partners (0, 1) and (2, 3):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - partition output
     - partner input
   * - ``fair_adv_*`` (local fair rate, once per advertisement interval)
     - ``peer_adv_*``: sent as a fairness frame on the partner ringlet
   * - ``fair_rcv_*`` (rate in a fairness frame received here)
     - ``peer_rcv_*``: the partner's allowed add rate follows it

Inside the partition ``peer_adv_*`` and ``peer_rcv_*`` cross into the
transmit clock, ``fair_adv_*`` comes out of it, and ``fair_rcv_*`` comes from
the receive clock, each through a FIFO of depth 4. A rate that finds its FIFO
full is lost, and later rates pass as usual. Rates arrive once per interval
(1000 transmit clocks by default), so the FIFOs do not fill in service. While a
partner is in reset the top sends the defaults given under "Where requests
meet".

The add limit is set once per aging interval from the add rate that the next
aging would give, and a fairness-eligible frame that starts below it is sent
whole. Class C adds of 24 to 40 bytes under an allowed rate of 1/16, 1/8 and
1/4 of the line, with the reset INTERVALS and FAIR_COEF, take 0.059 to 0.077,
0.121 to 0.139 and 0.246 to 0.264 of the line over 20,000 transmit clocks, with
the class backlogged from the arrival of the rate.

Register ring
=============

Packets
-------

A packet is 6 bytes on consecutive ring clocks with ``*_valid`` high:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - content
   * - 0
     - op [7:6], hop [5:3], 0 [2], status [1:0]
   * - 1
     - register address
   * - 2 to 5
     - data [31:24], [23:16], [15:8], [7:0]

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - op
     - meaning
     - status
     - meaning
   * - 01
     - read
     - 00
     - ok
   * - 10
     - write
     - 01
     - target domain in reset or not yet reloaded, nothing written
   * - 11
     - response
     - 10
     - timeout, or a command refused by a full master (from the master)
   * - 00
     - not used
     - 11
     - no such node or register

Route and timing
----------------

The ring runs master, ``u_ringlet3``, ``u_ringlet2``, ``u_ringlet1``,
``u_ringlet0``, top node, master. Each partition node decrements the hop of a
command that passes it, and a command that arrives with hop 0 is for that node.
The host therefore addresses:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - hop
     - node
   * - 0
     - ``u_ringlet3``
   * - 1
     - ``u_ringlet2``
   * - 2
     - ``u_ringlet1``
   * - 3
     - ``u_ringlet0``
   * - 4
     - top node (``mac_regs``)
   * - 5 to 7
     - none: the command returns to the master, which answers status 11

A node turns a command for itself into a response in place, with op 11, hop
0, the status, the address and the data. Responses pass the nodes unchanged.
The host must ignore the hop field of a response.

A response made at a partition node or at the top node leaves two ring clocks
after each input byte, because the status in byte 0 depends on the address in
byte 1. The six bytes stay on consecutive clocks. A partition node passes
every other packet in one ring clock. The top node registers its input before
it decodes, so it passes packets in two ring clocks as well.

The master takes a command from ``rr_in_*``, sends it round the ring and
returns the response on ``rr_out_*`` as six consecutive bytes. It has one
command on the ring and holds one more, and sends them in arrival order. A
command beyond these two is answered at once and never goes round the ring,
so its response can come before those of the earlier commands, and the order
between them is free.

On an idle master a command whose byte 0 is sampled on ``rr_in_*`` at ring
edge k is handled at the following edges. The status and the read value are
those at the edge that samples the address byte at the node.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - answered by
     - address byte at the node
     - data bytes 2 to 5 taken
     - response on ``rr_out_*``
   * - ``u_ringletN`` (hop 3 - N)
     - edge k + 13 - N
     - with the address byte
     - after edges k + 23 to k + 28
   * - top node (hop 4)
     - edge k + 14
     - at edges k + 16 to k + 19, one each
     - after edges k + 22 to k + 27
   * - master (hop 5 to 7)
     - 
     - 
     - after edges k + 22 to k + 27

A command that is held leaves the master as if its byte 0 had been sampled at
edge j - 12, where j is the edge after which the last response byte of the
command ahead appears, or at its own edge if that is later.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - response
   * - a response (op 11) returns
     - passed on as it came, with the node's status
   * - the command itself returns (op 01 or 10, no node took it)
     - op 11, status 11, the other bytes as returned
   * - nothing returns within 256 ring clocks after the command's first byte
       left the master
     - op 11, status 10, the command's hop, address and data, and a
       response that returns later is dropped
   * - a command while one is on the ring and one is held
     - op 11, status 10 at once, the command's hop, address and data
   * - a host packet with op 00 or 11
     - op 11, status 11 at once, the other bytes echoed, never sent round
   * - a run of valid bytes shorter than six
     - none, the bytes are dropped

In the data bytes of a response a write echoes the written data. A read answered 00
returns the register. A partition node returns 0 for a read it does not answer
00, and the top node and the master echo the command's data bytes.

The ring domain leaves reset on the second ``ring_clk`` edge after ``por_n``
rises, so the first command taken is one whose byte 0 is sampled at edge 3. A
command that starts before then gets no answer.

A write takes effect in its domain after the domain's load, a few ring clocks
and domain clocks after the response. While that load is under way, an access
to the same domain answers status 01.

Partition registers
===================

Registers are 32 bits. Bits not listed read as 0 and are ignored on write.
Domain names the clock domain that receives the value or gives the status.
RW registers are kept in the ring node and read back from it.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 8 38 18

   * - addr
     - name
     - domain
     - access
     - fields
     - reset value
   * - 0x00
     - ID
     - none
     - RO
     - [31:0] identifier
     - 0x5250_0001
   * - 0x01
     - STATUS
     - none
     - RO
     - [0] rx ready, [1] core ready, [2] tx ready
     - 0
   * - 0x02
     - STATION_LO
     - rx, tx
     - RW
     - [31:0] station address bits [31:0]
     - 0
   * - 0x03
     - STATION_HI
     - rx, tx
     - RW
     - [15:0] station address bits [47:32]
     - 0
   * - 0x04
     - TX_CTRL
     - tx
     - RW
     - [0] ringlet_id, [1] fair_enable
     - ringlet_id 0, fair_enable 1
   * - 0x05
     - STQ_LOW_MED
     - tx
     - RW
     - [8:0] low, [24:16] medium, in 128-bit STQ words
     - low 64, medium 96
   * - 0x06
     - STQ_HIGH_FULL
     - tx
     - RW
     - [8:0] high, [24:16] full, in 128-bit STQ words
     - high 128, full 384
   * - 0x07
     - RATE_A0
     - tx
     - RW
     - [31:0] committed rate of class A0, fraction of the line rate
     - 0
   * - 0x08
     - RATE_A1
     - tx
     - RW
     - [31:0] committed rate of class A1
     - 0
   * - 0x09
     - RATE_B
     - tx
     - RW
     - [31:0] committed rate of class B
     - 0
   * - 0x0A
     - FAIR_COEF
     - tx
     - RW
     - [3:0] age, [7:4] low-pass, [11:8] ramp up, [15:12] ramp down, each a
       power of two
     - 2, 6, 6, 6
   * - 0x0B
     - INTERVALS
     - tx
     - RW
     - [15:0] advertisement, [31:16] aging, in tx clocks, values below 128
       act as 128
     - 1000, 1000
   * - 0x0C
     - SHAPER_LIMITS
     - tx
     - RW
     - [15:0] low limit, [31:16] high limit, in bytes. Every shaper passes at
       a credit at or above the low limit, and none while high is below low
     - 1616, 3232
   * - 0x0D
     - CORE_CTRL
     - core
     - RW
     - [0] copy_enable
     - 1
   * - 0x10
     - RX_FRAMES
     - rx
     - RO
     - [15:0] frames started at the pins
     - 0
   * - 0x11
     - RX_HEC_ERRORS
     - rx
     - RO
     - [15:0] frames stripped for a bad HEC
     - 0
   * - 0x12
     - RX_TTL_EXPIRED
     - rx
     - RO
     - [15:0] transit frames stripped for TTL
     - 0
   * - 0x13
     - RX_ABORTS
     - rx
     - RO
     - [15:0] abort code, idle inside a frame, runt or giant
     - 0
   * - 0x14
     - TX_FAIR
     - tx
     - RO
     - [15:0] local fair rate (upper 16 bits), [31:16] allowed rate
     - see below
   * - 0x15
     - TX_STQ_WORDS
     - tx
     - RO
     - [9:0] STQ occupancy in 128-bit words: stored frames, their length
       words and the frame being written, less words read ahead
     - 0
   * - 0x16
     - TX_FRAMES
     - tx
     - RO
     - [15:0] frames ended on the line (last byte or abort), fairness frames
       included
     - 0
   * - 0x17
     - CORE_COPIED
     - core
     - RO
     - [15:0] frames delivered on ``rcv_*``
     - 0

RATE_* hold fractions of the line rate in units of 2^-32. The shapers round a
committed rate up to their credit step, 2^-(``RATE_WIDTH`` - 18) of the line
(1/64 at width 24, 1/16384 at 32), and the unreserved rate, the line less the
A0 rate, down to the same step, as given under "Rounding" in the
specification. Counters are 16 bits, wrap, and are cleared
by their domain's reset. After a transmit reset TX_FAIR holds the full line
(0xFFFF) in both fields until the first aging interval brings the local fair
rate down to the unreserved rate. The allowed rate stays 0xFFFF until a rate arrives on ``peer_rcv_*``. It
returns to 0xFFFF when fair_enable is cleared, and stays there after
fair_enable is set again until the next rate arrives. After fair_enable is
cleared, TX_FAIR[15:0] changes to the unreserved rate at the next update of
the local fair rate, 71 transmit clocks after the end of an aging interval,
and not at the write.

The A0 credit starts at 0 when the transmit domain is loaded and earns
nothing while RATE_A0 is 0. After RATE_A0 is raised from 0, the first class
A0 frame therefore waits until the credit has reached the low limit of
SHAPER_LIMITS, even if no A0 frame was ever sent. With F = ``RATE_WIDTH`` - 18,
c = ceil(RATE_A0 x 2^F / 2^32) credit steps of 2^-F byte per transmit clock
and a low limit Lo above 0, its first byte is on ``txd`` after transmit edge
L + W, L being the edge at which the transmit domain loads the new rate, with

   W = ceil(Lo x 2^F / c) + 3

and each further byte of the frame one clock later. Two of the three clocks
are the registered rate and one is the registered pass flag. The high limit
does not change W while it is at least Lo, and no A0 frame starts while it is
below Lo. W assumes that
the frame is staged and that nothing of a higher row of transmit selection is
on the line or pending, so a fairness frame or class A transit delays it by
its own length. Classes A1 and B wait for their own credit in the same way.
With the reset limits (Lo 1616, high 3232) and RATE_A0 0x4000_0000, c is 16
at width 24, and W is 6467 clocks (83.2 us) at any width, because a quarter
of the line needs no rounding. A 512-byte frame then ends 6978 clocks
(89.7 us) after the load.

Because a frame starts only at a credit of Lo or more, class A0 sends at most
rate x t + M - Lo bytes in the t clocks after the raise, M being the largest
class A0 frame. With Lo at least M (1616 against 512 at reset) it never runs
ahead of its reservation, so reserved and unreserved traffic together stay
within the line.

A domain is ready when it is out of reset, holds the ring's values, and no
load to it is under way. A write makes its domain not ready for about three
ring clocks while the new word is loaded.

The counters reach the ring node as snapshots. The node takes a new snapshot
of each domain's counters every three ring clocks, whatever the domain's
clock, and keeps the last one while the domain is in reset. A read does not
wait for a snapshot. It returns the node's copy at the clock of its address
byte, so the response leaves as early as any other. Counted from the domain
clock edge at which a counter changes, a read whose byte 0 is sampled at the
6th ring clock edge after it or later returns the new value, and one sampled
at the 2nd edge or earlier returns the old value (measured 2.4 to 5.4 ring
periods). All counters of a domain are taken at the same domain clock edge,
so a read never returns a value half changed, and two counters of one domain
read in one snapshot agree with each other. Reads in separate commands may
come from different snapshots.

Rules:

* ID and STATUS always answer status 00, whatever the domains do.
* A write to a read-only register answers status 11 and writes nothing,
  whatever the state of its domain.
* Any other access to a register of a domain that is not ready answers status
  01 and writes nothing. This includes reads of the status registers.
* STATION_LO and STATION_HI are loaded into both the receive and the
  transmit domain. A write answers status 01 and changes neither domain when
  either is in reset or not loaded, so the two copies stay equal.
* An address not in the table answers status 11.

Top registers
=============

The top node (hop 4) keeps its registers in ``ring_clk`` and delivers them to
the top core domain with ``cfg_load``. The top core domain is reset only by
``por_n``, so its registers answer status 01 only until its first load after
power-on, and 00 from then on. ID always answers 00. A write to ID, OOS_STATUS
or a counter answers 11, and so does an address not in the table.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 8 38 18

   * - addr
     - name
     - domain
     - access
     - fields
     - reset value
   * - 0x00
     - ID
     - none
     - RO
     - [31:0] identifier
     - 0x5250_1001
   * - 0x01
     - OOS_REQ
     - top core
     - RW
     - [3:0] take ringlet N out of service while bit N is 1
     - 0
   * - 0x02
     - OOS_STATUS
     - top core
     - RO
     - [3:0] ringlet N out of service (its transmit gate seen off), [7:4]
       its sequence busy
     - 0
   * - 0x03
     - SOFT_RESET
     - top core
     - RW
     - [3:0] receive, [7:4] core, [11:8] transmit reset of ringlet N, held
       while the bit is 1
     - 0
   * - 0x04 to 0x07
     - REGION_R0 to REGION_R3
     - top core
     - RW
     - [8:0] region A0 words, [18:10] region A1 words, [28:20] region B
       words, region C has 512 - A0 - A1 - B
     - A0 68, A1 36, B 204 (C 204)
   * - 0x08
     - MAX_LEN_AB
     - top core
     - RW
     - [10:0] largest class A0 frame, [26:16] largest class B frame, in bytes
     - 512, 1616
   * - 0x09
     - MAX_LEN_C
     - top core
     - RW
     - [10:0] largest class C frame, in bytes
     - 1616
   * - 0x0A
     - MAX_LEN_A1
     - top core
     - RW
     - [10:0] largest class A1 frame, in bytes
     - 256
   * - 0x10 to 0x13
     - ADD_DISCARDS_R0 to _R3
     - top core
     - RO
     - [15:0] ingress frames of ringlet N discarded, at ingress, at a flush,
       and each frame stopped inside when the add stream stopped
     - 0
   * - 0x14 to 0x17
     - RCV_DROPS_R0 to _R3
     - top core
     - RO
     - [15:0] copied frames of ringlet N dropped before egress
     - 0

Each region must hold at least one largest frame of its class (W words, as
under "Client streams"). At reset W is 65 for A0, 33 for A1 and 203 for B and
C, 504 of the 512 words, against regions of 68, 36, 204 and 204 words. With
class A0 at 512 bytes and classes B and C at 1616, region A1 can have at most
512 - 65 - 203 - 203 = 41 words, so an A1 frame can be at most 320 bytes. A
larger A1 setting needs a smaller B or C setting. The add buffer and the
ingress accounting of a ringlet take REGION_Rn and the MAX_LEN registers only
while that ringlet is out of service, which includes the restart after
``por_n``. A new value therefore applies to a ringlet after it has been
taken out of service and restarted, and its queued frames are discarded then.

OOS_STATUS and the counters reach the top node as snapshots of the top core
domain, taken with the same handshake as in the partitions. The node takes a
new snapshot every three ring clocks. Counted from the core clock edge at
which a counter changes, the node's copy holds the new value from the 3rd to
the 6th ring clock edge after it (measured 2.57 to 5.53 ring periods). On an
idle master, a read whose byte 0 is sampled on ``rr_in_*`` at ring edge k
returns the new value of a counter that changed before ring edge k + 9, and
the old value of one that changed after ring edge k + 12 (measured 9.54 to
11.41 ring periods after edge k). Its response leaves after edges k + 22 to
k + 27, and a read held behind one command leaves as given under "Route and
timing". As at a partition node, the value is taken at the address byte, so a
read never returns a value half changed.

Reset release of the block
==========================

``por_n`` resets every domain. It passes through a two-flop synchronizer in
each of the top's three domains (core, transmit and ring), and the top core
domain drives the reset requests of the four partitions. After power-on the
top runs the restart of the out-of-service sequence for every ringlet, so the
partitions leave reset together about 30 core clocks after the top. Each
partition ends its own resets and loads its domains as given under `Reset
release`_. This section gives the releases as seen at the block's pins.

Edges are counted as under "Ports of rpr_ringlet", in the clock of the pin
that is accessed. Edge 1 of a clock is its first rising edge after the
reference event, a pin "sampled at edge k" is taken by the k-th edge, and an
output that changes "after edge k" is first seen by edge k + 1. The figures
were measured in simulations of the whole block at the nominal periods over
random phases of all the clocks (600 to 1000 phases for the internal events,
12 to 100 for each access boundary), and each was traced through the RTL.
The release edge R of the power-on and out-of-service sequences and the
edges counted from it are derived from the steps below and hold for every
phase, because the phases that give the ends of those ranges are too rare for
random phases to find.
Where a figure is a range over phases, an access at its upper bound always
sees the released behaviour and one before its lower bound never does.

Power-on
--------

The reference is the rise of ``por_n``, with every clock edge at least 1 ns
away from it. The release runs as follows:

#. Each top domain leaves reset at its edge 2.
#. The top node's load request leaves at ring edge 3. The top core domain
   takes it at the third core edge after that (core edge 12 to 17) and raises
   ``s_axis_tready`` one clock later.
#. The top transmit domain counts 16 cycles of the open transmit gates and
   reports at transmit edge 19. The report crosses into the core clock, and
   the top core domain releases the receive, core and transmit requests of
   all four partitions at core edge R, 30 to 32. Every ringlet is in service
   from R + 1.
#. Each partition ends its resets and loads its domains from its ring node.
#. ``rcv_*`` and ``fair_*`` are unmasked after core edge R + 65.

The release edge R is set by whichever of two waits ends last. The top core
domain leaves reset at its edge 2 and counts 16 clocks, which alone would
release the partitions at core edge 20. The transmit report of step 3 is
taken by the core clock through a two-flop synchronizer. With k the first
core edge after transmit edge 19,

   R = max(20, k + 3)

and ``s_axis_send`` rises after core edge R + 2. With ``tx_clk`` at 12.86 ns,
transmit edge 19 comes 232.5 to 243.3 ns after ``por_n`` rises, so R is 20 in
every phase when ``core_clk`` is slower than 15.15 ns, and above 20 in every
phase when it is faster than 13.73 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``core_clk`` period (ns)
     - R
     - ``s_axis_send`` first 1 after core edge
   * - 8.695
     - 30 to 32
     - 32 to 34
   * - 10
     - 27 to 29
     - 29 to 31
   * - 12
     - 23 to 25
     - 25 to 27
   * - 13
     - 21 to 23
     - 23 to 25
   * - 14
     - 20 to 22
     - 22 to 24
   * - 15
     - 20 or 21
     - 22 or 23
   * - 16 to 25
     - 20
     - 22

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - pins
     - first event
     - at or after
     - before
   * - ``rr_in_*``
     - command taken and answered
     - byte 0 sampled at ring edge 3
     - edge 2 or earlier: no answer, the bytes are dropped
   * - ``rr_out_*``
     - response to the first command
     - after ring edges 25 to 30, or 26 to 31 from a partition node
     - 
   * - ``rr_in_*``
     - status 00 from every register of the top and the partitions
     - every command taken
     - 
   * - ``s_axis_tready``
     - first high
     - after core edge 13 to 18
     - low, no beat taken
   * - ``s_axis_send``
     - the four bits of each ringlet first 1
     - after core edge 32 to 34 (R + 2)
     - 0
   * - ``s_axis_*``
     - frame stored and sent
     - first beat taken at the edge at which its ``s_axis_send`` bit first
       rises (32 to 34), or later
     - one edge earlier: discarded and counted in ADD_DISCARDS_Rn
   * - ``rN_rxd``
     - frame taken and counted in RX_FRAMES
     - byte 0 sampled at receive edge 31 or later (boundary 28 to 31)
     - edge 27 or earlier: ignored
   * - ``rN_rxd`` to ``rN_txd``
     - transit frame forwarded
     - byte 0 at receive edge 31 or later (boundary 29 to 31)
     - edge 28 or earlier: not forwarded
   * - ``rN_rxd`` to ``m_axis_*``
     - copied frame delivered
     - byte 0 at receive edge 43 or later (boundary 41 to 43)
     - edge 40 or earlier: dropped without a count
   * - ``rN_txd``
     - frames may start
     - transmit domain loaded after transmit edge 28 to 31
     - idle
   * - ``rN_tx_clk``
     - runs
     - from the first ``tx_clk`` cycle, while ``por_n`` is low as well
     - 

No register access after power-on answers 01. The top node counts its core
domain as loaded from ring edge 6 and every partition domain is ready after
ring edge 11, while the first command taken reaches the address decode of a
node at ring edge 13 at the earliest. A frame
whose byte 0 arrives after the receive domain has loaded but before the
transmit domain has is counted in RX_FRAMES and not forwarded, so the two
boundaries differ. Delivery on ``m_axis`` waits for the unmasking, and its
boundary holds for any frame length because the first copied word leaves
only after byte 19. The partition core domains are loaded after core edge 40
to 45 and grant their first add credits after core edge 44 to 46, so a frame
stored before then waits in the add buffer.

Loss of signal
--------------

The reference is the fall of ``rN_los``, at least 1 ns before the next
``rN_rx_clk`` edge, which is edge 1. The level passes a two-flop synchronizer
in ``core_clk`` and the request register, so the receive request of ringlet N
rises at core edge 3 and the partition's receive reset ends at receive edge 3
or 4. The receive domain then reloads from its ring node. No other domain is
reset.

While the receive domain is in reset its ring node repeats the load request
about every four ring clocks, and the domain takes the first request that
arrives after it has settled. Where that cycle stands at the fall depends on
how long ``rN_los`` was high, so the load ends at receive edge 7 to 17 over
clock phases and pulse widths. A frame is taken when its byte 0 is sampled at
the load edge or later, as under `Reset release`_.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - pins
     - first event
     - at or after
     - before
   * - ``rN_rxd``
     - frame taken (counted in RX_FRAMES, passed on)
     - byte 0 sampled at receive edge 17 or later (boundary 7 to 17)
     - edge 6 or earlier: ignored
   * - ``rr_in_*``
     - receive registers of ringlet N answer 00
     - address byte at the node at ring edge 8 or later (the domain is
       ready again after ring edge 4 to 7)
     - address byte at edge 4 or earlier: 01

The ring node sees the reset through a two-flop synchronizer, so the receive
registers answer 01 from at most three ring clocks after ``rN_los`` rises. A
pulse shorter than that can leave a read that reaches the node just after the
fall answering 00.

SOFT_RESET
----------

The reference is ring edge 0, the edge that samples byte 0 of the write that
clears the bit, on an idle master. Edge 1 of every clock is its first edge
after it. The top node commits the write at ring edge 19 and its load request
leaves at ring edge 20. The top core domain takes the new value at core edge
95, or 96 in a few phases, which is the third core edge after ring edge 20.
The receive request rises one core clock later, and the core and transmit
requests two clocks later. The partition then ends its reset and loads the
domain as under `Reset release`_. How long the bits were held decides where
the ring node's repeated load request stands at the release, so each load
edge is a range over phases.

Ingress frames for the ringlet are accepted and stored all the while, because
``s_axis_send`` does not depend on SOFT_RESET. They wait in the add buffer
until the partition grants credits on ``add_credit``, and their first word
leaves on ``add_*`` three core clocks after the first credit.

.. list-table::
   :header-rows: 1
   :widths: 14 34 28 24

   * - bit
     - first event
     - at or after
     - before
   * - receive
     - frame taken on ``rN_rxd``
     - byte 0 sampled at receive edge 78 or later (boundary 71 to 78)
     - edge 70 or earlier: ignored
   * - core
     - first ``add_credit`` pulse, 1111, then one on each of the next 15
       core clocks
     - after core edge 106 or 107
     - 0000
   * - core
     - first word of a waiting frame on ``add_*``
     - after core edge 109 or 110
     - none
   * - core
     - ``rcv_*`` of the ringlet taken again
     - after core edge 162 or 163
     - masked
   * - transmit
     - first ``add_credit`` pulse, 1111, then 16 in all as above
     - after core edge 110 to 113
     - 0000
   * - transmit
     - first word of a waiting frame on ``add_*``
     - after core edge 113 to 116
     - none
   * - receive, core
     - registers of the domain in ringlet N answer 00
     - byte 0 sampled at ring edge 14 + N or later, which for ringlets 0
       and 1 is every command after the write
     - byte 0 at ring edge 11 + N or earlier: 01
   * - transmit
     - registers of the domain in ringlet N answer 00
     - byte 0 sampled at ring edge 15 + N or later, which for ringlet 0 is
       every command after the write
     - byte 0 at ring edge 11 + N or earlier: 01

The receive domain is loaded at receive edge 71 to 78 and the core domain at
core edge 104 to 114. The transmit domain is loaded at transmit edge 71 to
81. The domains are ready again after ring edge 24 to 26 (receive and core)
or 24 to 27 (transmit). A command sent before the write's response is back is
held by the master and handled as if its byte 0 had been sampled at ring edge
15, as under "Route and timing". Such a read answers 00 for every domain of
ringlet 0 and for the receive and core domains of ringlet 1. It may answer
either status for the transmit domain of ringlet 1 and for every domain of
ringlets 2 and 3.

Out-of-service restart
----------------------

The reference is ring edge 0, the edge that samples byte 0 of the write that
clears bit N of OOS_REQ, with ringlet N out of service and an idle master.
The top core domain takes the new value at core edge 95 or 96 and opens the
gates one clock later, at core edge G. The transmit side sees the open gate at
transmit edge 66 or 67 and reports 16 gated cycles later, at transmit edge 83
or 84. The top core domain then releases the partition's requests at core
edge R, 126 to 129. The ringlet is in service from R + 1, ``s_axis_send``
rises after R + 2, and ``rcv_*`` and ``fair_*`` are unmasked after R + 65.

The gate enable passes a two-flop synchronizer in ``tx_clk``, so the report
comes 18 transmit periods after the first transmit edge that follows core
edge G. That is 231.5 to 244.3 ns, or 26.62 to 28.10 core periods, after G.
As after power-on, R = k + 3 with k the first core edge after the report, so
k lies from G + 27 to G + 29 and R from G + 30 to G + 32 over the phases of
``tx_clk``. G is 96, or 97 when core edge 1 comes within 0.06 ns of ring
edge 0. R is 129 only with G at 97 and the report in the first 0.88 ns after
core edge 125.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - pins
     - first event
     - at or after
     - before
   * - ``s_axis_send``
     - the four bits of ringlet N first 1
     - after core edge 128 to 131
     - 0
   * - ``s_axis_*``
     - frame to ringlet N stored and sent
     - first beat taken at the edge at which its ``s_axis_send`` bit first
       rises (128 to 131), or later
     - one edge earlier: discarded and counted in ADD_DISCARDS_Rn
   * - ``rN_rxd`` to ``rN_txd``
     - transit frame forwarded
     - byte 0 sampled at receive edge 100 or later (boundary 93 to 100)
     - edge 92 or earlier: not forwarded
   * - ``rr_in_*``
     - registers of ringlet N answer 00
     - byte 0 sampled at ring edge 21 + N or later
     - edge 17 + N or earlier: 01
   * - ``add_credit``
     - first pulse, 1111
     - after core edge 140 to 143 (R + 14)
     - 0000
   * - ``rcv_*`` of ringlet N
     - unmasked, copied frames reach ``m_axis`` again
     - after core edge 191 to 194
     - a frame begun while masked is dropped

The partition domains are ready after ring edge 30 to 33 (receive), 32
(core) and 32 or 33 (transmit). A read sent before the write's response is
back is held by the master, as under "Route and timing", and one at edge 18 +
N to 20 + N may answer either status.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ingress frame to a region with less than W words free and unreserved
     - accepted to its last beat, discarded, ADD_DISCARDS_Rn counts it,
       ``tready`` stays high (timing under "Reservation and
       send")
   * - ingress frame to an out-of-service ringlet
     - accepted, discarded and counted
   * - out-of-service request while frames of that ringlet are being added
     - the rest of each frame being added (one per region at most) and every
       queued frame of the ringlet in the add buffer are discarded and
       counted, and a frame that has started on the wire ends with the abort
       code
   * - register access to a domain in reset or not loaded
     - status 01, nothing written, read data 0 from a partition node
   * - write to REGION_Rn or MAX_LEN while the ringlet is in service
     - status 00, taken by the add buffer at the ringlet's next restart
   * - write to STATION with one of its two domains in reset
     - status 01, neither domain written
   * - partner exchange while the partner's core domain is in reset (its
       ``fair_*`` masked)
     - the top sends ``peer_rcv_rate`` = 0xFFFF once when the mask is set,
       so add limiting is released, and sends no ``peer_adv_*``, so no
       fairness frame is made for the partner
   * - ``peer_*`` to a partition whose core is in reset
     - not sent by the top, ignored by the partition
   * - two or more frames complete in the receive buffer together
     - all drain at once, their beats interleaved by ``tid``, and the order among
       ringlets is free
   * - a command reaches the master while one is outstanding
     - queued, one deep, and sent when the response of the outstanding one
       has been returned
   * - a third command while one is outstanding and one is queued
     - answered at once with status 10 and never sent round, so its response
       can come before theirs, and the order between them is free
   * - a host packet with op 00 or 11 while commands are outstanding
     - answered at once with status 11, so its response can come before
       theirs
   * - ``peer_adv_*`` arrives while a fairness frame is pending
     - the rate waits in the FIFO (depth 4) and is sent in its own fairness
       frame after the pending one
   * - a fairness frame pending and a PTQ frame ready at the same frame
       boundary
     - the fairness frame goes first
   * - SOFT_RESET bit and the out-of-service sequence ask for the same domain
     - the domain is held in reset while either asks
   * - OOS_REQ bit cleared before its ringlet is out of service
     - the sequence finishes taking the ringlet out, then restarts it
   * - SOFT_RESET core or tx bit set while frames are on the add stream
     - in every region whose frame the top has begun to read from its add
       buffer, the rest of that frame is read out, dropped and counted once
       in ADD_DISCARDS_Rn, up to four frames at once. A frame whose descriptor
       was sent is always among them. A frame whose descriptor was not sent is
       either among them or waits in the add buffer and is sent whole once the
       partition's grants arrive after the release
   * - an A1 add frame held by its shaper, or by the STQ at full, while A0
       add frames wait
     - A0 frames leave as their own shaper allows, because each class has a
       staging FIFO and a selection row of its own
   * - ``rcv_*`` mask clears while the partition is inside a copied frame
     - the tail is dropped without a count
   * - ``rN_los`` while the ringlet is out of service
     - no effect beyond the reset already asserted
   * - ``rN_los`` pulse shorter than about two ``core_clk`` periods
     - may be filtered by its synchronizer and reset nothing. A pulse that
       resets the receive domain is always followed by a reload
