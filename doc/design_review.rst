=============
Design review
=============

The plan was reviewed before design work, against the requirements alone. Each
finding was worked through as a concrete case, and only faults that could be
shown were kept. The plan was then changed. Rows DR-1 to DR-12 come from the
first review of the whole plan, and rows R2-1 to R2-5 from a second review of
the plan as changed by the first. Row DR-13 was found by the testbench once
the RTL ran, and release 1.1 closes it. Rows CR-1 to CR-9 come from a review
of the routed design and its bench at closure, and from the probes that the
new benches and the completed specification made. Rows DR-14 to DR-18 come
from the review of the release 1.1 change, and rows DR-19 to DR-21 from the
review of the release 1.2 change.

The release 1.1 change was reviewed before design work, against the
requirements, the plan and the specification and RTL of release 1.0.1. Where
a finding rests on the released RTL (the read slot, the discard counter, the
pin grouping) it was traced there. The area figures in DR-15 and DR-16 are
estimates from register counts, not from synthesis of the changed design.

The release 1.2 change, clock gates in front of register banks, was reviewed
before design work against the requirements, the plan and release 1.1's
specification, RTL, flow and run records. DR-19 was traced in the RTL, and
DR-20 is an estimate from the kit's Liberty tables and the 1.1 clock records.

