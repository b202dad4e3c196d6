=====================================
Release 1.2 routing and sign-off runs
=====================================

Release 1.2's routing run carries the partition's ring-port budgets of
22.8 ns; the sign-off command judges ``make signoff`` against the committed
record, and recording is its own step (``make signoff-record``). This
record gives the runs from the first routed layouts to the runs that the
README names, in order, with what each one found. Every run used four
threads for the flow; figures are copied from the runs' output.

Runs:

* ring-budget-12: the partition's ring paths on one routed database under
  the old and the new constraints (own STA session, slow corner).
* record-step-12: ``make signoff SIGNOFF_FLAGS=--record``.
* ringlet-record-12a, mac-record-12a: ``make signoff-record`` on ``532896d``.
* rtl-random-before, rtl-random-after: the top's RTL bench from random
  register starts, before and after the clock-gate fix.
* ringlet-record-12b, mac-record-12b: whole runs with ``--record`` on
  ``f769c8d``; the second was stopped after its electrical check failed.
* mac-elec-12: ``signoff run --only electrical`` on the top of ``e5360ac``.
* ringlet-record-12, mac-record-12: whole runs with ``--record`` on
  ``e5360ac``, which wrote the committed record.
* ringlet-signoff-12, mac-signoff-12, flat-12: the judging runs in a clean
  clone (below).

Ring-port budgets (ring-budget-12)
==================================

An input or output delay is the time outside the partition. With 16 ns
outside and 1.2 ns of uncertainty, a partition kept 22.8 ns inside on each
side of a ring hop, and two neighbouring partitions could together take
45.6 ns of the 38.8 ns that the 40 ns period leaves. The ports now take
22.8 ns outside (16 ns inside, 6.8 ns for the wire and 1.2 ns of
uncertainty: 22.8 + 16 + 1.2 = 40), in the functional constraints and in
the partition's sign-off port budgets alike, and ``ring_rst_n``'s bound
into the other domains moved from 20 to 26.8 ns (22.8 ns outside and the
4 ns of wire that the other reset requests get).

The same routed partition database (``532896d``), timed at the slow corner
under each set of constraints (worst slack, ns):

.. code-block:: text

   path                                      16 ns outside   22.8 ns outside
   rr_in_data[7] to u_ring_node.out_data_q[0]      17.954           11.154
   u_ring_node.out_data_q[3] to rr_out_data[3]     21.991           15.191
   ring_rst_n to a tx_reg gate (u_gate.u_cell)     18.857           12.057
   ring_rst_n recovery, u_answer_rst.stage2_q       2.470            2.470

The inside paths are about 4.2 ns (input) and 1.7 ns (output) long, well
within 16 ns. The recovery path from ``ring_rst_n`` is bound by the
26.8 ns ``set_max_delay``, which had been 20 ns against an input delay of
16 ns, so its slack is unchanged. The partition's sign-off configuration
checks the same port budgets, ``input_ns = [0.0, 22.8]`` and
``output_ns = [0.0, 22.8]``. The routed
partition of ``e5360ac`` meets them: ``ring_clk`` setup +10.78 ns in the
flow's final report, and every sign-off check passes (below).

No ECO script or metal patch was made for this change: the budgets went
into release 1.2's routing run, so nothing is left to keep beside the
layout.

Record step (record-step-12)
============================

``make signoff`` no longer passes ``--record``, and refuses it:

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--record
   make signoff judges against the record; record with make signoff-record
   make: *** [mk/signoff.mk:15: signoff] Error 1

``make signoff-record`` runs both levels with ``--record`` into
``build/signoff/`` and prints the change to ``runs/signoff.csv``, which is
committed with the reason in its commit message.

First routed layouts (ringlet-record-12a, mac-record-12a)
=========================================================

