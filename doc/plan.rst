=========================================
Lumajang-RPR MAC datapath specification
=========================================

The block is the MAC datapath of a metro-access ring switch. It joins two
IEEE 802.17 dual rings, so it serves four ringlets at OC-12 (77.76 MHz byte
clock, one byte a clock). Framers sit at pads west and east of the block and
the packet switch sits to the south. The kit is IHP SG13G2, the core clock is
115 MHz. The block holds four partitions of about 37,400 placed cells each,
about 59,000 placed cells of the top's own and 18 SRAMs (runs ringlet-r20 and
mac-cts1).

Figures below are at the slow corner (1.08 V, 125 C) unless stated.
Sizes that rest on the SRAM abstracts (LEF) and timing that rests on the SRAM
Liberty models are estimates until the routed block has been signed off.

What the ports and registers show is specified in the interface
specification. How chip integration uses the block is in the integration notes,
and the review of this plan is kept in the design review.

Data flow
=========

Ringlets 0 and 1 are the two ringlets of ring A, and 2 and 3 those of ring B.
Ringlets 0 and 2 flow west to east, 1 and 3 east to west. The partners (0, 1)
and (2, 3) exchange fairness information, because the fair rate of one ringlet
is advertised upstream on the other.

A frame arrives byte-wide with a forwarded receive clock. The partition checks
the 18-byte header and its HEC, then strips, copies or transits the frame by
station address and TTL. A transit frame crosses once into the transmit clock
and waits in the primary transit queue (PTQ, class A) or the secondary transit
queue (STQ, classes B and C). A copied frame crosses into the core clock and
goes to the top's receive buffer, which the client reads as a 64-bit
AXI4-Stream. Client frames enter on a second 64-bit stream, wait in the add
buffer of their ringlet, and are staged into the partition's transmit clock
by class. The transmitter chooses among the fairness frame, the PTQ, the add
classes and the STQ by dual-queue selection, gated by the credit shapers and
the fairness limit, and sends byte-wide with a forwarded clock.

Configuration and status travel on a 25 MHz register ring that runs through
the top and all four partitions.

Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 16 20 13 25 26

   * - level
     - instances
     - size estimate
     - synthesized
     - macros
   * - ``rpr_ringlet``
     - ``u_ringlet0`` to ``u_ringlet3``
     - 16,000 cells
     - 28,822 logic cells at ``RATE_WIDTH`` 24 (ringlet-signoff-full;
       29,597 at 32 in ringlet-synth)
     - PTQ 1 x 512x32, STQ 2 x 512x64
   * - ``rpr_mac`` (own logic)
     - one
     - 13,000 cells
     - 37,512 logic cells (mac-signoff-pre3; 43,208 before the FIFO clock
       gates, rtl-credit-grant)
     - add buffer 4 x 512x64, receive buffer 2 x 512x64

Logic cells leave out the SRAMs, the partitions, buffers and tie cells, as the
sign-off size check counts them.

Both levels are well over their estimates. The partition is about 1.8 times
its 16,000 cells. It passes the size check, which allows 1.5 times the 32,000
cells of the limits (48,000 logic cells). The top's own logic is about 2.9
times its 13,000 cells and under its ceiling of 39,000 logic cells (1.5 times
the 26,000 cells of the limits). It was over that ceiling until each entry of
the ingress and egress FIFOs got a clock gate in place of its hold
multiplexers (43,208 to 37,512 logic cells). We have neither padded the
estimates nor cut function to meet them. The largest users in the top are the
ingress, the receive buffer and the four add buffers. The outlines under
"Derived sizes" follow the measured areas.

The partition is hardened once and placed four times. The SRAMs are
``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
each behind a wrapper (``sram_512x32``, ``sram_512x64``) that ties the BIST
pins off and ``A_DLY`` to 1. Their read access is 6.4 ns at the slow corner
(kit Liberty), so each SRAM output is captured by a register at its pins with
no logic in front of it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 24 16 38

   * - clock (SDC name)
     - source
     - period
     - reaches
   * - ``core_clk``
     - chip clock pad, port ``core_clk``
     - 8.695 ns (115 MHz)
     - top core logic, and each partition through its own gate
   * - ``r0_rx_clk`` to ``r3_rx_clk``
     - forwarded by each framer
     - 12.86 ns (77.76 MHz)
     - one partition's receive logic (partition pin ``rx_clk``)
   * - ``tx_clk``
     - timing-reference pad
     - 12.86 ns
     - top transmit domain, and each partition through its own gate
   * - ``r0_tx_clk`` to ``r3_tx_clk``
     - generated from ``tx_clk`` at partition pin ``tx_clk_fwd``
     - 12.86 ns
     - the framer, as the transmit port's clock
   * - ``ring_clk``
     - register ring, port ``ring_clk``
     - 40 ns (25 MHz)
     - ring master, top registers and the ring nodes

All clocks are asynchronous to each other, and the four receive clocks are
asynchronous among themselves. A receive clock stops without warning on loss
of signal. The partition's constraints use the pin names ``rx_clk``,
``core_clk``, ``tx_clk``, ``tx_clk_fwd`` and ``ring_clk``.

There are two modes:

* ``func``: the clocks above, ``test_mode`` and ``scan_en`` at 0.
* ``shift``: all clock ports run at 40 ns (25 MHz), ``test_mode`` and
  ``scan_en`` are 1, and the clock gates pass their clocks through their test
  enables.

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) for each partition's core
and transmit clock sit in the top, near the clock roots. The enable of each
gate is a register in that gate's own clock, so a stop or a restart never
leaves a runt pulse. The forwarded transmit clock leaves the partition through
one more gate cell with its enable tied to 1, taken from the same tree level
as the transmit output registers, so the clock and data paths to the pins
match.

Each entry of the top's ingress FIFO (28 entries) and egress FIFO (8 entries)
has a clock gate of its own on ``core_clk``, enabled by the write to that
entry. This takes the place of a hold multiplexer in front of each of the
2,672 storage flops. These gates pass their clocks while ``scan_en`` is 1, so
shift reaches the storage flops and capture still tests the write enables.

Reset domains
=============

Each domain asserts its reset asynchronously and releases it through a
``reset_sync`` in its own clock, on the second rising edge after the request
rises. There are 15 domains.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - domain
     - clock
     - synchronizer in
     - reset requested by
   * - partition receive (4)
     - ``rx_clk`` of that ringlet
     - the partition
     - ``por_n``, ``rN_los`` (synchronized in ``core_clk``), SOFT_RESET rx
       bit, out-of-service sequence
   * - partition core (4)
     - gated ``core_clk``
     - the partition
     - ``por_n``, SOFT_RESET core bit, out-of-service sequence
   * - partition transmit (4)
     - gated ``tx_clk``
     - the partition
     - ``por_n``, SOFT_RESET tx bit, out-of-service sequence
   * - top core
     - ``core_clk``
     - the top
     - ``por_n``
   * - top transmit
     - ungated ``tx_clk``
     - the top
     - ``por_n``
   * - ring
     - ``ring_clk``
     - the top
     - ``por_n``

``rN_los`` passes a two-flop synchronizer in the top's ``core_clk`` before it
requests the receive reset. A pulse shorter than about two ``core_clk``
periods may be filtered there and then resets nothing. A pulse that does reset
the domain clears its ``loaded`` flag, so it is always followed by a reload.

The top transmit domain holds the enable registers of the four transmit clock
gates. The ring reset is synchronized once in the top and reaches the ring
nodes of the partitions as ``ring_rst_n``.

The partition pins ``rx_rst_n``, ``core_rst_n`` and ``tx_rst_n`` carry raw
requests from the top. In ``test_mode`` the top drives each request from
``por_n``, and ``reset_sync`` takes both its flops' reset and its output from
``por_n``, so scan controls the resets and shifting a chain clears no
synchronizer or a domain.

We build and time the reset trees like clock trees. Recovery and removal at
115 MHz must be met at all flops of the core domains, around the macros, at
both corners with OCV.

Crossings
=========

Each crossing of data between two clocks uses ``async_fifo``, which embeds
the two-sided reset handshake ``xing_link``, or ``cfg_load`` for
configuration. Single control levels use ``sync_bit``. There are no other
crossing structures.

Crossing reset handshake
------------------------

Each side of a crossing has its own ``xing_link``, whose state register
(down, ready, run) the other side reads through two flops. The rules:

* A reset of either side takes that side down, and the other side sees it and
  goes down too. A side leaves down only after the peer has left run, so a
  reset of any length is always seen.
* A side in reset holds its view of the peer at run. On release it clears
  nothing and stays down until it has really sampled the peer leaving run
  (CX-1 under "Model-checked protocols").
* The Gray pointers and their synchronizers have no reset of their own. Each
  side clears its pointers only from its own link, after the peer has stopped
  using them, so an asynchronous reset never changes a value that the other
  clock samples.
* The FIFO moves data only while both sides are in run. A side acts only on a
  peer state seen twice in a row, because an asynchronous reset of the peer
  can leave a one-cycle mix of bits.
* The side that keeps running ends its frame in flight. A transmitter ends a
  cut-through frame with the abort code, and a receiver of a stored frame
  drops it.

The top's add credits are granted, not assumed. After a partition core or
transmit reset the top holds its credit counters for that partition at 0. The
partition grants 16 credits per region, one pulse per core cycle, once the
core side of that region's staging link runs, and grants nothing while the
link is down. A word that reaches a link that is down is not taken and returns
no credit. No fixed wait is needed, and credits returned by the old link
cannot be counted.

Configuration load
------------------

The ring node keeps the configuration registers in ``ring_clk`` and delivers
each domain's word with its own ``cfg_load``. A load is a request toggle with
the word held still until the domain acknowledges it. The domain's ``loaded``
flag is cleared by the domain's reset and set only by a finished load. When
the ring side sees the flag fall, it starts a reload of all registers of that
domain, so a reset of any length, even one that ``ring_clk`` never samples,
ends in a reload.