Severity is high where frames are lost, duplicated or misrouted, or the block
hangs, medium where a target or a check fails, and "not a fault" where the case
was shown to pass.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - DR-1
     - One side of a crossing is reset alone (receive on loss of signal,
       core or transmit in a reset test) and clears its Gray pointer while
       the other side runs. The reader then takes old entries as new and
       duplicates a frame, or the writer sees a false full and loses bytes.
       The top's add credits drift the same way.
     - high
     - Each side of a crossing has its own link handshake, and a side
       clears its pointers only after the peer has seen it go down. The
       running side aborts or drops its frame in flight. The top's add
       credits are granted by the partition once the staging link runs.
     - ``+test=clock_stop`` and ``+test=resets`` (no loss or duplication on the
       other ringlets), and the Murphi ``crossing`` and
       ``crossing_staging`` models with single-side resets, which found
       CX-1 in the link and pass with its fix (run model-final)
   * - DR-2
     - After an out-of-service restart the receive, core and transmit copies
       of the configuration are back at reset values while the ring node
       still reads back the programmed ones, so frames for this station are
       transited. A write to a receive domain held in reset by a stopped
       clock never completes.
     - high
     - Each domain's reset state is seen in ``ring_clk``. Accesses answer
       status 01 while it is asserted, and on release the node reloads all
       of that domain's configuration before it accepts an access.
     - ``+test=clock_stop`` (strip and copy with the programmed station after
       each restart), ``+test=resets`` and ``+test=registers`` (status
       01 during reset, the first access after it)
   * - DR-3
     - With a single ingress stream, one class region of a throttled ringlet fills,
       ``tready`` falls, and adds to the other three ringlets and class A0 of
       the same ringlet stall behind it.
     - high
     - A frame that does not fit its region is discarded and counted, and
       ``tready`` never falls for one full region. ``s_axis_send`` tells the
       client per ringlet and class, and each region holds at least one
       largest frame of its class.
     - ``+test=fairness`` (one ringlet limited by a received fair rate, the
       others adding at full share, discards counted)
   * - DR-4
     - A single-port 512x64 add buffer must take a 202-beat burst at one beat
       a cycle while its partition reads about 17 words in the same window. A
       two-entry skid buffer fills and ``tready`` falls to about 922 per
       mille.
     - high
     - An ingress FIFO of 28 beats in front of the add buffers (26 read
       slots in a 202-beat burst, and two beats for the registered
       ``tready``), and a read slot guaranteed every 8 cycles to each
       partition.
     - ``+test=workload``, ``FIGURE client_burst_permille`` with 1616-byte
       frames to a ringlet that is adding, goal 1000
   * - DR-5
     - 802.17 frames carry no length, and each word in the STQ, PTQ, add and
       receive memories is data, so a 65-byte frame read back from the STQ
       cannot mark its last byte.
     - medium
     - A length word ahead of each frame in each store-and-forward memory.
       The PTQ cuts through only by its bypass, and the thresholds count the
       length words.
     - ``+test=lengths`` (24 to 40 bytes and lengths one past a word boundary,
       through every queue)
   * - DR-6
     - The partition outline of 2.44 mm by 0.57 mm was sized with plain
       flops. With scan flops and tree and repair cells it reaches 59 to 61%
       utilization against 52%.
     - medium
     - First estimate 2.44 mm by 0.65 mm per partition and 2.5 mm by 3.5 mm
       for the block, derived again from the placed area. The partition is
       now 2573.76 um by 650 um (run ringlet-r23).
     - utilization of the placed partition, 52.9% in the first estimate
       (run ringlet-r1) and 54.1% routed in the present outline (run
       ringlet-r26)
   * - DR-7
     - A receive reset released one byte into a 1616-byte frame. No design
       can forward that frame, so forwarding within 512 periods of the
       restart cannot be shown on it.
     - medium
     - The rule now reads that, after a restart, every frame whose first byte
       reaches the pins 512 or more ringlet periods later is forwarded.
     - ``+test=clock_stop`` (a 1616-byte frame exactly 512 periods after each
       restart)
   * - DR-8
     - In ``test_mode`` only the synchronizer output was bypassed. A scan flop
       of the top's reset requests shifting a 0 clears the synchronizer
       flops, which are on a chain themselves.
     - medium
     - The synchronizer flops' reset is also taken from ``por_n`` in
       ``test_mode``.
     - run scan-shift (``checks-flat.rst``), random data through every
       chain. The partition's four chains pass, and all 20 chains of the top
       pass on mac-final-3 (run scan-shift-2)
   * - DR-9
     - Out of service asserted during a cut-through frame. The asynchronous
       reset drops ``tx_ctl`` to idle mid-frame while the forwarded clock
       still runs, and can change it near a clock edge.
     - medium
     - The transmitter ends its frame, with the abort code if it is cut
       through, and goes idle before the reset. An idle inside a frame
       counts as an abort at a receiver.
     - ``+test=oos`` (out of service during a cut-through 1616-byte frame,
       checked at the transmit pins), and ``+test=errors`` for the
       receiver side
   * - DR-10
     - The top's gate-enable registers on the ungated ``tx_clk`` belonged to
       no reset domain, so their reset release had no recovery check and
       could leave a runt pulse.
     - medium
     - A top transmit reset domain with its own synchronizer, 15 domains in
       all.
     - run flat-resets (``checks-flat.rst``), recovery and removal of all
       15 reset domains at both corners, and ``+test=resets`` for the
       function
   * - DR-11
     - With cut-through from the first visible FIFO entry and the two clocks
       drifting apart, an entry seen one edge late starves the frame on the
       wire.
     - not a fault
     - Cut-through starts only after the HEC decision has crossed, when the
       FIFO already holds the header, so the reader has more than 16 bytes in
       hand. The latency is recounted at 27 periods against 32.
     - ``+test=latency`` (clocks 100 ppm apart each way, 1616-byte class A
       frames, no abort on the wire)
   * - DR-12
     - Client outputs need their registers at most about 4.2 ns into a tree
       allowed 5.1 ns of insertion.
     - not a fault
     - Client budgets count from the mean clock arrival at the registers, so
       insertion is not subtracted. Port registers sit in a south logic band
       with no SRAM row between them and their pins.
     - the slack check of mac-signoff-full (45 of 45) and the functional
       flat timing of run flat-timing (``checks-flat.rst``)
   * - R2-1
     - A short ``rN_los`` pulse resets the receive domain but falls before
       ``ring_clk`` samples it. The node sees no reset, reloads nothing, and
       the domain runs with station address 0.
     - high
     - Each domain has a ``loaded`` flag that its reset clears and only a
       finished reload sets. The node reloads when it sees the flag low, and
       the domain discards frames while the flag is low.
     - ``+test=registers`` (strip and copy after a 100 ns ``rN_los`` pulse on
       every ringlet), ``+test=resets`` (a short ``rN_los`` pulse), and
       the Murphi ``cfg_load`` model, which found CX-2 and CX-4 and passes
       on the committed ``cfg_load`` (run model-final)
   * - R2-2
     - The asynchronous reset of one domain clears flops that a running
       domain samples without a synchronizer (Gray pointers, the top's
       ``rcv`` and fairness inputs), so the running domain acts on a value
       that changed near its clock edge.
     - high
     - Gray pointers have no reset and are cleared only by the link
       handshake after the peer has stopped using them. The top masks
       ``rcv_*`` and ``fair_*`` of a partition from before its core reset
       until 64 cycles after it.
     - ``+test=resets`` and ``+test=clock_stop`` (each reset alone under
       traffic), and the Murphi ``crossing`` models (run model-final)
   * - R2-3
     - Out of service waits for the transmitter to go idle, but an add frame
       that has been staged is never selected (its shaper or the fairness
       limit holds it), so the sequence hangs.
     - high
     - On ``oos_req`` the transmitter stops selecting and discards partly
       staged add frames that have not started. It waits only for the frame
       already on the wire.
     - ``+test=oos`` (class A1 add frames held by zero shaper credit, the
       sequence must finish and the frames are counted)
   * - R2-4
     - With fixed receive-buffer regions of 256 words, four 1616-byte frames
       finish together, egress serves them one after another, and the last
       region overflows with its next frame before it drains.
     - high
     - Egress interleaves the beats of complete frames by ``tid``, so every
       region drains at once.
     - ``+test=copy_burst`` (four 1616-byte copies finishing together, then
       short copies, ``RCV_DROPS`` 0)
   * - R2-5
     - A client that sends only while ``s_axis_send`` is 1 still has a frame
       discarded, because send did not yet show the space taken by a frame
       started the cycle before.
     - medium
     - The largest frame of the class is reserved at the first beat, and send
       is computed from the state after this cycle's reservation.
     - ``+test=copy_burst`` (frames started with the send bit at 1, none
       discarded), ``+test=fairness`` and ``+test=resets`` (discards
       counted)
   * - DR-13
     - Classes A0 and A1 share region A and one staging FIFO. An A1 frame
       held by its own shaper at the head delays every A0 frame behind it.
       With RATE_A1 1/8 and A1 backlogged, A0 got 512 bytes in 4000 clocks
       against a committed quarter of 1000 (run bench-region-a).
     - medium
     - Release 1.1 keeps A0 and A1 apart from the client port to transmit
       selection. Each class has its own add region, staging FIFO and
       selection row, so the A0 head never waits on another class.
     - "A0 under a held A1" in the own benches of both levels, ``FIGURE
       a0_committed_permille``, goal at least 1000. The Murphi ``tx_select``
       model and its control ``tx_select_shared_a``
   * - DR-14
     - Ringlet 0 sends a 1616-byte B frame while the client bursts a 64-byte
       A0, a 64-byte A1 and a 1616-byte C frame to it at one beat a cycle.
       Ingress writes leave the add buffer one forced read in eight cycles,
       and it goes to the lowest-numbered region that asks. A0 and A1 take
       six slots each (96 cycles, 835 ns), while the B frame has at most
       about 30 words staged (772 ns), so it runs dry and ends with the
       abort code. Release 1.0.1 has the same case for region C behind A and
       B, and its fixed add-stream order A, B, C has the same fault. The run
       on release 1.0.1's RTL confirmed it for B and C: both frames ended
       with the abort code after 113 bytes (run mac-line-region).
     - high
     - The read slot and the add stream serve the line's region first, then
       A0, A1, B and C. The line's region is the region of the latest credit
       pulse.
     - "line's region starved" in the own benches of both levels
   * - DR-15
     - The fourth staging region adds about 400 registers (a 16 x 17 FIFO,
       pointers, synchronizers, link and credit counters) to the partition,
       which takes its placed utilization from 52.4% to about 54.9%, outside
       the floorplan check's 52 +- 2%. At 52% the partition needs about
       1,743,500 um², over its outline goal of 1,723,000 um², and the top's
       outline moves with it.
     - medium
     - The partition's outline is derived again from its placed cell area
       at 52% with its height kept, and the top's follows. The outline goals
       move at the RTL freeze of release 1.1.
     - the floorplan check on the placed release 1.1 partition, and the
       outline goals
   * - DR-16
     - Each add-buffer region costs about 217 registers (128 of them in its
       two holds), so a fourth region in four buffers, with the ingress and
       register changes, adds 2,000 to 4,300 cells against the top's 1,202
       cells of room. Sharing the holds as first sketched brings DR-13 back:
       with A1 backlogged at RATE_A1 1/8, the A1 context fills the shared
       holds with words that wait about 26 us for A1 credit, and A0 cannot
       fetch.
     - high as sketched, medium as planned
     - A context fetches only with a staging credit for every word it
       fetches, taken at the fetch, so no fetched word waits on a shaper. The
       line's region keeps a hold of its own beside the shared holds. Cells
       are counted by unit at the first synthesis, and the planned size is
       corrected from that count if no function can be cut.
     - "A0 under a held A1" on the release 1.1 RTL, with its shared holds,
       and the synthesis count by unit
   * - DR-17
     - Pins are constrained in groups from a sorted list of names, so
       ``s_axis_send[12]`` to ``[15]`` sort in after ``[11]`` and shift all 79
       ``s_axis_t*`` pins four slots, and ``add_credit[3]`` shifts 20
       ``add_*`` pins one slot in every partition copy. The pin order already
       handed over no longer holds.
     - medium
     - Every existing pin keeps its edge and its order from release 1.0.1's
       pin order, and the new pins go at the ends of their groups (the south
       client group and the partition's ``add_*`` group).
     - the pin-order check against release 1.0.1's pin order, which lists
       only the added pins
   * - DR-18
     - One class A largest-frame field serves A0 and A1. With B and C at
       1616 bytes, A0 and A1 share 106 words, so no class A frame over 416
       bytes fits, and at a 256-byte reset value every A0 frame of 257 to 512
       bytes is discarded, a cut of release 1.0's function.
     - medium
     - MAX_LEN_A1 gives A1 a field of its own. A0 keeps 512 bytes at reset
       and A1 resets to 256, so the reset layout needs 65 + 33 + 203 + 203 =
       504 of 512 words. With B and C at 1616 bytes an A1 frame can be at
       most 320 bytes.
     - the register run over the reset values, and the A0 frame-length
       sweep to 512 bytes in every allowed layout
   * - DR-19
     - Ringlet 2's B context is 182 words into a 1616-byte frame when
       SOFT_RESET bit 10 resets its transmit domain. ``add_enable_q[2]``
       drops while ``in_service_q[2]`` stays 1, and the context drains the
       rest of the frame through ``drop_q``. Each drain read frees a word and
       refills the region's headroom, so ``s_axis_send[10]`` returns to 1. A
       plan that issued no read whose data nobody takes would leave those
       words unfreed and ``s_axis_send[10]`` at 0 until the next out of
       service.
     - high
     - SRAMs and their reads stay as in release 1.1, which already enables
       each SRAM only in cycles that read or write it, and the drain reads
       stay. The breakdown counts no SRAM saving.
     - the frozen top bench's reset runs (``+test=resets``), unchanged
   * - DR-20
     - The gate cell has drive 1 and clock nets are held to fanout 8, so a
       wider bank needs a buffer below its gate. If the tree builder took the
       gate's clock pin as one sink, gated flops would arrive 0.3 to 0.45 ns
       after ungated ones at the slow corner, which would take the
       partition's ``tx_clk`` skew from 0.44 to about 0.74 ns and its core
       skew past 0.7 ns. The enable also loses that delay and the gate's
       setup, on the top's worst path (+0.604 ns). Estimate.
     - medium
     - One gate drives at most eight flops, and the tree balances the
       branches behind gates against the rest of its clock. A trial tree
       with the first gated units gives every clock's spread before the
       other units change, transmit banks are gated only as far as it
       allows, and each enable's budget counts the gate's arrival and setup.
     - the trial tree record (``runs/gating-trial-tree.rst``), the flat skew
       and insertion of every clock on the release 1.2 layouts, and the
       sign-off's gating and setup checks at both levels
   * - DR-21
     - Mutants are drawn from the changed RTL, where a stuck term of an
       enable (``push`` at 1 in ``push && wr_ptr == slot``) only reloads an
       empty slot and changes no output. The top is at its bar (26 of 30),
       so one such survivor fails its mutant check, and the frozen bench
       cannot take a better test.
     - medium
     - Mutants run on the first gated units before the rest are converted.
       A better test is written as a patch under ``tb/additions/`` by the
       bench's author, with every existing check kept, and joins the bench
       at its next revision. The survivor is listed pending until then.
     - the mutant runs on the first gated units and at the release 1.2
       freeze, by each level's own bench
   * - CR-1
     - The first class A0 frame after RATE_A0 is raised from 0 leaves about
       88 us late on every ringlet, and the bench allowed 100 us for it.
     - not a fault
     - The A0 credit starts at 0 and a frame starts only at the low limit, so
       the wait is ceil(Lo x 2^F / c) + 3 transmit clocks (6467 at a quarter
       of the line). The interface specification states it under "Partition
       registers", and the allowance is gone.
     - ``+test=copy_burst`` (start no earlier than 6467 clocks after the
       write and within the register path's window after it)
   * - CR-2
     - The partition was verified only where it stands in the top, although
       it is handed on as its own views, and its boundary specification did
       not give idle, reset and first-cycle values or input limits.
     - medium
     - The boundary is specified under "Ports of rpr_ringlet", and two
       benches run with ``rpr_ringlet`` itself as the design under test.
     - ``rpr_ringlet_tb`` (twelve runs) and ``rpr_ringlet_fair_tb`` (fairness
       value by value against a reference model)
   * - CR-3
     - The specification gave no exact edge at which a domain accepts a
       transfer after its reset, so an early or late release passed.
     - medium
     - "Reset release" (partition) and "Reset release of the block" give
       each edge with both outcomes. The load edge after loss of signal, a
       soft reset and a restart is a range, because the ring node repeats
       its load request.
     - ``rpr_mac_reset_tb`` (power_on, los, soft_reset, oos_restart,
       ring_release), ``rpr_ringlet_tb`` (resets)
   * - CR-4
     - A read of a top counter while it passed a multiple of 256 could
       return 256 too little, because the top node sent the four data bytes
       from a snapshot that could renew between them.
     - medium
     - ``mac_regs`` holds the value at the address byte, as the partition
       nodes do.
     - ``rpr_mac_reset_tb`` ``+test=counters`` (fails on the old RTL)
   * - CR-5
     - A one-entry runt (1 or 2 bytes) after any frame was held by the
       transmit intake and released by the next transit decision as a
       1-byte aborted frame on the wire.
     - medium
     - ``rlt_tx_intake`` drops a one-entry runt in its SKIP state.
     - ``+test=errors`` (runt sweep, every aborted frame on a wire must be
       the start of an expected frame)
   * - CR-6
     - A second packet at the sixth ring clock after a command for a
       partition node loses its first byte and misaligns the ring.
     - low
     - none. The master keeps one command on the ring, so the top never
       does this. The interface gives it as an input limit of the node.
     - ``rpr_ringlet_tb`` ``+test=ring`` (``+ring_head_loss``, checks the
       stated outcome)
   * - CR-7
     - At power-on a frame that arrives after the receive domain is loaded
       but before the transmit domain is loaded is counted in RX_FRAMES and
       not forwarded, and no counter shows the loss.
     - low
     - none. The specification states the two boundaries.
     - ``rpr_mac_reset_tb`` ``+test=power_on``
   * - CR-8
     - An add frame that lies whole in the partition's staging and has not
       started is lost at out of service without a count in ADD_DISCARDS.
     - low
     - none. The specification allows it, and a frame that has started on
       the wire is counted.
     - ``+test=oos`` (counts every lost frame against the counter's rule)
   * - CR-9
     - Hold margins are thin: +0.042 ns in the partition (shift mode, fast,
       ``oos_req`` to its synchronizer) and +0.070 ns flat.
     - low
     - none. Both pass with the limits' 50 ps of uncertainty. The closure
       record names the worst endpoints of each mode and corner in the
       final layouts.
     - the sign-off timing of both levels and the flat run

Smaller points were taken into the plan without a row: a handshake for
received fair rates out of the receive domain, discarding to the next frame
start after an abort at the transmit intake, TopMetal1 straps symmetric about
the partition's centre, a short receive clock tree so the hold window needs no
padding, the forwarded clock from the output registers' tree level, the
rounding direction of committed and unreserved rates, partner defaults while a
partner is in reset, the ring master in the north margin with the ring running
down the stack, and the receive buffer as two banks interleaved by address.
Release 1.1 also took in without a row: ADD_DISCARDS counting every frame
stopped inside when the add stream stops (a two-bit count of such frames in
one cycle would wrap with four contexts and count four too few), the twelve send bits of release 1.0.1 that change
meaning, the third boundary of REGION_Rn, and the add-stream text, which now
gives its bound for four regions with the line's region first.
