=====================
Bench mutant round
=====================

The mutant check draws 30 mutants over all modules and 20 in control logic at
each level. We answered the survivors of the first draw with sharper checks
from the interface specification and the plan. No RTL and no existing check
was changed, except that the fairness test's add limit became tighter. The
figures before the round come from the bench as it stood (run verif-base).
The top figures after it come from the final bench (run verif-mac-final, 21
minutes) and agree with mac-signoff-full. The partition figures after it
come from ringlet-signoff-full, on a bench that lacked the last checks, so
they are a floor.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - level
     - draw
     - before
     - after
     - bar
   * - ``rpr_ringlet``
     - all
     - 18 of 30
     - 23 of 30
     - 26, not met
   * - ``rpr_ringlet``
     - control
     - 14 of 20
     - 16 of 20
     - 14, met
   * - ``rpr_mac``
     - all
     - 17 of 30
     - 21 of 30
     - 26, not met
   * - ``rpr_mac``
     - control
     - 14 of 20
     - 15 of 20
     - 14, met

Line coverage rose to 97.09% at the partition and 97.35% at the top, and
branch coverage to 94.26% and 94.65%, against a bar of 90%. The bench still
passes 21 of 21 items, but its Verilator time of 34.6 s against a limit of
40 s leaves little margin on a busy machine.

The new checks cover the output timing of the forwarded transmit clock, a
class A latency limit of 32 receive periods, fairness frames with fairness
off, add limits on two ringlets held to a bound from the aging rule, the
fair-rate ramp and onset at a rate width of 24, the copy count, and discards
of over-long class A0 adds.

Survivors
=========

No survivor showed a functional fault. We sorted them by the reason no bench
run catches them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reason
     - ``rpr_ringlet``
     - ``rpr_mac``
   * - no input from the pins reaches the change
     - 1, 2, 13, 14, 25, 90
     - 6, 9, 24, 30, 90, 103, 108
   * - equivalent or dead code
     - 28, 109
     - 14, 18
   * - one clock at a reset or a crossing, not visible in zero-delay
       simulation
     - 21, 97
     - 28, 97
   * - needs a model of the fairness rates
     - 96
     - 13
   * - cause not found
     - none
     - 23, 95

Three places in the RTL hold logic that no input can use. These are the HEC
computed in ``mac_axis_in``, the replay branch of ``copy_end`` in
``rlt_copy``, and ``pending_q`` in the core domain's ``cfg_load``. The first
class A0 add after ``RATE_A0`` is raised leaves about 88 us late on every
ringlet. The fourth round below found that this is the wait for the low
limit of the A0 credit, which the specification now states.

Third round (run verif-round3)
==============================

We added four checks taken from the interface specification and the plan,
and changed no RTL, plusargs entry or existing check. The figures come from
our own builds of each level's ``mutated.v`` of the last whole runs, compiled
with the new bench as the sign-off builds it and run one survivor at a time
against all twelve runs. Every mutant that those whole runs caught is still
caught by the run that caught it. The whole runs of the landing commit
repeat the draw (``ringlet-signoff-final`` and ``mac-signoff-final``).

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - run
     - new check
     - catches
     - seen to fail
   * - ``lengths``
     - ringlet 1 commits class A1 at 1/64 of the line (one credit step at
       width 24) with a low limit of 32 bytes, and its class A1 frame must
       reach the wire within 60 us of entering (32 bytes take 26.3 us)
     - ``rpr_mac`` 13
     - "class A1 frame not sent 60 us after it was added"
   * - ``latency``
     - ringlet 2 commits half the line to class A0 and forwards class A1
       frames back to back with fairness on, so TX_FAIR[15:0] and the rate of
       the fairness frames on ``r3_txd`` must be 0
     - ``rpr_mac`` 103
     - "local fair rate 7fff while forwarding above the unreserved rate"
   * - ``errors``
     - each ringlet receives five more distinct fair rates and then a loss of
       signal, and the partner's allowed rate must still be the last received
     - ``rpr_ringlet`` 13
     - "allowed rate 1211, expected 1411"
   * - ``copy_burst``
     - an over-long class A1 frame follows a class C frame, and a held
       512-byte A1 frame leaves 35 of 100 words, so ``s_axis_send[9]`` must
       be 0 until it leaves and 1 after, with one more discard counted
     - ``rpr_mac`` 95
     - "s_axis_send[9] is 1 with 35 words of region A free"

Three of these checks sit behind one that fails first. We showed them on
scratch designs outside the repository: mutant 103 without the TX_FAIR check
fails the rate on ``r3_txd``, a ``mac_axis_in`` that ignores the frees of
region A fails the return of ``s_axis_send[9]``, and one that does not count
class A1 discards fails ADD_DISCARDS_R3. The ``lengths`` run lowers the
shapers' low limit to 32 bytes, so committed adds no longer wait 12,928
clocks for 1616 bytes of credit. It shrank from 206 us to 152 us, which pays
for the new stimulus. Simulated time of the twelve runs fell from 2251 us to
2243 us, and CPU time rose by 2%.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - level
     - draw
     - before
     - after
     - bar
   * - ``rpr_ringlet``
     - all
     - 23 of 30
     - 24 of 30
     - 26, not met
   * - ``rpr_ringlet``
     - control
     - 16 of 20
     - 16 of 20
     - 14, met
   * - ``rpr_mac``
     - all
     - 21 of 30
     - 22 of 30
     - 26, not met
   * - ``rpr_mac``
     - control
     - 15 of 20
     - 17 of 20
     - 14, met