The domain must never answer a request level that it first saw after its own
reset, and the ring must never take an acknowledgement that a domain reset
produced. Otherwise a short domain reset followed by a write lets the domain
take the held word while it changes (CX-2 and CX-4 under "Model-checked
protocols"). The domain's answer and its request synchronizer therefore keep
their value through a domain reset. They are reset only by the ring reset,
brought into the domain clock by a reset synchronizer, and a domain reset
shows to the ring only through the ``loaded`` flag.

A domain whose ``loaded`` flag is low discards the frames it receives and
starts no transfer. The receive domain writes nothing into the transit or copy
crossings, the core domain delivers no copied frame, and the transmit domain
selects no frame, discards transit entries at its intake and sends idle. A
register access to a domain that is in reset or not loaded is answered with
status 01 and writes nothing. Because a domain cannot run on reset values, a
short ``rN_los`` pulse can at worst delay the ringlet by one reload.

Status words go the other way. The ring node keeps a recent copy of each
domain's status in ``ring_clk`` by a continuous snapshot handshake, so a read
answers without waiting on the domain.

Ringlet partition
=================

Units, west to east in the unmirrored copy:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - clock
     - job
   * - ``rlt_rx_if``
     - rx
     - captures ``rxd`` and ``rx_ctl`` in registers at the pins
   * - ``rlt_rx_parse``
     - rx
     - header, HEC check, strip, copy or transit decision, TTL decrement and
       new HEC on transit, fairness frames taken off
   * - ``rlt_rx_cross``
     - rx to tx, rx to core
     - transit FIFO to tx (16 entries of two bytes with frame codes), copy
       FIFO to core (16 entries), and a FIFO of 4 for received fair rates
   * - ``rlt_tx_intake``
     - tx
     - holds each header until its decision, drops stripped frames, feeds
       class A to the PTQ and classes B and C to the STQ
   * - ``rlt_ptq``
     - tx
     - PTQ in the 512x32, store and forward with a length word ahead of each
       frame, and a cut-through bypass while the queue is empty
   * - ``rlt_stq``
     - tx
     - STQ in the two 512x64 as one 128-bit word (8 KB), store and forward with
       a length word per frame, low, medium, high and full thresholds
   * - ``rlt_add_stage``
     - core to tx
     - add staging per region (A0, A1, B, C), 16 entries each, each with its
       own credit loop, and one credit-return crossing with four counts
   * - ``rlt_fair_cross``
     - core to tx, tx to core
     - FIFOs (depth 4) for the advertised, partner and received fair rates
   * - ``rlt_shaper`` x4
     - tx
     - credit shapers A0, A1, B (committed rate) and D (downstream)
   * - ``rlt_fairness``
     - tx
     - conservative-mode fairness, advertisements, add limiting
   * - ``rlt_tx_sel``
     - tx
     - dual-queue selection, fairness frame, HEC of add frames
   * - ``rlt_tx_if``
     - tx
     - output registers, ``tx_ctl`` and the forwarded clock
   * - ``rlt_copy``
     - core
     - copied frames to the top's receive buffer
   * - ``rlt_ring_node``
     - ring
     - register node and configuration registers, one ``cfg_load`` per domain

We run the transit queues and their SRAMs on the partition's transmit clock, so
a class A frame crosses one clock boundary between the pins. Frames are 24 to
1616 bytes, and 802.17 frames carry no length field, so each store-and-forward
memory keeps a length word ahead of each frame. The STQ thresholds count these
length words.

Transit queues
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - queue
     - word
     - length word
     - words per frame of L bytes
   * - PTQ
     - 32 bits, 4 bytes
     - [10:0] length, [13:12] class
     - 1 + ceil(L / 4), 405 for 1616 bytes
   * - STQ
     - 128 bits, 16 bytes
     - [10:0] length
     - 1 + ceil(L / 16), 5 for 64 bytes, 103 for 1616

The first byte of a frame is in bits [7:0] of a word (of the low macro in the
STQ). The slot of the length word is reserved when a frame starts and written
after its last data word, and only then is the frame counted as stored, so the
reader sees complete frames only. A frame that ends with an abort, or whose
next word does not fit, is removed by moving the write pointer back to its
length word, and the rest of it is discarded. A frame of 1616 bytes always fits
an empty PTQ. The transmit intake holds each frame until its decision entry,
drops stripped frames there, and routes classes A0 and A1 to the PTQ and B
and C to the STQ by header byte 1.

The STQ occupancy is the write pointer less the read pointer. It counts stored
words, length words and the words of the frame being written, less the words
already read ahead of the line. The thresholds compare with it. SRAM read data are
registered at the macro pins and used two cycles after the read. Four PTQ words
and three STQ words are read ahead of the line, and the next frame's length
word is read as soon as the current frame has started, so stored frames also
leave back to back.

Transit latency
---------------

A cut-through frame leaves only after the HEC decision has crossed. By then
the transit FIFO already holds the header, so the reader has more than 16
bytes in hand and does not starve on synchronizer phase or clock tolerance. The
target is 32 ringlet clock periods, first byte in to first byte out, for class
A with an empty PTQ and an idle transmitter.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - periods
   * - input register, 18 header bytes, HEC decision registered
     - 19
   * - decision written with the next FIFO entry
     - 1
   * - write pointer through a two-flop synchronizer, with phase
     - 4
   * - read register
     - 1
   * - PTQ bypass and transmit selection
     - 1
   * - output register
     - 1
   * - total, against 32
     - 27

With the two clocks 100 ppm apart each way, a 1616-byte frame drifts by 0.3
periods, well inside the 5 periods of margin. The partition's unit testbench
measured 24.7 periods for a class A0 transit frame. The figure against the
target comes from the top-level latency run.

Transmit selection
------------------

The transmitter makes one selection at each frame boundary and takes the first
row that can start:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - row
     - source
     - condition
   * - 1
     - nothing
     - out of service, or the transmit domain not loaded
   * - 2
     - fairness frame
     - one is pending
   * - 3
     - PTQ (stored, or the bypass)
     - a class A transit frame is ready
   * - 4
     - add A0, from region A0
     - passA0
   * - 5
     - add A1, from region A1
     - passA1, STQ below full
   * - 6
     - STQ
     - STQ at or above high, passD
   * - 7
     - add B (committed), from region B
     - passB, STQ below high
   * - 8
     - add B (above committed) from region B, or add C from region C
     - passD, add limit not reached, STQ below high
   * - 9
     - STQ
     - passD

The next frame is chosen in the cycle after the last byte of the current one
has been taken, so frames leave back to back with no idle byte between them.
Each add class has its own staging region and its own row, so the head of
region A0 never waits on the head of another class. The STQ conditions use
threshold flags registered a clock earlier, so they lag the STQ by one
transmit clock, and a new shaper rate takes effect two clocks after it is
loaded.

The bypass serves a class A transit frame only when row 3 wins the first
selection after the frame's decision has crossed, the PTQ holds no frame and
the line is free. A frame that loses to a fairness frame, or arrives during
out of service, is written to the PTQ and sent from there, which keeps class A
order. A cut-through frame whose next entry is missing ends with the abort
code. A fairness frame waits for the next boundary like any other and is not
sent while out of service. An add frame is ready for selection once its
descriptor and eight of its data words (all of a shorter frame) are staged,
and one whose staged words run dry ends with the abort code. Out of service cuts an add frame on the wire in this way,
because the top stops the add stream and discards the rest of the frame.

Shapers
-------

There are four credit shapers: A0, A1 and B at their committed rates, and D
(downstream) at the unreserved rate, the line rate less the A0 rate. A credit
is a signed ``RATE_WIDTH`` word with 18 integer bits, so one byte is
2^(``RATE_WIDTH`` - 18) units and a 16-bit limit fits with a frame below
zero. The line rate is one byte per transmit clock. The credit floor is
-65536 bytes.

* Each shaper earns its rate, caps at the high limit and spends the bytes sent
  in the same clock. A selection reads the credit after all bytes sent so
  far, the last byte of the previous frame included.
* Every shaper passes at a credit at or above the low limit of
  SHAPER_LIMITS, and none passes while the high limit is below the low limit.
  The pass flag is registered together with the credit.
* D is spent by all bytes except class A0 adds, class A0 transit and
  fairness frames. A1 and committed B adds pay their own shaper and D, and
  only their own shaper decides whether they start. STQ transit and
  fairness-eligible adds (B above its committed rate, and C) need passD.
* While the transmit domain is not loaded the credits are 0 and no shaper
  passes. When it is loaded, A0, A1 and B start at 0 and D at the low limit,
  so transit and fairness-eligible traffic may leave at once after a restart.
  A committed class waits until its shaper has earned the low limit. The
  wait of the first class A0 frame after RATE_A0 is raised is given exactly
  under "Partition registers" in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - frame
     - A0
     - A1
     - B
     - D
     - fairness count
   * - fairness frame, PTQ transit of class A0
     - 
     - 
     - 
     - 
     - 
   * - PTQ transit of class A1, STQ transit
     - 
     - 
     - 
     - charged
     - forward
   * - add A0
     - charged
     - 
     - 
     - 
     - 
   * - add A1
     - 
     - charged
     - 
     - charged
     - 
   * - add B within its committed rate
     - 
     - 
     - charged
     - charged
     - 
   * - add B above its committed rate, add C
     - 
     - 
     - 
     - charged
     - add

Fairness
--------

Fairness runs in conservative mode. The working group's simulation study of
service-class coexistence with conservative-mode fairness defines the
behaviour, including separate ramp-up and ramp-down coefficients and D gating
STQ transit, and warns about integer rounding of rates. The study of
transmission selection algorithms covers the credit shaper.

* Rates are ``RATE_WIDTH``-bit fractions of the line rate, all ones being the
  full line. The exchanged 16-bit rates are their upper 16 bits, with 0xFFFF
  for the full line.
* Each aging interval (at least 128 transmit clocks) the fairness-eligible add
  bytes and the forward bytes of the interval become 16-bit fractions of the
  interval. Aged and low-pass rates use old - old/2^k + new/2^k with
  truncation, k being the age or low-pass coefficient register.
* The station is congested when the STQ holds its low threshold or more, or
  the aged add rate plus the aged forward rate exceeds the unreserved rate.
* Ramp steps round up and are at least one unit, because a truncating
  shift stops short of its target by up to 2^k - 1 units, a quarter of the
  line at width 24 with k = 8.
* The local fair rate is updated after each aging interval, 71 transmit
  clocks after its end, and the add limit 95 clocks after it. The update
  takes fair_enable as it stands 68 clocks after the end of the interval, so
  a write of TX_CTRL that the transmit domain has loaded by then decides the
  row of that update, even if it was written after the interval ended. The
  rate starts at the full line after reset and comes down to the unreserved
  rate at the first update.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - local fair rate
   * - fairness disabled
     - unreserved
   * - not congested
     - up by (unreserved - rate) / 2^up
   * - congested, not congested at the last interval
     - the lower of the rate and the low-pass add rate
   * - congested, STQ at or above high
     - down by rate / 2^(down - 1)
   * - congested, STQ at or above medium, or add plus forward above unreserved
     - down by rate / 2^down
   * - congested otherwise (STQ between low and medium)
     - held

The row "fairness disabled" applies from the first update after fairness
is disabled. Until that update the local fair rate, and TX_FAIR[15:0],
keep their last value. The allowed rate in TX_FAIR[31:16] reads 0xFFFF
from the clock after the write is loaded, and the advertisement is 0xFFFF
from the next advertisement.

The result stays at or below the unreserved rate. Each advertisement interval (at
least 128 transmit clocks) one rate goes out on ``fair_adv_*``. It is 0xFFFF
when fairness is disabled or the upper 16 bits of the local fair rate equal
those of the unreserved rate, and those upper 16 bits otherwise.
``fair_adv_rate`` changes only in the core clock cycle in which
``fair_adv_valid`` is high, and holds the last rate sent between pulses. It
is 0 from a core reset until the first pulse.

The allowed rate is the last rate received on ``peer_rcv_*`` while
fairness is enabled. It is 0xFFFF after reset and from the clock after
fairness is disabled, and rates that arrive while fairness is disabled are
dropped. When fairness is enabled again the allowed rate stays 0xFFFF, so
adds are not limited until the next rate arrives, which the partner sends
within one of its advertisement intervals.

A fairness-eligible add frame may start while the add rate, as the next
aging would leave it with this interval's counted add bytes, is below the
allowed rate, or while the allowed rate is 0xFFFF. For a frame whose first
byte is on txd at transmit clock t, the count holds the add bytes on txd up
to clock t - 3. Each byte is counted a clock after it is sent and the
decision is registered, so the two add bytes just ahead of a start are not
counted. An add frame that follows another add frame back to back
therefore starts on a count that leaves out the last two bytes of that
frame, and may start when the interval's add bytes are up to one past the
count at which the limit is reached. After one idle clock the count misses
one byte, and after two idle clocks none. Comparing the aged rate alone
lets such adds run 60% above a received limit of 1/8.

Each ``peer_adv_*`` pulse is sent as one fairness frame carrying its rate,
through a FIFO of depth 4 whose write side is in ``core_clk`` and whose read
side is in the transmit domain. A transmit reset (SOFT_RESET tx bit, or the
out-of-service sequence) takes the read side down at once. The write side
sees it a few core edges later, clears its pointers and waits in ready, and
drops the pulses that arrive meanwhile. So a rate whose fairness frame has
not started on txd when ``tx_rst_n`` falls is lost, and a fairness frame on
txd is cut as any frame is. Loss of signal requests only the receive reset,
which holds neither side of this FIFO, so partner rates are sent throughout.

After ``tx_rst_n`` rises, with core edge 1 and transmit edge 1 the first of
each clock after the rise, the crossing comes up as follows:

#. The partition's synchronizer ends the transmit reset at transmit edge 2.
#. The read side samples the write side's ready state twice and once more
   to see it stable, so it clears its pointers and is ready at transmit
   edge 6. It runs at transmit edge 7, because the write side has been ready
   since the reset.
#. The write side samples the read side's state at every core edge, first
   ready at c1, the first core edge after transmit edge 6. When c1 + 1 also
   comes before transmit edge 7 it has seen ready twice and runs from core
   edge c1 + 3. Otherwise it waits for run twice and runs from c1 + 4.
#. The first pulse written is the one sampled at the next edge, E = c1 + 4 or
   c1 + 5. At the nominal periods E is core edge 12 to 15.

This holds when ``tx_rst_n`` has been low for at least four core clocks, so
that the write side is ready before the read side first samples it (200
releases each after pulses of 4, 6 and 8 core clocks matched it, and 2 of 200
after pulses of 2 core clocks came 1 and 3 edges later). The top
holds every transmit request far longer. After a shorter pulse the read side
may first wait for the write side to leave run, and E can be later.

Every pulse sampled at core edge E or later is sent as a fairness frame with
its rate, and every pulse sampled from the fall of ``tx_rst_n`` to edge E - 1
is lost. A rate written before the transmit domain is loaded (transmit edge 6
to 15) waits in the FIFO and leaves at the first frame boundary after the
load. At most four rates can wait, so a fifth pulse before the first of them
has started on txd is lost, as under the partition's input limits. The top
passes at most one partner rate per advertisement interval of the partner
(at least 128 transmit clocks), so in the block the FIFO never overflows
after a transmit reset.

We measured E at the partition's pins over random clock phases, with a pulse
on each of core edges 1 to 30 after the release, the first fairness frame
naming the edge (``make partner-edge``, seeds 1 to 3, 500 releases of each
kind per seed). The derived edge held in every transmit-only release.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - release at the pins
     - E (core edge)
     - releases at each edge
   * - ``tx_rst_n`` alone, core running (SOFT_RESET tx bit)
     - 12 to 15
     - 12: 148, 13: 503, 14: 510, 15: 339
   * - ``core_rst_n`` and ``tx_rst_n`` together (out-of-service restart,
       power-on)
     - 12 to 17
     - 12: 153, 13: 945, 15: 280, 16: 89, 17: 33

In the block the top's transmit request is a register in ``core_clk``, so
the pin rises with a core edge, a full core period before the partition's
core edge 1. Transmit edge 6 then comes before core edge 9, and E is 12 to
14. A partner's ``fair_adv_*`` pulse reaches ``peer_adv_*`` two core edges
later. After a SOFT_RESET write that clears a transmit bit, whose byte 0 is
sampled at ring edge 0, the transmit request rises at core edge 97 or 98 (two
edges after the top core domain takes the write, under "SOFT_RESET" in the
interface specification), so the first partner rate sent is one that reaches
the partition at core edge 109 to 112. The 144 releases of ``partner_rate``
with seeds 1 to 12 gave 109 (38), 110 (59) and 111 (47). An out-of-service restart, power-on or
SOFT_RESET core bit also resets the core domain, and the top then passes no
``peer_adv_*`` to the partition until it unmasks ``fair_*`` 64 core clocks
after the release, long after E. Every rate the top passes is then sent, and
the top drops the partner's rates before it.

Rounding
--------

The rate registers are 32-bit fractions of the line. With a credit step of
2^-F bytes, F = ``RATE_WIDTH`` - 18, each clock a shaper earns:

* A0, A1 and B: ceil(rate x 2^F / 2^32) steps, rounded up.
* D: 2^F - ceil(rate_A0 x 2^F / 2^32) steps, rounded down.

A0 and D therefore add up to exactly one byte per clock at any width from 24
to 40, so reserved and unreserved traffic never exceed the line. The cost is
resolution. At width 24 a committed rate rises to the next 1/64 of the line
(about 9.7 Mb/s per step at OC-12), at 32 to the next 1/16384.

For fairness the unreserved rate is the ``RATE_WIDTH``-bit all-ones value less
the A0 rate rounded up to ``RATE_WIDTH`` bits, and 0 when that rounds up to
the whole line.

RATE_WIDTH
----------

``RATE_WIDTH`` is the width of the rate filters and shaper credits, a
parameter of ``rpr_ringlet``. Widths of 24 to 40 are accepted with the line
rate unchanged, and the rate registers stay 32 bits wide at any setting.

We set it to 24, the accepted width nearest the partition's 16,000-cell
estimate. The transmit side alone synthesized to (run rtl-rate-width):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``RATE_WIDTH``
     - transmit side cells
   * - 24
     - 20,116
   * - 32
     - 20,965
   * - 40
     - 21,890

The whole partition was counted at 32 (29,597 logic cells, run
ringlet-synth). At 24 it has 28,822 logic cells, 31,311 cells after synthesis
and 6,634 registers (run ringlet-signoff-full). Each 8 bits of width cost about
900 cells, so no accepted width brings the partition near its estimate. The
price of 24 is resolution, as given under "Rounding". Every bench run passed
at 24 (21 of 21 items, ``line_permille`` 1000, run rtl-rate-width).

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - unit
     - clock
     - job
   * - ``mac_axis_in``
     - core
     - client ingress, 64-bit, ``tdest`` selects the ringlet and ``tuser`` the
       class, a reservation per region, an ingress FIFO of 28 beats
   * - ``mac_add_buf`` x4
     - core
     - one 512x64 per ringlet, four class regions set by register, a length
       word per frame, a read slot every 8 cycles for the partition's staging
   * - ``mac_rcv_buf``
     - core
     - the two 512x64 as two banks interleaved by address, a 256-word region
       per ringlet, store and forward
   * - ``mac_axis_out``
     - core
     - client egress, 64-bit, ``tid`` gives the source ringlet, beats of
       complete frames interleaved across ringlets, a FIFO of 8 beats
   * - ``mac_ring_master``
     - ring
     - takes a command from the north port, runs it round the ring and returns
       the response or a timeout
   * - ``mac_regs``
     - ring
     - top registers (class regions, largest frames, out of service, soft
       resets, counters)
   * - ``mac_fair_xchg``
     - core
     - partner exchange of fair rates, with defaults while a partner is in
       reset
   * - ``mac_clkrst``
     - core, tx, ring
     - clock gates, reset requests, masks and the out-of-service sequence

The ingress FIFO covers the add-buffer cycles taken by partition reads during
a maximum-length burst. A 1616-byte frame is 202 beats at one a cycle, and a
waiting read takes the add buffer's SRAM at most one cycle in eight, which
gives 26 read slots during the burst. The FIFO absorbs these 26 beats and two
more because ``s_axis_tready`` is a register, 28 in all, so a maximum-length
frame that finds the FIFO empty sees one beat a cycle. A frame that does not fit its class region
is discarded and counted, so ``tready`` never falls for one full region. The
receive buffer is store and forward, so a frame cut by a reset is dropped
there and does not reach the client.

Add buffer
----------

Each ringlet's add buffer is one 512x64 SRAM with four regions, A0 from word
0, then A1, B and C up to word 511, sized by REGION_Rn. A frame is stored as a
length word followed by the client's bytes as given. The partition writes the
class into byte 1 and the HEC, so the add buffer does not. Ingress writes
have the SRAM first, and a waiting read is forced through after seven cycles,
so reads get a slot at least every eight cycles.

Each region has a read context that works on one frame at a time. A context
may fetch an SRAM word only when its region holds a staging credit for every
add-stream word that the SRAM word gives: one for the length word, which
becomes the descriptor, and up to four for a data word. The credits are
taken at the fetch, so a fetched word never waits for a credit, and no word
waits on another region's shaper. Among the contexts that may fetch, the read
slot goes to the line's region first, then to A0, A1, B and C.

Fetched words wait in four 64-bit holds. Three are open to every region and
the fourth only to the line's region, so the line's region can always fetch.
The add stream sends one word a core clock, the line's region first, then A0,
A1, B and C, each region its descriptor first and then its oldest hold. A
hold once begun is sent to its end, so a region waits at most three clocks
for another's hold. The line's region is defined under "Add stream" in the
interface specification. The length word of a frame goes into its region's
context, which sends the descriptor once the length is read. Each region
costs about 122 registers (47 in its context, and a quarter of the 301 in the
shared holds and their order), against 217 in release 1.0.1, where each
region kept two holds of its own.

The line takes one SRAM word every 8 transmit clocks (102.9 ns, 11.8 core
clocks). The line's region gets a read slot at least every eight core clocks
even while ingress writes take seven cycles in eight, which is more than the
line needs.

The add stream stops while ``add_enable`` is low (the SOFT_RESET core or
transmit bit, out of service, or a partition reset). Every context that has
fetched its length word and not yet sent its last word is then stopped
inside its frame. The rest of that frame is read out at the same pace and not
sent, and each such frame counts once in ADD_DISCARDS_Rn, up to four at once.
Words waiting in the holds are not sent.

Reset of one domain alone
=========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - domain reset
     - effect
   * - partition receive
     - Bytes at the pins are ignored, and after the release up to the first
       idle or last-byte code. The transit link goes down, so the
       transmitter ends a cut-through frame from this receiver with the abort
       code and drops a partly queued one. The copy link goes down and the
       copied frame in flight ends with ``rcv_abort``. Received fair rates
       stop. Register accesses to the receive domain answer status 01 until
       the reload after the reset.
   * - partition core
     - The top masks ``rcv_*`` and ``fair_*`` of the partition and stops its
       add stream first. Add staging is emptied. A frame from the add
       staging that is on the wire ends with the abort code. The top
       discards the rest of every frame it had begun to read, as under "Add
       buffer", and holds its credit counters of the partition at 0. Frames
       still queued in the add buffer are sent as the partition's grants
       arrive after the release.
   * - partition transmit
     - PTQ, STQ, staging and shaper state are lost. The receive side drops
       transit frames while the link is down. The top's add credits stay
       at 0 until the partition grants them again. A reset outside the out-of-service sequence cuts a
       frame on the wire, which the next station sees as an abort. Because
       that asynchronous reset can change ``tx_ctl`` near a forwarded clock
       edge, software stops a transmitter in service with the out-of-service
       sequence, not with SOFT_RESET.
   * - top core, top transmit, ring
     - Only ``por_n`` resets these, so the whole block restarts.

No port accepts a transfer while the logic behind it is in reset.

Out of service and restart
==========================

Writing a 1 to bit N of OOS_REQ takes ringlet N out of service, while the
other three ringlets keep forwarding:

#. Stop the ringlet's add stream at a word boundary, discard the rest of every
   frame being read (one per region at most) and every queued frame of that
   ringlet in the add buffer, and count them.
#. Assert ``oos_req`` to the partition. The transmitter stops selecting,
   discards partly staged add frames that have not started, ends a
   cut-through frame with the abort code, lets a stored PTQ or STQ frame or a
   fairness frame that is on the wire finish, and raises ``tx_idle`` in the
   cycle its pin register first holds idle. An add frame on
   the wire lost its rest in step 1, so it ends with the abort code when its
   staged words run out.
#. Wait for ``tx_idle``, synchronized into ``core_clk``.
#. Mask ``rcv_*`` and ``fair_*`` of the partition.
#. Assert its receive, core and transmit reset requests.
#. Clear both gate enables.

Writing a 0 to the bit restarts the ringlet:

#. Set both gate enables with the resets still asserted.
#. Wait 16 cycles of each gated clock.
#. Release the resets, which the partition's synchronizers end on their own
   clocks, and clear ``oos_req``.
#. Unmask ``rcv_*`` and ``fair_*`` 64 cycles later. The add credits count
   from 0 at the release, and add frames leave as the partition grants them.

The ring node reloads each domain when it leaves reset. The sequence counts
the 16 cycles on each gated clock (the transmit side reports back through a
synchronizer). In the unit simulation of the controller the resets were
released 32 core cycles after the cleared bit was seen, the ringlet was back in
service one cycle later, and the mask cleared 64 cycles after the release. Clearing the bit before
the ringlet is out lets the sequence finish and then restarts it. After
``por_n`` the same restart runs for each ringlet once the top core domain
leaves reset, and service also waits for the first configuration load. After a restart every
frame whose first byte reaches the ringlet's pins 512 or more ringlet clock
periods later is forwarded. A frame that was already arriving when the receive
reset ended cannot be forwarded by any design, so the rule starts there.
Ingress frames for an out-of-service ringlet are discarded and counted.

Floorplan
=========

Partition
---------

The first estimate, with scan flops counted, was 2.44 mm by 0.65 mm. Release
1.0.1 is 2573.76 um by 650 um, derived from the placed cell area at
``RATE_WIDTH`` 24 at 52% (run ringlet-r23). Release 1.1 is 2724.96 um by
650 um, derived again from its placed cell area with the spare cells
(release 1.1 outlines, below).

* The three SRAMs sit in a row along the north edge with their pins facing
  south into the logic (orientation R0 in the unmirrored copy). The STQ pair
  is centred on the vertical centre line with a channel of two halos between
  its halves, so ``rr_in_*`` enters on that line in the R0 and MY copies
  alike. The PTQ follows to the east, near the transmit logic.
* Receive logic is at the west end, core logic in the middle and transmit
  logic at the east end.
* Pins: receive on the west short end, transmit on the east short end,
  ``rr_in_*`` on the north edge and ``rr_out_*`` on the south edge, both on
  the centre line, so the ring runs straight down the stack, and everything
  else on the south edge.
  The pin table is in the interface specification, and the order of the
  pins within each group is that of release 1.0.1 (Pins, below).

Block
-----

The block was planned at about 2.5 mm by 3.5 mm. Built with partition views
2573.76 um wide (run mac-final-4) it is 2649.12 um by 3833.16 um, 0.33 mm
taller than planned because the top's own logic is 2.9 times its estimate.
With the release 1.1 partition it is 2800.32 um by 3795.36 um (run
mac-place-11).

* We stack the partitions south to north: ``u_ringlet0`` (R0), ``u_ringlet1``
  (MY), ``u_ringlet2`` (R0), ``u_ringlet3`` (MY). Each partition's short ends
  face the framers, and the mirrored copies put ringlets 1 and 3 on the
  opposite edges. Channels between partitions are at most 40 um and carry
  top buffers and wiring.
* The top's logic and its six SRAMs form a band south of ``u_ringlet0``, in
  two rows of three. The lower row (R0, pins south) faces a south logic band
  along the block's south edge that holds the client interfaces and their
  port registers. The upper row (MX, pins north) faces a north logic band
  under ``u_ringlet0`` that holds the partition interfaces and the clock and
  reset controller.
* Add buffers of ringlets 1 and 3 are at the west end and of 0 and 2 at the
  east end, next to the partition pins they feed. Ringlets 0 and 1 use the
  lower row and 2 and 3 the upper row. The two receive banks are in the
  centre, one in each row.
* The ring master sits in a narrow north margin. Narrow west and east margins
  hold the ringlet port buffers.
* Top signals to partitions 1 to 3 run over the partitions on TopMetal1
  between the partitions' straps and drop into the channel below each
  partition.

Pins
----

Both levels place their pins from the pin tables of release 1.0.1
(``flow/rpr_ringlet/pin_order_101.tsv`` and ``flow/rpr_mac/pin_order_101.tsv``),
which ``scripts/pin_order.py`` wrote from the routed layouts of commit
``3bcd0d4``. The floorplan scripts keep their pin groups and the stretch of
edge that each group may use, but no longer let the pin placer choose the
order within a group.

* Every pin of release 1.0.1 keeps its edge, its order within its group and
  its spacing (two tracks on every edge).
* A group keeps the start it had, scaled to the new length of its edge and
  held inside its stretch.
* Ports that release 1.0.1 lacks follow at the end of their group at the
  group's pitch, in index order: ``add_credit[3]`` after ``add_valid`` in the
  partition and ``s_axis_send[15:12]`` after ``s_axis_tvalid`` in the top.
* The partition's ``rr_in_*`` and ``rr_out_*`` pins are still placed as mirror
  pairs about the centre line, from the channel between the STQ halves.

The pin order check (``scripts/check_pin_order.py``) compares a layout with a
table of release 1.0.1. A group of the table is a run of pins along one edge
with no gap wider than 10 um. The check fails on a pin that is gone, that
changed its edge or its place in the order of its group, and on an added pin
that does not stand at the end of the group whose names it shares. It lists
the added pins. ``make check-pins-rpr_ringlet`` runs it on the partition's
placed DEF, ``make check-pins-rpr_mac`` on the top's, and
``make check-handoff-pins`` on the hand-off's pin order.
``make check-pins-bad`` plants a swapped pair, a pin moved to another edge, a
missing pin and a new pin inside another group, and must see each refused.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - level
     - added pins
     - edge
     - place in release 1.1 (run)
   * - partition
     - ``add_credit[3]``
     - south
     - 2365.44 um, after ``add_valid`` (ringlet-place-11)
   * - top
     - ``s_axis_send[12]`` to ``[15]``
     - south
     - 982.08 um to 984.96 um, after ``s_axis_tvalid`` (mac-place-11)

Spare cells
-----------

Both levels carry spare cells for metal-only fixes. They are added in the
global placement stage right after the scan stitch (``flow/lib/spares.tcl``).
The stitch takes every cell with a scan input into the chain of its clock, and
a spare flop, whose clock is tied, would stop it, so the spares come after it
and need no exception there. The legalizer then moves them into free sites
near their cluster's point, so the placement stage and the utilization count
them.

Spares come in kits of ten: two inverters (``sg13g2_inv_2``), a buffer
(``sg13g2_buf_2``), two NAND2, two NOR2 (``_2``), an AOI21
(``sg13g2_a21oi_2``), a MUX2 (``sg13g2_mux2_2``) and a scan flop
(``sg13g2_sdfrbpq_1``). Each cluster of a level gets the same number of kits,
so that the spares are about 1% of the level's placed cells. Every input of a
spare is tied low by a ``sg13g2_tielo`` of its own next to it, and every
output is open. A spare flop is therefore held in reset with its clock low.
Spares are named ``spare_REGION_NNN_KIND`` and their tie cells add ``_tie``.
Gates and tie cells are dont_touch, so repair neither sizes nor removes them.
Flops are left free, because the clock tree builder stops at a dont_touch
flop.

* Partition: one cluster in each of four regions, at the centre of the
  registers of the units that make up the region: receive (``u_rx_*``,
  ``u_copy``), core (``u_ring_node``, fairness and its crossing), transmit
  (transmit selection, STQ, PTQ and transmit interface) and add (add
  staging).
* Top: four clusters evenly along the centre line of each logic band, the
  south band below the SRAM rows and the north band between the SRAM rows
  and the partition stack.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 8 8 8 8 8 8

   * - level
     - regions
     - INV
     - BUF
     - NAND2
     - NOR2
     - AOI21
     - MUX2
     - flop
     - all
   * - partition
     - each of 4 (9 kits)
     - 18
     - 9
     - 18
     - 18
     - 9
     - 9
     - 9
     - 90
   * - partition
     - in all
     - 72
     - 36
     - 72
     - 72
     - 36
     - 36
     - 36
     - 360
   * - top
     - each of 2 bands (24 kits)
     - 48
     - 24
     - 48
     - 48
     - 24
     - 24
     - 24
     - 240
   * - top
     - in all
     - 96
     - 48
     - 96
     - 96
     - 48
     - 48
     - 48
     - 480

The kit size and the cell count give these numbers, and they were the same on
the RTL of release 1.0.1 and of release 1.1. With their tie cells the spares
take 8,557 um² in the partition (1.2% of its cell area) and 11,409 um² in the
top.

A metal-only fix uses them as follows:

* Pick the spare of the needed kind nearest to the cells of the fault, in
  the cluster of the fault's region. The placed or routed DEF gives every
  spare's place, and the name gives its kind.
* Open the ties. Each input that the fix uses is disconnected from the
  spare's tie net and connected to the fix's net. The inputs it leaves unused
  stay on the tie, and the tie cell stays in place, so no cell is added or
  moved. A spare flop's clock pin goes to the nearest leaf net of its new
  clock and its reset pin to that domain's reset, and that adds a load to the
  clock tree, so skew and hold are timed again.
* Route. On the final database: global_route -start_incremental, the
  connections, odb::dbWire_destroy on every net whose pins changed,
  global_route -end_incremental and detailed_route, then fill and the GDS
  again. Only metal and via layers change. The whole sign-off runs again on
  the patched layout.

The floorplan checks (``scripts/check_floorplan.py`` for the partition,
``scripts/check_mac_floorplan.py`` for the top) and the placed checks
(``scripts/ci_placed_checks.tcl``) count the spares by region and kind. They
fail when there are none, when a region has none or lacks a kind, when an
input is not on a tie cell and when an output drives anything. The top's check
also holds each spare to its band, and the placed checks hold gates and tie
cells to dont_touch and flops to free. ``make check-floorplan-bad``,
``check-floorplan-rpr_mac-bad`` and ``check-placed-bad`` plant each of these
faults and must see them refused.

Derived sizes
-------------

Utilization is standard-cell area (fill excluded) over core area less macro
area, 52% for each partition. The SRAM sizes come from the kit's abstracts:
784.48 um by 191.34 um for 512x64 (150,102 um²) and 416.64 um by 191.34 um for
512x32 (79,720 um²).

Partition:

* Outline 2440 um by 650 um, 1.586 mm², snapped to the 0.48 um by 3.78 um
  placement grid (2440.32 um by 650.16 um, 172 rows).
* SRAM row length 2 x 784.48 + 416.64 = 1985.6 um, leaving 454.4 um of the
  north edge for halos, the gaps between macros and logic at the ends.
* Macro area 379,925 um², so core less macros is 1.206 mm² and 52% allows
  0.627 mm² of standard cells. For 16,000 cells this is an average of 39 um²
  a cell, scan flops and tree and repair cells included.
* Logic below the SRAM row is 650 - 191.34 = 458.7 um deep, less the halo.
* For scale, a scan flop with reset (``sg13g2_sdfrbpq_1``, 63.5 um²) is 30%
  larger than the same flop without scan (``sg13g2_dfrbpq_1``, 49.0 um²).
  The review's 59 to 61% for the earlier 0.57 mm outline corresponds to about
  0.60 mm² of cells, which this outline holds at 49 to 51%.

Block:

* Stack height 4 x 650 + 3 x 40 = 2720 um, leaving 780 um of the 3.5 mm for
  the top band and the north margin.
* West and east margins (2500 - 2440) / 2 = 30 um each.
* Three 512x64 in a row take 2353.4 um, leaving 86.6 um of the 2440 um for
  the two gaps and the halos at the ends of each row.
* Two SRAM rows back to back take 382.7 um plus the gap between them. With a
  40 um north margin, the south and north logic bands share about 350 um of
  height. The floorplan sizes the two bands from the synthesized cell area,
  grown by 30% for scan, tree and repair cells and placed at 55%, half on each
  side of the SRAM rows, so the block height follows the top's cell area.
* Block area 8.75 mm², less four partitions (6.344 mm²) and six SRAMs
  (0.901 mm²), leaves 1.505 mm² for the top's own cells, channels and margins.

The bullets above are the first estimates. The measured figures follow, each
with the run that made it (the run records are in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - quantity
     - partition
     - top
   * - cells after synthesis
     - 31,311 cells, 28,822 logic cells, 6,634 registers at ``RATE_WIDTH``
       24 (ringlet-signoff-full), after 32,073 cells, 29,597 logic cells and
       6,806 registers at 32 (ringlet-synth)
     - 47,215 cells, 10,001 registers, 823,223 um² (mac-synth), then
       43,208 logic cells (rtl-credit-grant), and 39,460 cells, 37,512
       logic cells and 9,708 registers with the FIFO clock gates
       (mac-signoff-final)
   * - standard-cell area after global placement, with scan
     - 621,396 um² (ringlet-r1), 672,556 um² in the present outline
       (ringlet-r18)
     - 1,050,289 um², 56,421 cells (mac-global6)
   * - utilization in the estimated outline
     - 52.9% in 2440 um by 650 um (ringlet-r1)
     - not placed in 2.5 mm by 3.5 mm, the bands are sized from the cell
       area, 40.0% of the core less macros (mac-global6)
   * - after routing
     - 680,848 um², 36,139 cells, 54.1% (ringlet-r26)
     - 1,050,071 um², 57,641 cells, 42.8% of the core less partitions and
       SRAMs (mac-final-4)
   * - outline
     - 2573.76 um by 650 um, from the placed area at 52% (ringlet-r23,
       built in ringlet-r26)
     - 2649.12 um by 3833.16 um, channels 37.96 um, bands 336.42 um
       (mac-final-4)

The top's width is the partition's plus side margins of 29.76 um and
30.24 um and two 7.68 um core margins, so the 2573.76 um partition gives the
die of 2649.12 um. The bands are derived again from the top's cell area.

Outline goals at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze each level's outline is held to the area that 52% utilization
gives for the frozen design. The sign-off limits carry it as a goal on the
die area.

* Partition: the routed standard-cell area of 680,848 um² at 52% needs
  1,309,323 um² of core outside the SRAMs. With the three SRAMs
  (379,925 um²) the core is 1,689,248 um², and the present core margins
  (3.84 um at the ends and 3.78 um at the bottom and 7.4 um at the top, 33,681
  um² in all) bring the die to 1,722,929 um². The goal is 1,723,000 um².
* Block: a partition at that ceiling and 650 um tall is 2650.77 um wide. The
  top's routed cell area of 1,050,071 um² at 52%, plus its six 512x64 SRAMs
  (900,612 um²), needs a band 1077.18 um tall across the 2710.77 um between
  the core margins. The die is then 2650.77 + 2 x 30 + 2 x 7.68 = 2726.13 um
  wide and 4 x 650 + 3 x 40 + 40 + 2 x 7.68 + 1077.18 = 3852.54 um tall, so
  10,502,515 um². The goal is 10,503,000 um².

The layouts of commit ``82c68d8`` meet both goals, with 1,672,944 um² for the
partition and 10,154,501 um² for the block.

Release 1.1 outlines
~~~~~~~~~~~~~~~~~~~~

The release 1.1 RTL, placed in the outline of release 1.0.1 (run
ringlet-place-11a), has 710,089 um² of standard cells, its 720 spare and tie
cells included, at 56.4%. We derived the partition's width again from it, with
the 650 um height kept:

* At 52% the cells need 1,365,556 um² of core outside the SRAMs. With the
  three SRAMs (379,925 um²) the core is 1,745,480 um².
* The core is 650 - 2 x 3.78 = 642.44 um tall, so 2716.95 um wide.
* With the core margins of 3.78 um the die is 2724.51 um wide, rounded up to
  the 0.48 um track pitch 2724.96 um. The partition's die is 2724.96 um by
  650 um, 1,771,224 um².
* Placed again in that outline (run ringlet-place-11) the cells take
  712,303 um² at 52.5%.

The top's die follows from the partition's abstract and the top's own cell
area, as the floorplan script derives it at every run:

* Width: the partition's 2724.96 um, side margins of 30 um on each side and
  core margins of 7.68 um give 2724.96 + 2 x 30 + 2 x 7.68 = 2800.32 um.
* Logic bands: the top's synthesized cells take 752,368 um² (the netlist's
  1,652,980 um² less six 512x64 SRAMs). Grown by 30% for scan, tree and repair
  cells and placed at 55% they need 1,778,324 um², half in each band, so
  319.27 um across the 2784.96 um core, 317.52 um in whole rows.
* Partition pitch: 650 um and a channel of at most 40 um give 687.96 um in
  whole rows, so channels of 37.96 um.
* Height: 2 x 317.52 for the bands, 2 x 191.34 + 7.56 for the SRAM rows,
  3 x 687.96 + 650 for the stack and the 40 um north margin make 3779.16 um,
  3780.00 um in whole rows. With the core margins the die is 3795.36 um tall.
* The block's die is 2800.32 um by 3795.36 um, 10,628,223 um². Placed (run
  mac-place-11), the top's cells take 37.9% of the core less the partitions
  and SRAMs.