On ``532896d`` the partition ended ``SIGNOFF PASS`` (29 passed) and the top
``SIGNOFF FAIL`` on its gate-level simulation alone:

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  gatesim      0 of 24 items passed, 637 s
     fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: BENCH FAIL r1_txd: HEC 1a0a, expected 00ce ...
     fail synth/test=registers,seed=6: fails from seed1, seed2, seed3: BENCH FAIL node 0 register 10 reads 00003da6, expected 00000000 ...
     fail synth/test=fairness,seed=5: fails from seed1, seed2, seed3: BENCH FAIL 6 frames lost, first tag 1 of ringlet 0 ...

Every run failed from the three random register starts and passed from
all ones, on both the synthesized and the final netlist. The written
figures of that run were not committed.

Random start and the clock gates (rtl-random-before, rtl-random-after)
======================================================================

The top's RTL bench, built as the sign-off builds it, fails the same way
from a random register start (``+verilator+rand+reset+2``,
``+verilator+seed+1`` to ``3``); the sign-off's own bench check runs it
from the simulator's default start only. Register reads returned the random
start (STATION_LO, TX_FAIR), so transmitted headers carried a random
station address. A bank's flops take their asynchronous reset in the
simulator only on an event, and ``por_n`` is low from time zero: a reset
synchronizer output that starts low never falls, and the gated bank keeps
its random start until its first load. Silicon resets without a clock; the
simulation does not. Only the ring registers' gates had been held open
during reset.

A trial with the gate model forced open for the first 600 ns passed
``workload`` from seeds 1 to 3 and ``registers`` from seed 1. The fix
(``f769c8d``): ``clock_gate`` takes the reset of its flops and is open while
it is low; gates of flops without a reset and the clock-stop gates tie it
high. The twelve sign-off runs of the top from ones and from seeds 1 to 3:

.. code-block:: text

   rtl-random-before (532896d): 12 of 48 pass (every ones start); e.g.
     workload +seed=1 seed1: BENCH FAIL r0_txd: HEC 67f3, expected 443f (tag 1418570145) (at 46196.6 ns)
     registers +seed=6 seed2: BENCH FAIL node 4 register 03 reads 0000059e, expected 00000000 (at 4404.2 ns)
     latency +seed=2 seed2: BENCH FAIL write of node 0 register 02 answered status 1 (at 60928.8 ns)
   rtl-random-after (f769c8d): 48 of 48 pass

ringlet-record-12b then passed (29 passed, gatesim 24 of 24), and the top's
mac-record-12b passed its gate-level simulation, 24 of 24.

Via resistance in the flow's extraction (mac-record-12b, mac-elec-12)
=====================================================================

mac-record-12b failed its electrical check, which the first top layout had
passed:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 287 s
     fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer11231/A 3.153 ns (at most 2.507), remap14265/Y 3.089 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 5 pins over; worst _45996_/X 335.9 fF (at most 300), remap14265/Y 328.6 fF (at most 300)
     fail slew/func/typ_1p20V_25C: 3 pins over; worst u_rcv_buf.g_bank[0].u_sram.u_macro/A_DIN[33] 0.7103 ns (at most 0.476), ... A_DIN[34] 0.5816 ns
     fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_rcv_buf.g_bank[0].u_sram.u_macro/A_DIN[33] 0.6051 ns (at most 0.38), ...

The failing nets run about 1.3 mm (1,340 um from a buf_16 in the north band
to the south-facing pins of receive bank 0; 1,313 um from remap14265 to
rebuffer11231 across the SRAM rows through the channel between them). On
the final database, the flow's extraction read the slew at A_DIN[33] as
0.288 ns; with the technology LEF's via resistance it read 0.696 ns. The
platform's estimate settings give Via1 to Via4 2 ohm (TopVia1 0.4,
TopVia2 0.22), a tenth of the LEF's 20 ohm, and the database had kept
those values through every extraction of the flow. The ECO stage also
mended load and slew before its timing repair, whose remap and rebuffer
cells then drove the long wires unchecked.