Survivors left in the draw over all modules, and why no run reaches them:

* ``rpr_mac`` 9, a HEC bit in ``mac_axis_in``. The partition writes the
  class and the HEC of every add frame again (``rlt_tx_sel``), so the top's
  HEC and class byte never reach a pin. The wire monitor checks the HEC of
  every frame. This makes the top's HEC logic redundant, which we list as a
  weakness. We left it in, because the RTL is frozen and the rule for mutants
  keeps the design as it is drawn.
* ``rpr_mac`` 30, the held value of ``fair_adv_rate_q``. The top takes the
  rate only with its valid, and the loaded value is checked on ``r2_txd``.
* ``rpr_mac`` 14, ``add_take`` of class C without ``take``. It differs only
  when class C could start while the transmitter is stopped or unloaded, and
  no state combines those.
* ``rpr_mac`` 6, ``drop_descriptor`` inverted. It acts only while the
  ringlet is taken out of service, when the add frame on the wire must end
  with the abort code anyway.
* ``rpr_mac`` 18, a link's clear without its DOWN term. It clears for a few
  cycles at link-up, before the FIFO moves data.
* ``rpr_mac`` 24, the status snapshot's ``started_q`` toggling. The
  ``errors`` run still reads exact counters with it. We take it that the
  snapshot round trip is an odd number of ring clocks, but did not measure
  it.
* ``rpr_mac`` 28 and ``rpr_ringlet`` 21, a ``reset_sync`` stage not reset.
  The release comes one clock early, which zero-delay simulation hides
  behind the first configuration load.
* ``rpr_mac`` 23, the ``rlt_tx_intake`` state at a frame's last entry. Most
  likely the DROP arm, after which the intake waits in HEAD instead of SKIP
  with the write pointer already set back. A scratch copy with that change
  passed all twelve runs, so we take it as equivalent, without a proof.
* ``rpr_ringlet`` 1, ``own_start`` without ``!own_q``. It needs a second
  command for the same node while it answers, which the master never sends.
* ``rpr_ringlet`` 2, the full flag of the received-rate FIFO. Rates come at
  least one 24-byte frame apart and the core side reads each at once.
* ``rpr_ringlet`` 14, the PTQ SRAM read enable stuck at 1. The PTQ takes the
  read data on the same edge as the next write.
* ``rpr_ringlet`` 25, ``out_data_q`` of the ring node not reset. The top node
  zeroes data without valid, so it never reaches ``rr_out_data``.
* ``rpr_ringlet`` 28, a case match of ``limit_open_q``. It loads a value that
  always equals the held one at that step.

The whole runs on commit ``cf2cad2`` repeat the draw on the frozen RTL. The
partition's (ringlet-signoff-5) catches 24 of 30, as above. The top's
(mac-signoff-5) catches 21 of 30, because the FIFO change redrew one
mutant in ``mac_axis_out``: ``beat_valid`` stuck at 1 in the write enable of
entry 1. It writes that entry whenever the write pointer rests on it. That
is harmless while the entry is free, but when the FIFO is full the pointer
rests on the oldest beat, which the mutant then overwrites. No run held
``m_axis_tready`` low long enough to fill the FIFO, so this was a gap in the
bench. The ``copy_burst`` run now holds it low eight times, for 100 to 400
core cycles, each hold starting when a different entry is next to be
written, while copies keep arriving. The FIFO then stays full with the write
pointer on each entry in turn, and no frame may be lost, since a 400-cycle
hold fills about 34 of the 256 words of a receive region. The mutant fails
the run (``m_axis tid 1: unexpected frame of 16 bytes``), and the run's
earlier catches (13, 20, 95 and 98 of that draw) still fail it. The run grew
from 211 to 232 us. The whole runs on commit ``82c68d8`` give 22 of 30 at
the top and 24 of 30 at the partition.

The control draw meets its bar at both levels. Its survivors ``rpr_mac`` 90,
97 and 108 and ``rpr_ringlet`` 90, 96, 97 and 109 were looked at only
briefly: ``rpr_mac`` 90 needs a full copy FIFO, which the core side never
allows, and 108 needs a frame of one byte.

Fourth round (run mac-signoff-closure, ringlet-signoff-closure)
===============================================================

This round differs from the first three in where and when the benches look.
The partition got two benches of its own, with ``rpr_ringlet`` as the design
under test, written from its boundary specification after that was completed
(idle, reset and first-cycle values, input limits, the ring node, out of
service and the four reset inputs). The boundary bench checks every output in
every cycle and drives the inputs to the limits of the partition's interface,
not to what the top happens to send. The fairness bench compares the
advertised rate, the allowed rate and every add decision with a reference
model at every interval. At the top, a second bench checks every reset
release at its exact edge, with an access in the first accepting cycle and one
in the cycle before, the status snapshot's round trip, and counter reads
across a snapshot. The main bench gained out-of-service discard counting,
a runt sweep and RESTART result lines.

Two RTL faults came out of this work and were fixed, each with the check that
fails on the old RTL: torn counter reads at the top node (``mac_regs``) and a
one-entry runt released to the wire (``rlt_tx_intake``). The figures are from
the mutant checks of the whole runs on the closing commit. The mutant netlist
is drawn again from the changed RTL, so a few numbers moved.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - level
     - draw
     - before
     - after
     - bar
   * - ``rpr_ringlet``
     - all
     - 24 of 30
     - 27 of 30
     - 26, met
   * - ``rpr_ringlet``
     - control
     - 16 of 20
     - 19 of 20
     - 14, met
   * - ``rpr_mac``
     - all
     - 22 of 30
     - 25 of 30
     - 26, not met
   * - ``rpr_mac``
     - control
     - 17 of 20
     - 18 of 20
     - 14, met