Both die areas are over the goals of the RTL freeze that the sign-off limits
carry, the partition's 1,771,224 um² by 2.8% over 1,723,000 um² and the
block's 10,628,223 um² by 1.2% over 10,503,000 um². The goal check fails on
both until the goals are set again for release 1.1.

Release 1.2 outlines
~~~~~~~~~~~~~~~~~~~~

The gated RTL of release 1.2 has the same flops as release 1.1 and no hold
multiplexers in front of them, so it needs less area. Placed in the outline
of release 1.1 it has 648,018 um² of standard cells, its spare and tie cells
included, at 47.8%, under the floorplan check's 50%. We derived the
partition's width again in the same way, with the 650 um height kept:

* At 52% the cells need 1,246,188 um² of core outside the SRAMs. With the
  three SRAMs (379,925 um²) the core is 1,626,113 um².
* The core is 642.44 um tall, so 2531.15 um wide.
* With the core margins of 3.78 um the die is 2538.71 um wide, rounded up to
  the 0.48 um track pitch 2538.72 um. The partition's die is 2538.72 um by
  650 um, 1,650,168 um², 6.8% less than release 1.1's.
* Placed again in that outline the cells take 643,958 um² at 51.7% after
  global placement and 651,039 um² at 52.6% after legal placement.