The fix (``e5360ac``): every extraction of routed wires sets the cut
layers' resistance from the technology LEF first, and the ECO stage mends
load and slew once more after its timing repair. The partition's ECO then
saw hold at 0.094 ns and added 355 hold buffers; the top's ECO saw setup at
0.270 ns (0.6 ns margin) and touched 1,224 nets. The top's electrical
check alone on that layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 168 s

Recorded runs (ringlet-record-12, mac-record-12)
================================================

Both on ``e5360ac`` in the work tree, ``--record``, one level after the
other. Their figures are the committed record (``cc04357`` for the
partition, ``59382bd`` for the top; each commit message lists the old and
new figures and the reason).

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rpr_mac: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_a0_committed_permille=1184 synth_cells=22646 die_area_um2=1.6502e+06
     core_area_um2=1.6169e+06 cell_area_um2=6.8012e+05 wire_length_um=1.6395e+06 power_mw=13.522
     period_ns=8.695 setup_slack_ns=2.3839 hold_slack_ns=0.059006 timed_endpoints=37087
     exceptions=12 excepted_endpoints=6614 max_delays_ns=92.355
   figures: bench_line_permille=1000 bench_client_burst_permille=1000 bench_classa_latency_cycles=24
     bench_a0_committed_permille=1205 synth_cells=34841 die_area_um2=9.9609e+06
     core_area_um2=9.8526e+06 cell_area_um2=1.0483e+06 wire_length_um=4.5875e+06 power_mw=83.007
     period_ns=8.695 setup_slack_ns=0.26566 hold_slack_ns=0.11066 timed_endpoints=49418
     exceptions=30 excepted_endpoints=10122 max_delays_ns=61.555

Worst slack by check (ns, at least 0):

.. code-block:: text

   rpr_ringlet setup/func/slow      +2.3839  peer_rcv_valid to u_tx.u_fair_cross.u_peer_rcv.wr_gray_q[0]
   rpr_ringlet recovery/func/slow   +2.402   ring_rst_n to u_ring_node.u_tx_load.u_answer_rst.stage2_q
   rpr_ringlet hold/func/fast       +0.1186  u_tx.u_ptq.bytes_q[10] to u_tx.u_ptq.u_ram A_DIN[10]
   rpr_ringlet hold/shift/fast      +0.0590  oos_req to u_tx.u_sync_oos.stage1_q
   rpr_ringlet removal/shift/fast   +0.0999  rx_rst_n to u_rx_reset.stage1_q
   rpr_mac     setup/func/slow      +0.2657  u_axis_in.rd_ptr_q[4] to g_add[1].u_add_buf.u_sram A_ADDR[8]
   rpr_mac     recovery/func/slow   +1.5553  u_clkrst.u_core_rst.stage2_q to u_axis_in.reserved_q[8]
   rpr_mac     hold/func/fast       +0.1107  u_rcv_buf.lp_length_q[28] to u_rcv_buf.g_bank[0].u_sram A_DIN[6]
   rpr_mac     removal/func/fast    +0.2503  u_regs.u_cfg_load.u_answer_rst.stage2_q to u_sync_request.stage2_q

Power on the sign-off workloads (typical corner), static IR drop, size and
coverage:

.. code-block:: text

   rpr_ringlet power 13.52 mW (goal at most 26.8; release 1.1 31.53), test=traffic,seed=1
   rpr_mac     power 83.01 mW (goal at most 145.3; release 1.1 170.9), test=workload,seed=1,
               each rpr_ringlet counted at the 13.52 mW of its own run
   rpr_ringlet drop/VDD 0.0374 %, drop/VSS 0.0436 % (at most 2)
   rpr_mac     drop/VDD 0.2294 %, drop/VSS 0.2233 % (at most 1)
   rpr_ringlet 21,684 cells, buffers and ties aside (at most 48,000); die 1.6502e6 um2 (at most 1.7712e6)
   rpr_mac     33,569 cells, buffers and ties aside (at most 39,000); die 9.9609e6 um2 (at most 1.0628e7)
   rpr_ringlet coverage lines 98.07 %, branches 95.78 % (at least 90)
   rpr_mac     coverage lines 98.09 %, branches 96.26 % (at least 90)