New catches and the run that makes them:

* ``rpr_ringlet`` 1 (``own_start`` without ``!own_q``): a packet at the sixth
  ring clock after a command for the node, whose stated outcome the boundary
  bench checks (``+test=ring +ring_head_loss``).
* ``rpr_ringlet`` 2 (the received-rate FIFO's full flag): fairness frames
  back to back while the core clock is stopped (``+test=receive``).
* ``rpr_ringlet`` 25 (``out_data_q`` not reset): ``rr_out_data`` checked in
  reset (every boundary run).
* ``rpr_ringlet`` 90 and 97 (control): a core reset between the address and
  the last byte of a write, and the counter snapshot window.
* ``rpr_ringlet`` 96 (control): the fairness bench's add decisions.
* ``rpr_mac`` 6 (``drop_descriptor``): staged add frames counted at out of
  service (``+test=oos``).
* ``rpr_mac`` 25 (``started_q`` of a receive snapshot): the first read that
  answers 00 after loss of signal must see the cleared count (second bench,
  ``+test=los``).
* ``rpr_mac`` 28 (a top core reset stage not reset): the power-on release at
  a 20 ns core clock (second bench, ``+test=power_on``).
* ``rpr_mac`` 97 (control): the soft-reset and restart boundaries.

Survivors, each not caught, equivalence not shown:

* ``rpr_ringlet`` 14 (PTQ read enable stuck at 1): the PTQ takes read data
  on the same edge as the next write, and bursts of fairness frames against
  class A traffic changed no output.
* ``rpr_ringlet`` 21 (a stage of the transmit answer reset not reset): the
  ring reset clears it one transmit clock later, still inside the reset.
* ``rpr_ringlet`` 28 (``limit_open_q`` case match): it loads
  ``open_next_q``, which equals the held value whenever that step runs.
* ``rpr_ringlet`` 109 (control, the replay end of ``rlt_copy``): it needs a
  copied frame whose last word is its decision word, and every such frame is
  a runt, which is dropped before replay.
* ``rpr_mac`` 10: the top's HEC, which the partition writes again
  (redundant logic, a listed weakness).
* ``rpr_mac`` 30: the inverted bit is on the hold path of
  ``fair_adv_rate_q``, used only on cycles when a new rate is not taken.
* ``rpr_mac`` 24: after a dropped frame the intake waits in HEAD instead of
  SKIP with the same pointer. Since the runt fix the two differ only while
  the hold buffer is full.
* ``rpr_mac`` 19: extra clear pulses of a crossing link while the transmit
  side comes up, which lose a partner rate only in the first core clock after
  the link runs.
* ``rpr_mac`` 15: class C bytes taken only while the transmit domain is not
  loaded, which no reset or restart reached (25 to 129 ns of margin).
* ``rpr_mac`` 90 and 108 (control): a full copy FIFO, which the core side
  never allows, and a frame of one byte.

The extra benches do not count at a release. By the design's own bench alone
the partition catches 24 of 30 (80%) and 16 of 20, and the top 23 of 30
(76.7%) and 17 of 20.

Top survivors read against the RTL
----------------------------------

After the fourth round the top's mutant check was run once more on commit
``0848445`` (``--only mutants``), with the same draw and the same figures:
25 of 30 and 18 of 20. The three survivors in the partition's logic were then
read against the RTL to see whether any bench could reach them. What follows
is an argument from the source, not a proof: the sign-off's own equivalence
attempt did not decide any of them, so each stays "not caught, equivalence not
shown", and the mutant row stays pending.

* 24 changes the state after the last entry of a dropped (stripped) frame:
  HEAD in place of SKIP, with the write pointer already moved back to that
  frame's first entry. The two states treat the next entry alike except for
  a one-entry runt while the hold buffer is full (SKIP drops it, HEAD waits
  for room and then moves the pointer back again), and an entry that is not
  a frame start or arrives while the domain is not loaded. The buffer cannot
  be full at that point: the dropped frame's first entry was written only
  with room, the pointer returns to it, and the read pointer only advances.
  A domain that is not loaded restarts in SKIP through its reset, and a
  frame start always follows a last entry while the link runs.
* 15 lets region C count a byte as taken while no frame starts. That needs
  class C to be picked while the domain is not loaded or out of service. The
  add stage offers no frame out of service, and the pick needs the pass of
  shaper D, whose register is cleared by the same transmit reset as the
  domain's loaded flag and in every cycle after that flag is low; the flag
  falls only at that reset.
* 19 adds clear pulses on the core side of the partner-rate crossing whenever
  it sees the transmit side outside RUN. They are harmless in READY, where
  the pointers are already clear and nothing is written. In the few clocks
  after the core side enters RUN and before it sees the transmit side in RUN
  (about three transmit and three core clocks after a transmit reset), a
  partner rate written then would be lost. Catching it needs a partner rate
  in that window and a specified first cycle at which the crossing accepts
  one after a transmit reset; the specification gives that cycle for the
  partition's ports, not for this internal crossing, and no bench run
  observes a rate lost there.

10 (the top's HEC, rewritten by the partition) and 30 (a hold path of a rate
register that the top reads only with its valid) are unchanged from the list
above.

Proofs of the top survivors
---------------------------

We tried to settle survivors 10, 15, 24 and 30 by proof (19 is answered by a
new test elsewhere). Each proof is a miter of the smallest unit that holds the
drawn change and what its argument needs, built from the RTL with the change
applied to the cell that ``mutants.csv`` of the release run names (type,
source line, pin and bit, checked against ``mutated.v``). Only the cone of the
change is held twice, both copies start in the same state, and every output
of the cone is compared. The flow and its files are described in
``verif/formal/README.rst``. The command is ``make mutant-proofs`` (Yosys
0.69, SBY 0.68, Yices, ABC), which ran all eleven tasks in 92 s on three
cores.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 18 16

   * - mutant
     - unit
     - assumptions
     - engine
     - result
   * - 30
     - ringlet 3's ``rlt_fair_cross``, ``mac_fair_xchg``, ringlet 2's
       ``rlt_fair_cross``
     - all resets asserted in the first step, free after it; five free clocks
       (two partition cores, two partition transmit clocks, top core), which
       cover every gating of the real ones; every other input free
     - ``abc pdr``
     - equivalent, 5 s
   * - 15
     - ``rlt_tx_sel`` with its four shapers, ``RATE_WIDTH`` 24
     - power-on reset; ``loaded`` low in reset and never falling until the
       next reset (``cfg_load`` clears it only by the domain reset, the same
       ``tx_reset_n``); no region of the add stage ready while ``stop``
       (``rlt_add_stage`` has ``!stop`` in ``out_ready``)
     - ``abc pdr``
     - equivalent, 2 s
   * - 24
     - ``rlt_tx_intake``
     - power-on reset; the ``loaded`` rule; the transit FIFO offers entries
       only while its link runs and its read side is down in reset; a first
       entry comes exactly after a last entry or the link coming up
       (``rlt_rx_cross`` writes a frame from its first entry and ends a cut
       frame with an abort entry that is last); no decision on a first entry
       (``rlt_rx_parse`` puts it on the entry of bytes 18 and 19); data
       outputs compared while an entry is visible
     - ``smtbmc yices``, k-induction at depth 8 with ten lemmas
     - equivalent at the intake's pins, 4 s; not shown at the wire
   * - 10
     - ``rlt_tx_sel`` with a byte counter per region that swaps the add bytes
       at byte numbers 16 and 17 in one copy
     - power-on reset only
     - ``smtbmc yices``, k-induction at depth 6 with two lemmas
     - the partition's part holds, 1 s; the top's add path not shown

Every proof was seen to fail on a bad input. The failing variants are tasks of
the same scripts and run in the same make target.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - variant
     - difference found
   * - 30
     - the same bit inverted on the load path (pin A) of the same multiplexer
     - ``dst_frame_rate``, step 34
   * - 15
     - without the rule on ``stop``
     - ``add_take``, step 2
   * - 15
     - without the rule on ``loaded``
     - ``add_take``, step 2
   * - 24
     - without the rule on ``loaded``
     - ``out_stq_valid``, step 10
   * - 24
     - data outputs compared in every cycle
     - ``out_last``, step 8
   * - 24
     - ``cut_data``: one clock, data also compared in PASS, bounded to 20
       clocks
     - ``out_last``, clock 12
   * - 10
     - bytes 18 and 19 swapped in place of 16 and 17
     - ``line_data``, step 38

Steps are solver steps of the multi-clock model, about two to a clock edge.

Survivor 30 is equivalent. Its cone is 15 cells: ``fair_adv_rate_q`` of
ringlet 3, the exchange's rate registers and ringlet 2's partner-rate FIFO
storage. The only output it reaches is ringlet 2's ``frame_rate``, which stays
equal because the exchange carries the rate with its valid and the FIFO
stores it only on a push. ``fair_adv_rate`` of a partition is read by nothing
in the top but ``mac_fair_xchg``, and ``peer_adv_rate`` by nothing in the
partition but ``rlt_fair_cross``, so the top's outputs are unchanged.

Survivor 15 is equivalent. Its cone is ``add_take`` of region C alone, and
that stays equal: class C wins the pick only with ``pass_d``, which the
shaper clears in reset and holds low while ``loaded`` is low, and the add
stage offers nothing while ``stop``.

Survivor 24 is equivalent at the intake's pins only while data is read with
its valid. The mutant's HEAD takes a one-entry runt after a dropped frame
into the free slot at the write pointer and then moves the pointer back, so
that slot differs while no entry is visible (the variant that compares data
in every cycle fails). The PTQ's cut-through path reads ``in_data`` while
``in_valid`` is low, to end a frame with the abort code, and ``rlt_tx_sel``
puts that byte on ``txd``. Without a transmit reset the next push writes
that slot before it can become the head. After a transmit reset the pointers
restart at 0, and the slot can become the head of an empty buffer while a
later frame is cut through, so the abort byte's data can then differ. A
bounded check at the intake finds this (task ``cut_data``: one clock, data
compared while an entry is visible or the intake is in PASS, 82 s). At clock
12 the intake is in PASS with nothing visible and its head on that slot, and
``out_last`` differs: a two-entry frame passes, a frame is dropped at its
decision, the one-entry runt follows, the transmit reset restarts the
pointers, and a new frame passes until the buffer is empty. On the wire this
takes a PTQ cut-through frame that runs dry at that moment, or is stopped for
out of service, so that the PTQ ends it with the abort code and that slot's
byte. With the rates of the receive and transmit clocks a cut-through frame
keeps about ten entries in hand, so we do not expect it in operation, but the
interface of the unit allows it. A k-induction over the intake, PTQ and STQ
with the SRAMs cut at their pins had not closed before this was found, and
was not pursued. Survivor 24 stays "not caught, equivalence not shown". A
bench could catch it with a runt after a dropped frame, a transmit reset, and
a cut-through frame stopped or starved while the intake is empty.

Survivor 10 is shown only for the partition's part. ``hec_q`` of
``mac_axis_in`` reaches only bytes 16 and 17 of a frame's third beat
(``push_data`` under "HEADER EDITS"), and the proof shows that the line
output of ``rlt_tx_sel`` does not depend on the add bytes it takes as bytes 16
and 17 of a frame, since the header fill writes its own HEC there. That the
two bytes keep their place through the ingress FIFO, the add buffer, the add
interface and the add stage's crossing was not proved: a miter of that path
holds an add buffer SRAM of 32,768 bits in the cone twice. Survivor 10 stays
"not caught, equivalence not shown".

A first miter for survivor 30 with both copies in full ran 15 minutes under
``abc pdr`` without an answer, and cutting it to the cone of the change
brought it to seconds. Without lemmas, ``abc pdr`` had no answer for 24 after
15 minutes or for 10 after 10 minutes, and the lemmas closed both in seconds.

These results do not change the sign-off's count. The mutant check of the
release run stays at 25 of 30 with all benches and 23 of 30 by the own bench,
and the project does not re-count its mutants. Survivors 15 and 30 are now
shown equivalent, 10 and 24 are not caught and their equivalence is not
shown, 24 with a difference at the intake that a bench can aim at, and 19 is
left to the new test.

Release catches moved into the own bench (run mac-bench-own-release)
====================================================================

At a release only the design's own bench counts, and three of the top's
catches were made by the second bench alone: 25 (``started_q`` of ringlet 1's
receive snapshot), 28 (``stage1_q`` of the top core reset synchronizer never
reset) and control 97 (``take`` of the top's configuration load inverted). We
ported the three checks that catch them, not the whole tests, into
``tb/rpr_mac_tb.sv``. The second bench keeps them too.

* Every out-of-service cycle of ``clock_stop`` and ``oos`` times the restart.
  The ringlet's three ``s_axis_send`` bits must first be 1 after core edge
  128 to 130, counted from the ring edge that samples byte 0 of the OOS_REQ
  write. With 97 the core domain takes the configuration word without waiting
  for the request to pass its synchronizer, and the bits rise at 126 or 127.
  No other run of the own bench measures that edge.
* ``registers`` ends with three ``rN_los`` pulses of 30 to 1000 ns on each
  quiet ringlet N, each with a read of RX_FRAMES whose byte 0 meets ring edge
  N-5 of the fall. It must be answered 00 with a count of 0. With 25 the read
  returned the count from before the pulse in 8 of the 11 pulses tried on
  ringlet 1 (seeds 1 to 8), hence three pulses a ringlet.
* ``resets`` ends with two ``por_n`` releases at a 20 ns ``core_clk``, set
  while ``por_n`` is low, and every ringlet's ``s_axis_send`` must first be 1
  after core edge 22. With 28 it rises after edge 21.

Each catch was tried by building the own bench against the release draw's
``mutated.v`` (the mutant check's own build command, with this bench and an
object folder of its own) and running the new list with
``+signoff_mutant=N`` on commit ``be96aa4``. Every mutant that the own bench
caught in the sign-off run of the release build is still caught, each by the
run that caught it before:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - run
     - mutants caught
     - result
   * - ``+test=workload +seed=1``
     - 2, 7, 9, 11, 12, 16, 17, 18, 23, 26, 29, 91, 93, 94, 96, 99, 102,
       104, 106, 109
     - all caught
   * - ``+test=latency +seed=2``
     - 21, 101, 103
     - all caught
   * - ``+test=clock_stop +seed=3``
     - 0, **97**, 100
     - all caught
   * - ``+test=resets +seed=4``
     - 4, **28**
     - all caught
   * - ``+test=fairness +seed=5``
     - 3
     - caught
   * - ``+test=registers +seed=6``
     - **25**, 98, 107
     - all caught
   * - ``+test=errors +seed=7``
     - 27, 105
     - all caught
   * - ``+test=lengths +seed=8``
     - 1, 14, 92
     - all caught
   * - ``+test=oos +seed=4``
     - 6 (and 97 again)
     - all caught
   * - ``+test=copy_burst +seed=10``
     - 8, 13, 20, 95
     - all caught
   * - ``+test=resets +seed=10``
     - 22 (and 28 again)
     - all caught

The own bench alone therefore catches 25 of 30 and 18 of 20, against bars of
26 and 14. The survivors 10, 15, 19, 24 and 30 are unchanged, so the check
over all modules is still not met at a release. A whole ``--only mutants``
run was not made for this change.

On the RTL the eleven runs pass, and so do ``registers`` with seeds 1 to 12,
``resets`` with seeds 1 to 7 and 9 to 12, ``oos`` with seeds 1 to 7 and 18,
and ``clock_stop`` with seeds 1 to 7. Over the ``oos`` and ``clock_stop``
runs the restart edge was 128 (25 times), 129 (58) or 130 (9), and in every
``resets`` run the slow release edge was 22. ``+test=resets +seed=8`` fails
on this bench and on the bench before the change alike, at the same point
(below).

The gate-level check (``--only gatesim``, against the release's synthesized
and final netlists) passed all 24 items, each run from three random starts
and from all ones, in 462 s. There the restart edge was 128, 129 or 130 and
the slow release edge 22 in every run. The same bench is the partition's own
bench, and its gate-level check on the partition's release netlists at
``dut.u_ringlet0`` also passed all 24 items, in 697 s. The sign-off's bench check passed 21
of 21 items, with ``core_clk`` still applied at 8.695 ns.

Standalone times, as the least of three runs of each bench on the same
machine, interleaved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - sim time (us)
     - before (s)
     - after (s)
   * - ``+test=workload +seed=1``
     - 122
     - 1.94
     - 2.12
   * - ``+test=latency +seed=2``
     - 145
     - 2.11
     - 2.48
   * - ``+test=clock_stop +seed=3``
     - 166
     - 2.39
     - 2.29
   * - ``+test=resets +seed=4``
     - 231, now 234
     - 3.07
     - 2.59
   * - ``+test=fairness +seed=5``
     - 355
     - 3.69
     - 5.09
   * - ``+test=registers +seed=6``
     - 242, now 325
     - 2.32
     - 3.15
   * - ``+test=errors +seed=7``
     - 249
     - 2.81
     - 2.73
   * - ``+test=lengths +seed=8``
     - 152
     - 1.61
     - 1.67
   * - ``+test=oos +seed=4``
     - 170
     - 1.80
     - 1.73
   * - ``+test=copy_burst +seed=10``
     - 287
     - 3.01
     - 3.00
   * - ``+test=resets +seed=10``
     - 231, now 234
     - 2.56
     - 2.51
   * - ``+test=oos +seed=18``
     - 178
     - 1.87
     - 1.90
   * - all twelve
     -
     - 29.2
     - 31.2

Only ``registers`` and ``resets`` simulate longer. The other differences,
fairness's 1.4 s among them, are the load of a shared machine, which also put
the whole list at 29.2 s against the 26.5 s measured before on a quieter one.
The added simulation costs about 0.8 s, so no stimulus was shortened. The
twelfth entry, ``+test=oos +seed=18``, repeats ``oos`` with another seed, and
the mutant figures above do not use it.

``+test=resets +seed=8`` stops at the loss budget of a partition core reset,
event 8 being ringlet 2's SOFT_RESET core bit::

  lost at reset event 8: tag 610 ringlet 2 accepted at 147530.3 ns
  lost at reset event 8: tag 618 ringlet 2 accepted at 148538.9 ns
  BENCH FAIL reset event 8 lost 3 add frames of one region (at 227799.6 ns, test resets)

This is the message of the fault that the partition's credit grant fixed
(RTL credit grant), with another seed. It is not in the run list and was not
read further here. It may be a functional fault of the frozen RTL or a bench
budget that is too tight, so it stays open.

Fifth round: the partner-rate crossing at link-up
=================================================

Survivor 19 holds ``state_q == DOWN`` at 1 in the ``clear`` term of the write
(core) side of ``u_ringlet3.u_tx.u_fair_cross.u_peer_adv``. The first cycle
from which this crossing takes a partner rate after a transmit reset was not
specified, so we specified it ("Fairness" in the specification), measured it
and wrote a top-level run that checks it frame by frame. The run passes on
the RTL and also passes with mutant 19 switched on. The mutant stays a
survivor.

Derivation and measured edge
----------------------------

A transmit reset takes the read side of the FIFO down at once. The write side
leaves run a few core edges later, clears its pointers and waits in ready. The
partition's synchronizer ends the transmit reset at transmit edge 2 after
``tx_rst_n`` rises. The read side then sees the write side ready (two flops and
one more sample for a stable state), clears and is ready at transmit edge 6,
and runs at edge 7 because the write side is already ready. The write side
first samples ready at c1, the first core edge after transmit edge 6. It runs
from c1 + 3 when c1 + 1 also comes before transmit edge 7, and from c1 + 4
otherwise, so the first rate written is the one sampled at E = c1 + 4 or
c1 + 5.

``make partner-edge`` (commit ``1da7515``, seeds 1 to 3, the simulator) drives
``rpr_ringlet`` at its pins with a rate on each of core edges 1 to 30 after
each release and takes E from the first fairness frame on txd:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - release
     - E
     - releases at each edge
   * - ``tx_rst_n`` alone (SOFT_RESET tx bit)
     - 12 to 15
     - 12: 148, 13: 503, 14: 510, 15: 339
   * - ``core_rst_n`` and ``tx_rst_n`` together
     - 12 to 17
     - 12: 153, 13: 945, 15: 280, 16: 89, 17: 33

In every transmit-only release E was the derived edge (``PARTNER derivation:
0 of 500 transmit-only trials differ from the derived edge`` for each seed),
and the first four frames carried the rates of E to E + 3. The check fails on
a bad input: with a crossing whose write side runs one core edge early (a
scratch copy of ``xing_link``, not committed) it reports ``PARTNER FAIL: the
derived edge missed 50 trials``, and after reset pulses of two core clocks,
which the top never gives, 2 of 200 releases came later than derived.

The partner_rate run
--------------------

``+test=partner_rate`` in the top's own bench programs ringlet 2's
advertisement interval to 128 transmit clocks and resets ringlet 3's transmit
side twelve times by SOFT_RESET. From ringlet 3's fairness frames it finds the
transmit edge of ringlet 2's advertisements, and from the clock edges it
drives it predicts at which core edge each rate reaches ringlet 3 and the edge
E of each release. Each release is placed so that a rate arrives 6 core edges
before to 5 after E (E - 1 and E in every run), and the reset request falls
half an interval before the advertisement ahead of it. It then checks that
every rate before a request and from E on leaves as a fairness frame, at its
exact transmit edge on an idle line, and that none in between does. Seed 2
gave::

    partner_rate reset 9: rate at core edge 8286, offset -1 from the first edge: lost
    partner_rate reset 0: rate at core edge 2417, offset 0 from the first edge: sent at tx edge 1638
    partner_rate: 55 fairness frames matched to the partner's advertisements, 18 advertisements lost in 12 resets

It passes with seeds 1 to 9 (commit ``ce95e9e``, 150 to 183 us of simulated time, 1.4 to 1.8 s
standalone in Verilator at a load of about 8 on the machine, 2.0 s at 15),
and it fails on the early-running crossing above::

    BENCH FAIL r3_txd: the partner rate that reached ringlet 3 at core edge 9232, 1 core edges before the first edge of reset 8, was sent at tx edge 6247 (at 168499.6 ns, test partner_rate)

In the block the transmit request rises with a core edge, so E is 12 to 14
there. Seeds 1 to 12 of the run as committed with this paragraph gave E at
12, 13 and 14 of the partition (38, 59 and 47 of 144
releases), that is core edge 109, 110 and 111 after ring edge 0 of the
write that clears the bit.

The run is not in the design's run list. That list already holds twelve runs,
the most a bench may have, and it was left as it is, so the run does not
count at a release yet.

Mutant 19
---------

The bench was built against the release's ``mutated.v`` with the bench0
build command of the release's mutant check, our bench file and an object folder of
our own (``build/pr/obj_mut``), and run from the release's checkout::

    bench +verilator+seed+1 +test=partner_rate +seed=1 +period_ns=8.695
        BENCH PASS (66 fairness frames matched, 18 advertisements lost)
    bench +verilator+seed+1 +test=partner_rate +seed=1 +period_ns=8.695 +signoff_mutant=19
        BENCH PASS (66 fairness frames matched, 18 advertisements lost)

The sign-off's mutant check was then run in this worktree at commit
``ce95e9e`` with
``+test=partner_rate +seed=1`` in place of ``+test=oos +seed=18`` for that run
only (the swap was not committed): ``signoff run signoff/rpr_mac.toml --only
mutants --out build/mutants-19``. It gave 25 of 30 as before, with 19 still
``19,all,survived`` in ``mutants/mutants.csv``. ``mutants/runs/19.log.cmd``
repeats its last run, the second bench's ``+test=los +seed=1``, which passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - without mutant
     - mutant 19
   * - ``partner_rate`` seed 1, release ``mutated.v``
     - pass
     - pass
   * - mutant check, all benches (build/mutants-19)
     - 25 of 30
     - survived

The earlier reading above placed the window right after a transmit reset.
The RTL does not support that. After a transmit reset the write side has been
ready long before the read side comes up, so the read side is ready for
exactly one transmit clock. The write side samples that state at most twice
and leaves ready only on the second sample, so its next sample already shows
run, and the extra clear needs the read side seen ready twice while the write
side runs. That takes three core edges within one transmit period, which
needs a core clock faster than 6.43 ns. The window exists only when the write
side comes up after the read side is ready, which means a reset of the core
domain.

We checked this at the partition's pins with a scratch copy of the RTL in
which only ``u_peer_adv``'s write link carries the mutation (``make
partner-edge`` sources, Verilator, seeds 1 to 3). In the 1500 transmit-only
releases the first rate sent did not move. In 1076 of the 1500 joint core and
transmit releases it moved one edge later (12 to 13 and 13 to 14), because
the rate written in the first cycle of run was cleared. In the block every
core reset (out-of-service restart, power-on, SOFT_RESET core bit) masks the
partition's ``peer_adv_*`` for 64 core clocks after the release, long after
E, so no pin of the block sees the mutant at the specified clock periods.
This is an argument and a measurement, not a proof. 19 stays "not caught,
equivalence not shown". A partition-level run that releases ``core_rst_n``
after ``tx_rst_n`` with a rate at E would catch it, but the partition's
benches do not count in the top's draw.

Not done: ringlet 2's transmit side (partner ringlet 3) was not reset, the
partner rates all carry 0xFFFF (the partners are uncongested, so the rates are
told apart by time, not by value), and the run was not tried at a 20 ns core
clock.

Proof attempt for 19
--------------------

We then tried to prove 19 equivalent at the crossing itself
(``verif/formal/mutant19``, its ``RESULT.rst`` gives every assumption and
run). The miter holds the partner-rate FIFO with its links and the
partition's two reset synchronizers twice, once with the mutated write link,
under both clocks at their specified periods (edge counts bounded over one to
four periods of the other clock) and the top's write mask. The mask was
proved on ``mac_clkrst`` and ``mac_fair_xchg`` as wired in ``rpr_mac``: the
partition sees ``peer_adv_valid`` high no earlier than its 66th core edge
with the reset request high, so the write side gets 64 edges after its
release with no write, and asking for 67 fails.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - run
     - result
     - note
   * - mask property
     - proved
     - 34 s, ABC ``pdr``
   * - miter, mask 64, specified clocks
     - undecided
     - stopped after 29 min (frame 76 of ``pdr``), no difference found
   * - miter without the mask
     - difference, step 26
     - a rate written while the read side is still ready is lost
   * - miter allowing three core edges in one transmit period
     - difference, step 137
     - the first rate after the mask is lost after a transmit-only reset

So 19 stays "not caught, equivalence not shown". The attempt also showed,
with clock bounds of one period only, the two links of a crossing chasing
each other through ready, run and down for six rounds after a release before
they settle. Fixed periods of 8.695 and 12.86 ns don't allow that pattern for
more than a period or two, and a simulation sweep of the two links alone at
those periods (320 reset timings, not kept) always settled within 150 ns. It
is not settled whether the chase can outlast the 64-clock mask at the real
periods, which would let 19 show at the top. We list this as an open
question, not a fault.

Settle time of a crossing at the specified periods
--------------------------------------------------

We then measured, in simulation, how long the partner-rate crossing takes to
come up at the specified periods. ``scripts/xing_settle_tb.sv`` holds
``async_fifo`` as ``rlt_fair_cross`` instantiates it for ``u_peer_adv`` (16
bits, depth 4, write side on core_clk, read side on tx_clk) with a
``reset_sync`` in front of each side as in the partition. The clocks run at
exactly 8.695 and 12.86 ns (the time precision is 100 fs, and the bench
prints the mean periods, 8.695000 and 12.860000 ns over 4.7 and 3.2 million
edges) with a random phase per seed. The trials take six patterns of the two
raw reset requests in turn:

* a core pulse, a transmit pulse, or a joint pulse
* overlapping core and transmit pulses
* a first pulse followed by a second core reset 0 to 40 core periods after
  its release, in the handshake
* two to four pulses on random sides, with gaps and overlaps

A pulse lasts from under one core period (such a pulse may miss every clock
edge and still resets its side at once) to 100 core periods, and every edge
of a pulse falls at a random time. After the last release the bench watches
200 core edges and takes the first core edge from which both links stay in
RUN. Edges are
counted as the proved mask counts them: edge 1 is the first core edge after
the release, so a write can first be sampled on edge 66, and that is the
bound. The bench also counts each link's state changes after the last
release, and it flags a chase when a link leaves RUN outside its own reset
while none of the peer's down episodes since it entered RUN came from a
reset. Verilator and the simulator gave the same 3,000 trials of seed 1, line
for line.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - run (commit ``0525fc7``)
     - trials
     - worst edge
     - chases
     - result
   * - ``make xing-settle`` (seeds 1 to 4, 20,000 trials each, the simulator)
     - 80,000
     - 18
     - 0
     - PASS
   * - the same with ``XING_SETTLE_SEEDS="11 ... 26"`` and
       ``XING_SETTLE_TRIALS=100000``
     - 1,600,000
     - 18
     - 0
     - PASS

The sweep gives this distribution of the edge from which both links run, and
the 80,000 trials of the make run are within 0.2 points of it:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - edge
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - share of trials
     - 1.0%
     - 18.7%
     - 40.9%
     - 13.4%
     - 14.9%
     - 7.7%
     - 3.3%
     - 0.2%

The worst case is edge 18 after a core release, 17 after a transmit or a
joint release, and 18 after a second core reset in the handshake. From
seed 1::

   XING settle: both sides run from core edge 18 at worst (trial 616) over 20000 trials (edge:trials 11:164 12:3719 13:8248 14:2660 15:2946 16:1567 17:656 18:40)
   XING worst by last release: core 18/9408, tx 17/6134, joint 17/4458 (edge/trials)
   XING chases: 0, trials past core edge 66: 0, not settled: 0

A link changes state at most five times after the last release. Four or five
changes (0.06% of the trials on the core side and 0.4% on the transmit side)
come from a link that has not reached RUN when a short reset of its peer
falls. It moves on to RUN on the peer's old state and leaves again when the
down state arrives, which is the reset's own effect, never a second round. So at the
specified periods the crossing is up 48 core edges before the mask ends, and
the links never chased each other. This takes away a late handshake after a
core reset as a way for 19 to show at the top. It does not decide 19, whose
miter stays undecided, and says nothing new about a transmit-only reset,
which the top does not mask.

The check was seen to fail. ``make xing-settle-bad`` runs seed 1 against a
bound of edge 12 and must fail (``XING FAIL: 0 chases, 485 trials past core
edge 12``), and ``XING_SETTLE_MASK=17`` fails seed 1 on its 40 trials at
edge 18. A scratch copy of ``xing_link`` that acts on a single sample of the
peer (``peer_stable`` tied to 1, not committed) fails on chases in all four
seeds (16, 6, 3 and 36, in 11 trials). Ten of those trials had a second core
reset in the handshake and one a random run of pulses, with up to 26 state
changes of a link and both links up only from edge 55 in seed 4. Acting only on a state seen twice is thus what keeps
the links from chasing at these periods, besides the mix of bits it was
written for.

Not covered:

* Only ``u_peer_adv`` as a unit. ``u_peer_rcv`` is the same, but ``u_adv``
  has its write side on tx_clk and was not run, and neither was the partition
  or the top around it.
* No metastability. A flop that samples a changing input takes its value
  before the edge, so the one-sample mix of the two state bits never occurs,
  and edges of the two clocks coincide only on the 100 fs grid.
* Free-running clocks with no jitter, gating or stop. The top's slow core
  clock at power-on is not modelled.
* The requests are free inputs, and the mask is taken from its proof, not
  from ``mac_clkrst``. No data is written, so the check shows both links in
  RUN but not a rate written on edge 66 arriving.
* Random trials, not a proof. The relative phase of the clocks drifts through
  the trials of a seed rather than being drawn for each trial.