The top's die follows from the partition's abstract and its own cells, as
before. The width is 2538.72 + 2 x 30 + 2 x 7.68 = 2614.08 um. The bands
take the narrower core at 325.08 um each, and with the SRAM rows, the stack
and the north margin the die is 3810.48 um tall. The block's die is
2614.08 um by 3810.48 um, 9,960,913 um², 6.3% less than release 1.1's, with
channels of 37.96 um. Placed, the top's own cells take 39.5% of its core
less the partitions and SRAMs. Both dies are inside the outline goals of
release 1.1, and chip integration gets the new sizes. The supply feed points
of both sign-off configurations follow the routed top and are written again
once it is routed.

Cells and registers by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. BEGIN UNIT COUNTS (written by scripts/unit_counts.py, 'make unit-counts')

The counts below are taken from the synthesized netlists
``build/rpr_ringlet/synth.v`` and ``build/rpr_mac/synth.v``, which the sign-off
runs ringlet-size-12 and mac-size-12 read. Synthesis flattens each level, and
only the registers, SRAMs and clock gates keep their instance path
(``u_tx.u_stq``, ``g_add[2].u_add_buf``), which names their unit. Each cell
that synthesis named afresh is counted with the nearest named cells that it
feeds, if cells of that unit are also in its fan-in, and otherwise with the
nearest named cells that feed it. Logic that a unit computes only for a
neighbour's registers therefore stays with it (``rlt_tx_sel`` in front of the
pin registers of ``rlt_tx_if``), but logic at a boundary between two units may
land on either side. Every cell is counted once, so each total equals the
level's own count. Logic cells leave out buffers and tie cells, as the sign-off
size check does, and cell area is the Liberty area of the standard cells
without the SRAMs. A unit that contains other units is given with its own logic
only.