Mutants by the own bench (bars: 26 of 30 for all, 14 of 20 for control):

.. code-block:: text

   rpr_ringlet all 86.7 % (26 of 30), survivors 11, 15, 21, 31; control 90.0 %, survivor 93
   rpr_mac     all 86.7 % (26 of 30), survivors 19, 21, 22, 29; control 85.0 %, survivors 97, 103, 108

The partition's survivor 11 inverts a gate's test enable at the receive
configuration hold word, the same kind as survivor 10 at the freeze, which
has no test. The top's control survivors 97 and 108 invert the add-rate
step decode in the fairness unit of a partition, and 103 the store
condition of one receive-buffer write lane. None of these was given a
test in this work: the bench is locked while release 1.2 pushes power.

Bench time, as the sign-off counts the runs: 81 s at the partition and
205 s at the top, against its 40 s guidance.

Own checks (flat-12w)
=====================

``make signoff``'s own checks, run with the same commands on the recorded
runs in the work tree after mac-record-12 (the layouts are byte for byte
those of the clean clone below). All passed:

.. code-block:: text

   FLOORPLAN PASS  rpr_ringlet (placed, global.def): utilization 0.516, die 2538.7 x 650.0 um
   FLOORPLAN PASS  rpr_mac (final.def): channels 37.96, 37.96, 37.96 um; orientations N, FN, N, FN
   four-state reset runs (RTL and final netlist): every control output known, both levels
   scan shift: 4 chains at the partition and 20 at the top pass
   flat timing: PASS   worst func setup +0.260 (core_clk, slow), func hold +0.110 (core_clk, fast),
                       shift hold +0.110 (core_clk, fast)
   reset timing: PASS  worst recovery +1.553 (top_core, slow), worst removal +0.302 (top_tx, fast)
   clock targets: PASS

   clock      corner insertion (ns)  target skew (ns)  target  result
   core_clk   slow            2.760    5.10     0.470    0.70  pass
   r0_rx_clk  slow            1.000    4.60     0.060    0.50  pass
   r1_rx_clk  slow            1.000    4.60     0.060    0.50  pass
   r2_rx_clk  slow            1.000    4.60     0.060    0.50  pass
   r3_rx_clk  slow            1.000    4.60     0.060    0.50  pass
   tx_clk     slow            2.320    4.60     0.460    0.50  pass
   (fast, reported only: core 1.18 / 0.23, rx 0.45 / 0.05, tx 0.98 / 0.21)

Judging runs in a clean clone (ringlet-signoff-12, mac-signoff-12, flat-12)
===========================================================================

A fresh clone of the repository, with ``build/`` a link to an empty
folder. Its flow ran from the RTL on ``f769c8d``; brought to ``e5360ac``,
it ran again from the floorplan, since the flow's scripts had changed.
At both commits both levels' final DEFs equal the work tree's byte for
byte. A first partition run in the clone, made while it stood at another
place on the machine, found no lock to compare and reported that check
not applicable; it is not counted. The clone was moved, and the runs
below compared the lock. After the record
commits (``cc04357``, ``59382bd``; they change only ``runs/signoff.csv``)
it was brought forward, and the sign-off command was run on each level
without ``--record``, as ``make signoff`` runs it, so every figure is
judged against the committed record. The partition ran on ``cc04357``,
whose partition rows are those of ``59382bd``; the top on ``59382bd``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpr_ringlet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpr_mac: 31 passed; not applicable: frozen, rebuilt, faults

Both judging runs wrote the same main figures as the recorded runs above.

The project's own checks in the clone on those runs (flat-12), with the
commands of ``make signoff``: every check passed, and every figure line
equals flat-12w's above.