.. list-table:: ``rpr_ringlet``
   :header-rows: 1
   :widths: 30 12 12 12 14 10 10

   * - unit
     - cells
     - logic cells
     - registers
     - cell area (um²)
     - share of logic cells
     - SRAMs
   * - ``rlt_rx_if``
     - 52
     - 46
     - 10
     - 847
     - 0.2%
     -
   * - ``rlt_rx_parse``
     - 876
     - 854
     - 213
     - 17,295
     - 3.9%
     -
   * - ``rlt_rx_cross``
     - 2,265
     - 2,158
     - 941
     - 60,805
     - 10.0%
     -
   * - ``rlt_tx_intake``
     - 1,022
     - 972
     - 377
     - 25,286
     - 4.5%
     -
   * - ``rlt_ptq``
     - 941
     - 900
     - 283
     - 20,562
     - 4.2%
     - 1
   * - ``rlt_stq``
     - 2,022
     - 1,957
     - 726
     - 48,958
     - 9.0%
     - 2
   * - ``rlt_add_stage``
     - 4,945
     - 4,755
     - 1,789
     - 122,807
     - 21.9%
     -
   * - ``rlt_fair_cross``
     - 815
     - 798
     - 329
     - 21,041
     - 3.7%
     -
   * - ``rlt_shaper`` x4
     - 2,116
     - 2,094
     - 164
     - 27,537
     - 9.7%
     -
   * - ``rlt_fairness``
     - 3,130
     - 2,966
     - 565
     - 52,549
     - 13.7%
     -
   * - ``rlt_tx_sel`` own logic
     - 687
     - 669
     - 75
     - 9,456
     - 3.1%
     -
   * - ``rlt_tx_if``
     - 11
     - 11
     - 10
     - 521
     - 0.1%
     -
   * - ``rlt_copy``
     - 763
     - 731
     - 208
     - 15,198
     - 3.4%
     -
   * - ``rlt_ring_node``
     - 2,862
     - 2,606
     - 1,366
     - 83,857
     - 12.0%
     -
   * - ``rlt_tx`` own logic
     - 150
     - 150
     - 62
     - 4,356
     - 0.7%
     -
   * - ``rpr_ringlet`` own logic
     - 14
     - 10
     - 6
     - 396
     - 0.0%
     -
   * - total
     - 22,671
     - 21,677
     - 7,124
     - 511,470
     - 100%
     - 3

``rlt_add_stage``, ``rlt_fairness`` and ``rlt_ring_node`` hold 48% of the logic
cells of ``rpr_ringlet``.

.. list-table:: ``rpr_mac``
   :header-rows: 1
   :widths: 30 12 12 12 14 10 10

   * - unit
     - cells
     - logic cells
     - registers
     - cell area (um²)
     - share of logic cells
     - SRAMs
   * - ``mac_axis_in``
     - 6,482
     - 6,394
     - 2,575
     - 164,972
     - 19.0%
     -
   * - ``mac_add_buf`` x4
     - 14,357
     - 13,910
     - 2,924
     - 253,145
     - 41.3%
     - 4
   * - ``mac_rcv_buf``
     - 6,679
     - 6,361
     - 1,590
     - 124,708
     - 18.9%
     - 2
   * - ``mac_axis_out``
     - 1,397
     - 1,293
     - 684
     - 40,630
     - 3.8%
     -
   * - ``mac_ring_master``
     - 1,357
     - 1,269
     - 533
     - 34,608
     - 3.8%
     -
   * - ``mac_regs``
     - 2,933
     - 2,911
     - 889
     - 65,608
     - 8.6%
     -
   * - ``mac_fair_xchg``
     - 735
     - 728
     - 276
     - 19,879
     - 2.2%
     -
   * - ``mac_clkrst``
     - 874
     - 788
     - 170
     - 14,478
     - 2.3%
     -
   * - ``rpr_mac`` own logic
     - 4
     - 0
     - 0
     - 29
     - 0.0%
     -
   * - total
     - 34,818
     - 33,654
     - 9,641
     - 718,057
     - 100%
     - 6

``mac_add_buf`` (x4), ``mac_axis_in`` and ``mac_rcv_buf`` hold 79% of the logic
cells of ``rpr_mac``.

.. END UNIT COUNTS

Clock trees
===========

``core_clk`` and ``tx_clk`` enter at the south centre and run up a central
spine to each partition's centre pins, balanced by delay so that the nearest
and farthest partitions match. Skew targets are 0.7 ns for ``core_clk``
across the block and 0.5 ns for ``rx_clk`` and ``tx_clk``. Insertion delay
from the block port is at most 5.1 ns for ``core_clk`` and 4.6 ns for
``tx_clk`` and the receive clocks.

The tree builder balances the top's own ``tx_clk`` registers (34 flops of
gate enables and counters) to the longest clock path inside the partitions,
which put them after every partition sink and set the flat skew at 0.53 ns.
The route stage therefore takes buffers out of the delay chain above them
until they arrive with the partition's latest sink as its timing view gives
it, which leaves the partition's own spread of about 0.4 ns as the skew.

Each receive clock tree stays short (about 1 ns) because the receive budget is
taken at the pins, and its 1.5 ns hold window must need no padding. Client
budgets count from the mean clock arrival at the port registers, so insertion
is not subtracted from them. The port registers sit in the south logic band
with no SRAM row between them and their pins.

Power grid and IR drop
======================

* Partitions: Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
  pins, and TopMetal1 straps that are the partition's supply pins. The
  TopMetal1 straps are symmetric about the partition's vertical centre line,
  so the R0 and MY copies leave the same tracks free for the top's wiring.
* Top: Metal1 rails in its own rows, TopMetal1 straps, and TopMetal2 straps
  that join the partitions' TopMetal1 straps.

We split the static IR-drop limit of 3% per rail between the levels, because
their drops add. A partition keeps 2.0% and the top 1.0% (24 mV and 12 mV at
the nominal 1.2 V).

Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signal routing
     - power
   * - partition
     - Metal1 to Metal5
     - Metal1, Metal5, TopMetal1
   * - top
     - Metal1 to TopMetal1
     - Metal1, TopMetal1, TopMetal2

Scan
====

Each chain stays within one clock domain, so no lockup latches are needed.
Each partition has four chains (receive, core, transmit, ring) and the top has
four (two core, transmit, ring), 20 in all. The RTL ties ``scan_out`` to 0.
Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after a first global placement. A shift simulation
through all chains with random data checks them.

Model-checked protocols
=======================

The crossings, the transmit selection and the configuration load are checked
in Murphi at their smallest colliding size, and a Python reference model
(``model/rpr_model``) works one transmit clock at a time as the executable
companion of this specification. The checkers are built with ``-O2 -mcx16`` and
each run is limited to 300 s. A negative control passes only when it stops at
its own expected error.

The last recorded runs:

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 28

   * - model
     - size
     - states
     - result
   * - reference model tests
     - 114 cases
     - 
     - 114 passed
   * - ``crossing`` (transit)
     - 2 entries, 2-bit pointers, 3 frames of 2 entries, 2 resets
     - 6,170
     - no error, liveness proved
   * - ``crossing_staging``
     - as above, credits of 2 taken at the fetch, words held until sent
     - 8,336
     - no error, liveness proved
   * - ``tx_select``
     - see below
     - 1,880,348
     - no error, 156 s
   * - ``cfg_load``
     - 3 word versions, 2 writes, 2 domain resets after power-up
     - 3,132
     - no error, liveness proved
   * - ``crossing_view_down``, ``crossing_staging_view_down`` (controls)
     - the crossing models with the old link
     - 723, 1,071
     - each stops at its CX-1 error
   * - ``crossing_staging_held`` (control)
     - held add words kept when the add stream stops
     - 1,460
     - stops at the credit invariant
   * - ``tx_select_stale`` (control)
     - selection from the registered credit
     - 609
     - stops at the CX-3 error
   * - ``tx_select_shared_a`` (control)
     - A0 and A1 in one staging FIFO, as in release 1.0.1
     - 597
     - stops at the A0 error of DR-13
   * - ``cfg_load_ack_cleared`` (control)
     - the domain's answer cleared by a domain reset
     - 1,783
     - stops at the CX-4 error

These come from ``make model`` on the release 1.1 models with 4 threads, in
which every model passed and every control stopped at its own error.

Findings:

* CX-1 (crossing). A side reset while both ran reset its view of the peer to
  down, so on release it cleared its pointers and went back to run before the
  peer had seen it go down. The writer then overwrote an unread entry, or a
  reader took entries twice. The link now takes the peer as running until it
  has seen otherwise, and both crossing models pass with it.
* CX-2 and CX-4 (configuration load). A domain reset shorter than two ring
  clocks, followed by a write, let the domain take the held word while the
  ring changed it, first because the domain answered a level it saw after its
  reset, then because the ring took the reset value of the domain's answer as
  an acknowledgement. The rule is under "Configuration load", and the
  committed ``cfg_load`` follows it.
* CX-3 (selection). Selecting on the registered credit instead of the credit
  after this cycle's update starts an A0 frame without credit. The same-cycle
  update of the plan passes.
* DR-13 (selection). With A0 and A1 in one staging FIFO, an A0 frame with
  credit waits behind an A1 frame held by its shaper or by the STQ at full.
  With a staging region and a row for each class, ``tx_select`` checks at
  every selection that an A0 frame with credit is taken unless a fairness
  frame or the PTQ goes first.
* Held add words. The top takes a staging credit when it fetches a word, so
  a word still held when the add stream stops carries a credit of the old
  link. Sent after the restart, it overfills the staging, which the
  ``crossing_staging_held`` control shows. The holds are therefore emptied
  whenever the add stream stops.

The models' writer had to decide the bypass rule and the fairness-frame timing
under "Transmit selection", the unspecified fairness-frame fields (fe 0,
``ttlBase`` 1, ``extendedControl`` 0), and the abort of an add frame on the
wire when out of service starts. These decisions are part of this
specification.

What the models leave out:

* ``crossing`` checks one FIFO at a time and takes Gray coding as correct, so a
  synchronized pointer is always a value the other side held. The PTQ and STQ
  are reduced to their intake and the order of delivered frames, and the
  top's credits are taken as restored only once the staging link is up, which
  the partition's grant gives in the design. Credit return is modelled from
  the write side's view of the read pointer. The transmit side's separate
  credit FIFO is safe because the top counts only credits granted after the
  link is up.
* ``crossing_staging`` is the loop of one region. The four regions have a FIFO,
  a link and a credit count each, and meet only in the resets they share,
  which the model's resets stand for, on the add stream and in the return
  crossing that carries their four counts. The last two are left out, and so
  are the order of regions on the add stream and the read slot, which only
  the Python model covers. The top's holds are one count of words fetched on
  a credit.
* ``tx_select`` uses credits in thirds of a byte, A0 and A1 at 1/3 of the line
  and D at 2/3, a credit floor of -8 units, a PTQ of 2 frames and an STQ of 3
  with thresholds 1, 2 and 3. Each of the add regions A0, A1 and C has one
  staged frame at a time. A0 frames are one or two bytes and A1 frames two,
  because a short A1 frame adds no case that A0 does not have. Class B is left
  out because its rows repeat those of A1 and C. The committed shapers pass at
  0 and D at one byte, which stand for the low limit. Its liveness pass ran
  past five minutes and was cut, so progress is checked only as PTQ and A0
  progress at each selection.
* ``cfg_load`` takes words as versions and models both two-flop
  synchronizers flop by flop with freely interleaved edges. Ring resets, the
  domain's reset synchronizer and a stopped clock beyond what interleaving
  gives are left out.
* The Python model leaves out byte timing across clocks, the SRAM read
  pipeline, register ring packets, scan and the counters other than the
  receive ones. Its add stream (``AddStream``) fetches, holds and sends words
  by the rules under "Add buffer", but without the SRAM's read latency or
  the RTL's hold sizes, and ingress writes appear only as cycles in which the
  SRAM is busy. Its transmitter takes staged add frames whole, so a frame that
  runs dry is modelled only at out of service. The tests of the add stream
  pass with a fixed order A0, A1, B, C as well, so they do not show that the
  line's region must come first. They fail when words are fetched before
  their credits.

Each counterexample is a test:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - case
     - test
   * - CX-1
     - With a class A frame of at least 32 bytes in the transit FIFO, pulse
       ``rN_los`` for 0.5, 1, 2, 5, 10 and 20 ns at 20 phases across one
       receive period, and repeat with a one-cycle partition core reset during
       an add frame with ``tx_clk`` 100 ppm slow. No frame on the wire may
       carry bytes of two frames or appear twice, and every cut frame ends with
       the abort code or is absent.
   * - CX-2
     - Pulse the transmit reset request for 1 to 3 transmit periods and write
       RATE_A0 0 to 3 ring clocks later, over 40 phases of ``ring_clk``.
       TX_FAIR and the A0 rate must follow the old or the new value only, and
       the register must read back the new value with status 00 within 16 ring
       clocks.
   * - CX-4
     - Pulse ``core_rst_n`` of a partition for 1 to 3 core periods and write a
       configuration register 0 to 6 ring clocks after the release, over 40
       phases. The domain's word may only ever show the old or the new value.
   * - CX-3
     - A0 rate 1/8 of the line, back-to-back 24-byte A0 add frames for 100,000
       transmit clocks. A0 bytes on the wire stay at most rate x clocks plus
       the high limit plus 24.
   * - DR-13
     - A0 and A1 add frames backlogged, A1 held by its shaper (RATE_A1 1/8)
       and then by the STQ at full. A0 sends at least its committed bytes in
       every window ("A0 under a held A1" in the own benches of both levels).
   * - held add words
     - A SOFT_RESET core or transmit bit while frames of all four regions are
       on the add stream. Every frame stopped inside counts once in
       ADD_DISCARDS_Rn, and no staging overfills after the release.

Verification
============

The top-level testbench (``tb/rpr_mac_tb.sv``) is self-checking and drives
``rpr_mac`` at its ports only, as its neighbours would (four framers, the next
stations on the transmit ports, a client and a host on the register ring). It
was written from this specification by someone other than the RTL's authors,
and builds in Verilator (``--binary --timing``) and in the simulator.

Each frame carries a 32-bit tag in bytes 18 to 21, and the scoreboard works
out each received frame's outcome by the receive decisions when it is injected.
A frame seen twice or at the wrong port, a changed byte, a bad HEC, a runt or
giant on the wire, a ``tkeep`` gap or an idle inside a frame on the wire stops
the run. Order is checked within each group that is kept in order: PTQ transit,
STQ transit, each add region, and each ringlet's copies at ``m_axis``. Loss is
checked when the run drains, except where a reset or restart may lose frames
of its own ringlet. Nothing of the other three ringlets may be lost.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - checks
   * - ``+test=workload +seed=1``
     - back-to-back 64-byte frames on each ringlet while it adds, then
       1616-byte client and copied frames. Prints ``FIGURE line_permille``
       and ``FIGURE client_burst_permille``, and is the power workload.
   * - ``+test=latency +seed=2``
     - class A transit of 24, 301 and 1616 bytes with the receive clocks
       100 ppm slow or fast, no abort allowed. Prints
       ``FIGURE classa_latency_cycles``.
   * - ``+test=clock_stop +seed=3``
     - each receive clock stopped with ``rN_los`` and restarted at random
       phase, then each ringlet out of service and back, a 1616-byte frame
       exactly 512 periods after each restart, programmed values checked.
       After every restart the ringlet's four ``s_axis_send`` bits must
       first be 1 after core edge 128 to 131, counted from the ring edge
       that samples byte 0 of the OOS_REQ write.
   * - ``+test=resets +seed=4``
     - ``por_n`` in mid-traffic, then for each ringlet a short ``rN_los`` pulse
       and each SOFT_RESET bit alone, status 01 during the reset, an access
       and a client frame in the first cycle after it. The run ends with two
       ``por_n`` releases at a 20 ns ``core_clk`` and random phase, where
       every ringlet's ``s_axis_send`` must first be 1 after core edge 22.
   * - ``+test=fairness +seed=5``
     - a ringlet limited by received fairness frames, the others adding at
       full share, discards counted, and the shapers with committed rates up
       to the whole line
   * - ``+test=registers +seed=6``
     - reset values, write and read back, status 11 and 01, reload after a
       100 ns ``rN_los`` pulse. Then three ``rN_los`` pulses of 30 to
       1000 ns on each quiet ringlet N, each with a read of RX_FRAMES whose
       byte 0 meets ring edge N-5 of the fall (edge 0 the last at or before
       it). The read must be answered 00 with the count cleared by the
       receive reset.
   * - ``+test=errors +seed=7``
     - bad HEC, ``ttl`` 1 and 0, abort code, idle inside, runts, a giant and a
       fairness frame, the receive counters exact, loss of signal mid-frame
   * - ``+test=lengths +seed=8``
     - lengths 24 to 40 and 65 to 1616 through PTQ, STQ, receive buffer and
       add path
   * - ``+test=oos +seed=4``
     - out of service with add frames held by zero credit, during a
       cut-through 1616-byte frame, and three times on ringlet 2 while
       28-byte class A0 adds leave back to back, each small enough to lie
       whole in the staging, with the restart edge of ``s_axis_send``
       checked as in ``clock_stop``
   * - ``+test=copy_burst +seed=10``
     - four 1616-byte copies finishing together and 60 short copies per
       ringlet with no drop, then client frames started with ``s_axis_send``
       at 1 and none discarded

Each run is given ``+period_ns`` last. Two more entries repeat a test with
a seed that once found an RTL fault (``+test=resets +seed=10`` and
``+test=oos +seed=18``). The second ``resets`` run takes its first ``por_n``
as a pulse of two core periods (``+short_por_n``), while the ingress FIFO is
full, so that no queued beat can drain while the top is in reset. Only the ``resets`` runs change a clock's period,
and only while ``por_n`` is low. The bench drives inputs and samples outputs
at falling clock edges, so it runs unchanged on the netlists, and it judges
no output before reset has acted. It does not exercise a third command at the
ring master, rounding at a ``RATE_WIDTH`` other than 24, the fairness rate
values against the model, or scan. DR-6, DR-8, DR-10 and DR-12 are left to
the layout scripts, the shift simulation and the timing reports. Testbench
results are kept in the run records, not here.

The bench has one run more, ``+test=partner_rate``. Ringlet 2 advertises
every 128 transmit clocks, the smallest interval, while ringlet 3's transmit side is reset twelve
times by SOFT_RESET, each release placed so that a partner rate reaches
ringlet 3 between 6 core edges before and 5 after the first edge E of
"Fairness", always including E - 1 and E. The bench finds the phase of the
advertisements from ringlet 3's fairness frames and works out from the clock
edges it drives at which core edge each rate reaches ringlet 3 and where E
falls. It then checks frame by frame that every rate before a reset request
and from E on leaves as a fairness frame, and that none in between does. The
design's run list already holds the twelve runs a bench may have, so the
run stands in the top's sign-off as a bench entry of its own (seeds 1 and 2),
which counts for the mutant check but not at a release.

Partition bench
---------------

The partition is handed on as its own views, so its own bench is the
boundary bench (``tb/ringlet/rpr_ringlet_tb.sv``), with ``rpr_ringlet`` as
the design under test. It was written from the interface specification and
this plan, drives every input to the limits of the partition's interface and
checks every output in every cycle, valid or not. The top's bench sees the
partition only through ``rpr_mac``, which takes ``fair_adv_rate`` only with
its valid, for example, so a wrong value between pulses reaches no pin of the
top. The choice has these consequences:

* The partition's power comes from the boundary bench's ``+test=traffic
  +seed=1`` run, not from the top's workload.
* Gate-level simulation runs the twelve boundary runs on the partition's
  synthesized and final netlists.
* At a release only the boundary bench counts for the mutant and coverage
  checks. The fairness bench (``tb/ringlet/rpr_ringlet_fair_tb.sv``) and the
  top's bench stay as extra benches of the partition, and both count for the
  mutant and coverage checks otherwise. The top's bench runs there with all
  four partitions inside ``rpr_mac``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - run
     - checks
   * - ``+test=traffic +seed=1``
     - class A transit latency and the fairness frame three clocks after
       ``peer_adv_valid``, then receive traffic of every kind with adds of
       all classes, partner rates and register reads, then four
       out-of-service sequences as the top runs them. The power workload.
   * - ``+test=traffic +seed=6``
     - the same with another seed
   * - ``+test=receive +seed=2``, ``+seed=8``
     - copied runts that end at the decision word, the runt sweep after
       every kind of frame, bad HEC, abort code, idle inside, giants, cut
       and aborted fairness frames with exact receive counters, copying off
       and on, and four received rates kept while the core clock is stopped
   * - ``+test=ring +seed=3 +ring_head_loss``, ``+test=ring +seed=12``
     - every register address, passed and own packets in every order,
       commands at each edge of the ring reset release, a ring reset inside
       an answer and while ``tx_clk`` is stopped. ``+ring_head_loss`` adds
       packets right after a command for this node.
   * - ``+test=resets +seed=4``, ``+seed=9``
     - reset pulses of the three domains during traffic, the receive reset
       release edge, and writes of CORE_CTRL and TX_CTRL that race a reset
       of their domain
   * - ``+test=oos +seed=5``, ``+seed=3``
     - ``oos_req`` toggled at any time during transit and fairness frames,
       then the top's out-of-service sequence with adds
   * - ``+test=fairness +seed=6``, ``+seed=13``
     - the advertised rate and TX_FAIR, partner bursts, class C shares under
       three allowed rates, the ringlet id and enable, PTQ stress, and,
       after a transmit reset, class C adds aimed at the count where the
       add limit closes over 14 aging intervals, each start judged against
       the add rate aged with the bytes on txd up to t - 3

Each run is given ``+period_ns`` last and ends by reading every counter.
On the release 1.1 RTL the twelve runs take 11.9 s one after another, on a
machine shared with other runs (run ringlet-cm-11; 6.6 s on release 1.0.1).
By itself the boundary bench catches 27 of the 30 mutants and 17 of the 20 in
control logic, and reaches 97.8% of the lines and 95.3% of the branches.
Three more checks then caught 21, 97 and 109 of that draw, which leaves 14,
28 and 107, each shown to reach no pin (``runs/release-11-freeze.rst``).

RTL freeze
==========

The RTL is frozen at commit ``e014f29``. Line coverage of the bench is 97%
and branch coverage 94% at both levels, against the sign-off bar of 90%, and
CI runs the coverage check. After the freeze, a change under ``rtl/`` needs a
reason from a sign-off report, a review or a failing test, stated in its
commit.

Two changes were made after the freeze, each for a failing check:

* ``mac_regs`` holds a read's value at the address byte, because a counter
  read across a snapshot could return 256 too little (the second top
  bench's ``counters`` run).
* ``rlt_tx_intake`` drops a one-entry runt, which it otherwise released to
  the wire as a 1-byte aborted frame (the runt sweep of ``+test=errors``).

RTL freeze of release 1.1
=========================

The RTL of release 1.1 is frozen at commit ``0450d07``. From there on a change
under ``rtl/`` needs a reason from a sign-off report, a review or a failing
test, stated in its commit, as for release 1.0.

At the freeze (``runs/release-11-freeze.rst``):

* Every run of both benches passes, with the new runs "A0 under a held A1"
  (``bench_a0_committed_permille`` 1184 at the partition and 1205 at the top,
  goal at least 1000) and "the line's region under other regions' bursts" (no
  aborted add frame in any region). Both failed or were recorded on release
  1.0.1's RTL first.
* Coverage by the own benches is 97.8% of lines and 95.3% of branches at the
  partition, 97.5% and 95.0% at the top.
* The partition's own bench catches 28 of 30 mutants and 19 of 20 in control
  logic, and the top's 27 of 30 and 18 of 20, each level at its bars. The
  catches beyond 27 and 25 came from bench changes after the freeze, and each
  survivor left has a reason that no pin shows it.
* Synthesis gives 30,943 logic cells at the partition and 38,236 at the top,
  within the top's 39,000.
* Both levels are placed in the outlines under "Release 1.1 outlines", with
  every clock at least 10% of its period clear at the slow corner, and their
  early sign-off passes.

Three changes to the release 1.1 RTL came from its benches before the
freeze, each for a failing run:

* The partition starts an add frame only with eight of its data words staged,
  because the add stream's order let a frame that had just started with two
  words run dry (``+test=resets`` seeds 1 and 4 of the boundary bench).
* The staging takes no word into a slot in the clock that a frame runs dry,
  which had carried a word of the aborted frame into the next frame
  (``+test=resets +seed=9``).
* The add buffer sends a descriptor once its length word is read, in place of
  waiting for three fetched words and twelve credits, which had left add
  frames of one region two or three idle bytes apart (``+test=workload``).

Changes after the freeze
------------------------

Two faults found after the freeze changed the partition's RTL. Each change
was made for a run that fails on ``0450d07`` and passes after it, and the
freeze now stands at the second commit, ``82dc40f``. The top's RTL is
unchanged.

* ``cc736ad``: a copied frame cut by an idle right after its byte 19 left on
  ``rcv_*`` as 20 bytes and an aborted empty word, where the interface drops
  copied frames of 18 to 20 bytes (the directed cases of ``+test=receive``,
  and seeds 9, 20 and 28 of the seed sweep). ``rlt_rx_parse`` wrote the
  decision entry before it could see the idle. Copy entries now leave it one
  receive clock later, and the decision entry loses its copy flag when the cut
  follows. The copy path's timing at the pins and the power-on boundary of
  delivery on ``m_axis`` moved by that clock, and the interface says so. At
  the top the fault showed only as one count too many in RCV_DROPS_Rn, since
  the top drops an aborted frame.
* ``82dc40f``: a transmit reset held 22 to 31 ns, within the input limits,
  could leave a stray ``add_credit`` pulse after its release, because the core
  side stopped giving credits only when the staging link had seen the reset
  (``+test=resets`` seeds 1, 10, 23 and 30 of the sweep). The transmit reset
  now reaches the core clock through a reset synchronizer of its own, and no
  credit is given from its first edge until its release.

Releases 1.0 and 1.0.1 have both faults, since their receive parse and credit
logic are the same.

Clock gating of release 1.2
===========================

Release 1.2 keeps the function of release 1.1 and puts banks of registers
behind clock gates, to bring each level's power on the sign-off workload at
least 15% below release 1.1: at most 26.8 mW for ``rpr_ringlet`` (31.53 mW)
and 145.3 mW for ``rpr_mac`` (170.9 mW). Every target that release 1.1 meets
stays met, and neither level gets more logic cells than in release 1.1
(30,864 and 38,236).

Where the power goes
--------------------

The breakdown of release 1.1 (``runs/power-breakdown-11.rst``) was made on
its routed layouts with the sign-off's workloads, window and typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - group
     - partition (mW)
     - top's own (mW)
   * - clock tree buffers and wire
     - 8.70
     - 13.34
   * - clock gates
     - 0.01
     - 0.16
   * - register clock pins
     - 21.02
     - 27.74
   * - register data and outputs
     - 0.50
     - 1.36
   * - combinational logic
     - 1.10
     - 1.40
   * - SRAM macros
     - 0.18
     - 0.81
   * - leakage
     - 0.01
     - 0.02
   * - total
     - 31.53
     - 44.82

The top's 170.9 mW is its own 44.82 mW and four partitions at 31.53 mW
each. Register clock pins and the tree above them are 94% of the partition
and 92% of the top's own power. Most registers hold their value through a
multiplexer, so they draw clock power in every cycle whether or not they
load.

Banks to gate
-------------

A bank is at least 8 flops of one domain that load together. It gets one
``clock_gate`` for each slice of at most eight flops, all with the bank's
enable, so that a gate drives its flops directly and the tree needs no
buffer below it. The enable holds every condition that can change the bank:
the load itself, synchronous clears, pointer clears by a link's ``clear``
and the configuration reload after a domain reset. The hold multiplexers go,
the asynchronous resets stay, and the test enable is ``scan_en``, so shift
clocks every flop. Each gate is also open while the reset of its flops is
low: a simulator applies an asynchronous reset only on an event, and a reset
that is low from power-up has none, so the flops take it at a clock edge.
Gates of flops without a reset, and the clock-stop gates, are not.

The banks, by unit, with the duty and saving from the breakdown (saving at
the highest duty, less the gates, counting register clock pins only):

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 14 14

   * - unit
     - clock
     - banks
     - flops
     - highest duty
     - saving (mW)
   * - ``rlt_add_stage`` staging words and contexts
     - core
     - 64
     - 1,088
     - 0.02
     - 3.90
   * - ``rlt_rx_cross`` copy, transit and fairness FIFO words, received rate
     - rx, core
     - 37
     - 784
     - 0.07
     - 1.82
   * - ``rlt_copy`` frame heads and counts
     - core
     - 12
     - 192
     - 0.01
     - 0.66
   * - ``rlt_fair_cross`` peer FIFO words
     - core
     - 9
     - 144
     - 0.01
     - 0.61
   * - ``rlt_rx_parse`` rates, HEC and counts
     - rx
     - 7
     - 144
     - 0.05
     - 0.37
   * - ``rlt_ring_node`` registers, loads and snapshots
     - ring, rx, core
     - 12
     - 926
     - 0.03
     - 1.17
   * - partition, outside ``tx_clk``
     -
     - 141
     - 3,278
     -
     - 8.52
   * - ``rlt_stq``, ``rlt_ptq``, ``rlt_tx_intake``, ``rlt_fairness``,
       ``rlt_tx_sel``, staging read side, transmit loads and snapshots
     - tx
     - 97
     - 2,293
     - 0.29
     - 5.15
   * - ``mac_add_buf`` x4 descriptors, pointers and contexts
     - core
     - 56
     - 1,036
     - 0.07
     - 4.38
   * - ``mac_rcv_buf`` next words, lengths and counts
     - core
     - 16
     - 752
     - 0.17
     - 2.95
   * - ``mac_axis_in`` largest-frame settings and accounts
     - core
     - 4
     - 206
     - 0.01
     - 0.92
   * - ``mac_regs`` configuration and status crossings
     - core, ring
     - 15
     - 833
     - 0.03
     - 1.90
   * - ``mac_ring_master`` command and answer
     - ring
     - 9
     - 416
     - 0.20
     - 0.35
   * - ``mac_axis_out`` one word
     - core
     - 1
     - 8
     - 0.01
     - 0.03
   * - top's own, all
     -
     - 101
     - 3,251
     -
     - 10.54

Against the goals: the partition needs 4.73 mW, and the banks outside
``tx_clk`` give 8.52 mW, so the transmit banks are a margin that is taken
only as far as the trial tree allows. The top needs 25.6 mW, of which the
four partitions at 26.8 mW give 18.9 and its own banks the rest. Registers
written in every cycle that hardly change (the fair-rate copies of
``mac_fair_xchg``, the add buffers' ``queued_q``, ``discards_q`` and
``credit_q``, the fairness periods) are gated where an exact enable is cheap.

Never gated
-----------

* Synchronizer and reset-synchronizer stages, because a gate in front of
  them would lengthen the settling time they are there to give.
* Gray pointers and their synchronizers, for the same reason and because
  each is under 8 flops.
* The enable registers of the partitions' core and transmit gates in
  ``mac_clkrst``, which must see every edge of their clocks to stop and
  restart the partitions without a runt pulse.
* The forwarded transmit clock's path (``rlt_tx_if``), whose output
  registers and clock come from one tree level.
* Registers whose enable is true in most cycles (the add buffers'
  ``hold_data_q``, the transmit timers, the line registers), where the gate
  would cost more than it saves.
* SRAMs and their reads. Release 1.1 already enables each one only in cycles
  that read or write it, and the drain reads of a dropped add frame carry the
  add buffer's space accounting and ``s_axis_send`` (DR-19).

Clock trees and enables with gates
----------------------------------

The tree builder balances the branches behind gates against the rest of the
tree, so the gate's delay does not by itself become skew. A trial tree with
the first gated units placed gives every clock's skew and insertion before
the other units are converted (``runs/gating-trial-tree.rst``), and transmit
banks are gated only as far as its ``tx_clk`` skew stays within 0.5 ns.

Each enable reaches its gate in the period less uncertainty, the gate's
clock arrival ahead of its flops and the gate's setup. The top's add-buffer
enables hang on the ingress FIFO's read path, the top's worst path in
release 1.1 (+0.604 ns), so they are built from registered signals and
timed first.

RTL freeze of release 1.2
=========================

The RTL of release 1.2 is frozen at commit ``14c8092``, and its layout
settings (the new partition outline) at ``67d6251``. From there on a change
under ``rtl/`` needs a reason from a sign-off report, a review or a failing
test, stated in its commit.

At the freeze (``runs/release-12-freeze.rst``):

* Every run of the frozen benches passes at both levels, with the figures of
  release 1.1. Coverage is 98.1% of lines and 95.8% of branches at the
  partition, 98.1% and 96.3% at the top.
* Each level's own bench catches 26 of 30 mutants, and 18 of 20 (partition)
  and 16 of 20 (top) in control logic, at or above the bars. The top's
  survivors 19, 22, 95, 101 and 106 have better tests written as a patch beside
  the frozen bench.
* The sign-off's equivalence, crossing, structure and RTL checks pass at
  both levels, and the equivalence checker proves the partition's placed
  netlist equal to its RTL. The four-state reset runs and the scan shift
  pass at both levels.
* Synthesis gives 21,677 logic cells at the partition and 33,654 at the top,
  with 820 and 625 clock gates.
* Both levels are placed in the outlines under "Release 1.2 outlines",
  every clock at least 8% of its period clear at the slow corner, and the
  partition's clock tree is built. Both early sign-off runs pass.
* The estimated power at the tree stage is 13.7 mW for the partition and
  84.3 mW for the block, against goals of 26.8 and 145.3 mW.

Open at the freeze: the top's twelve bench runs take 248 s in the simulator
against the sign-off's 40 s guidance, because every gate is a clock of its
own there.

Changes after the release 1.2 freeze
------------------------------------

One fault found by the sign-off's gate-level runs changed the RTL of both
levels, and the freeze now stands at ``f769c8d``. The change was made for a
run that fails on ``532896d`` and passes after it: the top's twelve
sign-off bench runs from random register starts (``+verilator+rand+reset+2``,
seeds 1 to 3) failed 36 of 36, and pass 36 of 36.

* ``f769c8d``: a bank behind a clock gate kept its random start after
  power-up in simulation, since an asynchronous reset that is low from time
  zero has no event, and the gate stayed closed until the bank's first
  load. Register reads returned the random start and frames left with a
  random station address. Every bank gate is now also open while the reset
  of its flops is low ("Banks to gate"). An asynchronous reset needs no
  clock in the circuit itself; the change makes the simulated power-up
  match it.
