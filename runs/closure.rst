=======
Closure
=======

The aim was SIGNOFF PASS at both levels from one ``make signoff`` on a clean
clone, with the outline goals of RTL freeze. The last whole runs before this
work (ringlet-signoff-final and mac-signoff-final, commit ``82c68d8``) ended
OPEN. The closing runs are ringlet-signoff-closure and mac-signoff-closure,
made by ``make signoff`` in a clean clone of commit ``d1b4087``, with
``--record``.

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record
   SIGNOFF OPEN rpr_mac (not signed off): 28 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
     equivalent)

The lock check is not applicable in a clone outside the project's
workspace, where the locked limits are not beside it. In the workspace it
passes (``signoff run ... --only lock``), and the limits in ``signoff/``
equal the locked ones.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rpr_ringlet``, final / closure
     - ``rpr_mac``, final / closure
   * - setup, worst mode and corner
     - +2.000 / +1.914 ns
     - +0.283 / +0.618 ns
   * - hold, worst mode and corner
     - +0.042 / +0.053 ns
     - +0.088 / +0.077 ns
   * - static IR drop (limit)
     - 0.063% / 0.051% (2.0%)
     - 0.265% / 0.263% (1.0%)
   * - power, workload, typical corner
     - 29.27 / 29.43 mW
     - 163.15 / 163.79 mW
   * - DRC, 862 rules / LVS
     - clean / match, both
     - clean / match, both
   * - logic cells (limit)
     - 28,822 / 28,754 (48,000)
     - 37,512 / 37,798 (39,000)
   * - coverage, lines / branches
     - 97.09 / 97.80%, 94.26 / 95.38%
     - 97.35 / 97.27%, 94.72 / 94.83%
   * - mutants, all modules (bar 26 of 30)
     - 24 / 27
     - 22 / 25
   * - mutants, control (bar 14 of 20)
     - 16 / 19
     - 17 / 18
   * - die area (goal)
     - 1,672,944 um² (1,723,000)
     - 10,154,501 um² (10,503,000)

What was open
=============

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - class
     - cause
     - fix
     - figure before / after
   * - ``rpr_ringlet`` mutants
     - The partition was tested only where it stands in the top, so inputs
       that the top never sends (a second ring command at once, fairness
       frames with the core clock stopped, ``rr_out_data`` in reset) were
       never driven.
     - The boundary specification was completed, and two benches with the
       partition as the design under test run as extra benches.
     - 24 of 30 / 27 of 30 (bar 26)
   * - ``rpr_mac`` mutants
     - Reset releases were checked only loosely, the status snapshot's
       round trip was assumed, and staged adds at out of service were not
       counted.
     - A second top bench checks every release at its exact edge and the
       snapshot, and ``+test=oos`` counts every lost add frame.
     - 22 of 30 / 25 of 30 (bar 26, still open)
   * - ``rpr_mac`` levels
     - It needs a partition run that says PASS.
     - The partition's run passes.
     - OPEN / PASS
   * - outline goals
     - New in the limits at RTL freeze.
     - The layouts were not changed. ``doc/plan.rst`` derives both goals.
     - 1,672,944 and 10,154,501 um² against 1,723,000 and 10,503,000

The mutant survivors and their reasons are in ``verif-mutants.rst``, fourth
round.

Faults found on the way
=======================

The completed specification and the new benches found two faults in the RTL,
each fixed with the check that fails on the old RTL.

* Torn counter reads (``mac_regs``). The top node sent the four data bytes of
  a read from a snapshot that could renew between them, so a counter passing
  a multiple of 256 could read 256 low. The second bench's ``counters`` run
  failed with ``ADD_DISCARDS read 0308 after 0347: a read went back``. The
  node now holds the value at the address byte.
* A runt on the wire (``rlt_tx_intake``). A one-entry runt was held by the
  intake and released by the next transit decision as a 1-byte aborted
  frame. The runt sweep of ``+test=errors`` failed with ``r0_txd: abort code
  on the first byte of a frame (53), which had not started on the wire``.

The first clean-clone run (on commit ``62e4ea0``) found a fault of the build.
Make read the partition's abstract through a wildcard before the views
existed, so the top's GDS stream ran without it and put the two mirrored
partitions one partition width off. The top's LVS failed:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed
     fail gds/cells: 4 cells differ between the GDS and the database:
     u_ringlet1 (rpr_ringlet) is not at (1324.32, 2083.72) in the GDS, ...

The stream now names the abstract and waits for it, and fails on a dummy
macro. The top's synthesis no longer reads the partition's views, so it runs
the same from a clean checkout as in a workspace.

The A0 wait
-----------

The first class A0 frame after RATE_A0 is raised from 0 left about 88 us late
on every ringlet, and the bench allowed 100 us. The shapers and the selection
were traced through that frame. The A0 credit starts at 0 and earns a quarter
of a byte a clock at 0x4000_0000, so it reaches the low limit of 1616 bytes
after 6464 clocks, and the frame starts 3 clocks later (two for the
registered rate, one for the registered pass flag). This is the shaper rule of
"Conservative mode fairness with co-existing service classes" (Simulation
Parameters, Fundamental Difficulty): below the low limit a station may not
send. The specification now gives the wait as W = ceil(Lo x 2^F / c) + 3
transmit clocks, and ``copy_burst`` checks that each ringlet's first A0 frame
starts no earlier than 6467 clocks after the write and no later than the
register path allows. A check expecting the frame at once failed, as did one
expecting the high limit.

Reset release figures
---------------------

The exact edges in the specification were measured in simulations of the
whole block and of the partition alone over random clock phases, and traced
through the RTL. The first figures after loss of signal and a soft reset came
from one pulse width each, and the second bench failed on them. The ring node
repeats its load request while a domain is in reset, so the load edge depends
on how long the reset was held: over 2400 releases with pulses of 30 to 1000
ns the receive load edge after loss of signal lay from 7 to 17, and after a
soft reset held 0.2 to 3.2 us from 71 to 78. A frame was taken exactly when
its byte 0 met the load edge or a later one, with no exception. The power-on
release follows R = max(20, k + 3) at any core clock, checked release by
release in 1200 releases at six periods.

Hold margins
============

The worst hold endpoints of each mode and corner in the closing runs, from
the sign-off reports (``timing/MODE/CORNER/hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - level
     - mode
     - corner
     - slack (ns)
     - worst path
   * - ``rpr_ringlet``
     - func
     - fast
     - +0.066
     - ``u_tx.u_stq.pack_q[0][12]`` to the STQ SRAM ``u_ram_low``
   * - ``rpr_ringlet``
     - func
     - slow
     - +0.223
     - the same path
   * - ``rpr_ringlet``
     - shift
     - fast
     - +0.053
     - ``rxd[3]`` to ``u_rx_if.rx_data[3]``, the input port at 0% of the
       shift clock
   * - ``rpr_ringlet``
     - shift
     - slow
     - +0.161
     - ``core_rst_n`` to ``u_core_reset.stage1_q`` (removal)
   * - ``rpr_mac``
     - func, shift
     - fast
     - +0.077
     - ``g_add[1].u_add_buf.length_addr_q[8]`` to its add buffer's SRAM
   * - ``rpr_mac``
     - func, shift
     - slow
     - +0.358
     - the same path

Before this work the partition's worst was +0.042 ns (shift, fast,
``oos_req`` to its synchronizer) and the top's +0.088 ns. The two RTL fixes
and the top's new capacitance margin rebuilt both layouts, and the margin
holds at +0.053 ns in the partition and +0.077 ns at the top, with the
limits' 50 ps of hold uncertainty on top. Flat timing across the hierarchy
gives hold +0.070 ns (func, fast) and setup +0.620 ns (run flat-closure). The SRAM inputs are the top's worst endpoints, as before,
and the partition's shift-mode figures are port paths whose real source is a
top register, which flat timing covers.

Release runs
============

A machine replacement lost the build folder of the closing runs before the
release runs had been recorded, so the release was run again from nothing:
``make signoff`` in a clean clone of commit ``0848445`` (which differs from
``d1b4087`` only in this record), then ``make handoff`` and one
``signoff run --release`` on each level, each with its own ``--out``, in the
same clone. The runs are ringlet-signoff-release, mac-signoff-release,
flat-release, ringlet-release-bars and mac-release-bars. Both layouts were
rebuilt, and every figure that the sign-off records came out equal to the
closing runs' (its record check passed at both levels, and ``--record`` left
``signoff.csv`` unchanged).

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record
   SIGNOFF OPEN rpr_mac (not signed off): 28 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, faults, record
   flat timing: PASS        reset timing: PASS       clock targets: PASS
   FLOORPLAN PASS           scan shift: 4 chains pass, 20 chains pass

The project's own checks on these runs gave: flat setup +0.620 ns (func,
slow, ``core_clk``) and hold +0.070 ns (func, fast, ``tx_clk``); worst
recovery +2.748 ns (ringlet 0 core, slow) and removal +0.235 ns (top
transmit, fast); clock skew and insertion from the port at the slow corner
0.33 / 2.18 ns for ``core_clk``, 0.04 / 0.70 ns for each receive clock and
0.46 / 2.25 ns for ``tx_clk``; channels of 37.96 um between the partitions;
the four-state reset run of both levels with every output known. The
hand-off ended with the four constraint files standing alone, ``ABSTRACT
PASS`` and ``PIN ORDER PASS``, and 25 views in its manifest, which names the
commit as clean.

The release bars (``--release``) count only the design's own bench:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 745 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved
           equivalent)
   SIGNOFF FAIL rpr_ringlet (not signed off): 28 passed; failed: mutants;
     not applicable: lock, frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 1197 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others
           proved equivalent)
   SIGNOFF FAIL rpr_mac (not signed off): 29 passed; failed: mutants;
     not applicable: lock, frozen, rebuilt, faults

At the release bars both levels therefore stay open on the mutant check
alone: every other check passes. The control draw passes at both (16 of 20
at the partition, 17 of 20 at the top, bar 14).

Not run or not checked
======================

* The kit's density deck.
* The extra benches do not count at a release. By the design's own bench
  alone the partition catches 24 of 30 mutants (80%) and the top 23 of 30.
* Gate-level runs of the extra benches: the sign-off's gatesim check runs the
  design's own bench only.

Release 1.0.1 runs
==================

Release 1.0.1 keeps the design of release 1.0 and changes its benches,
specification, sign-off configurations and hand-off extraction. We ran
``make signoff`` in a clean clone of commit ``3bcd0d4``, then ``make
handoff`` and one ``signoff run --release`` on each level, each with its own
``--out``, in the same clone. The runs are ringlet-signoff-101,
mac-signoff-101, flat-101, ringlet-release-bars-101 and
mac-release-bars-101. ``make signoff`` took 74 minutes, the hand-off 3 and
the two release runs side by side 19.

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record
   SIGNOFF OPEN rpr_mac (not signed off): 28 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, faults, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
     equivalent)
   flat timing: PASS        reset timing: PASS       clock targets: PASS
   FLOORPLAN PASS           scan shift: 4 chains pass, 20 chains pass

Both layouts were rebuilt with the same figures as release 1.0: slack,
cells, areas, wire length, DRC and LVS, and the own checks' reports
(``FLAT_TIMING.txt``, ``RESET_TIMING.txt`` and ``CLOCK_TARGETS.txt`` equal
those of flat-release, and the reset tables differ only in the run names).
Three recorded figures moved, each for a change of bench:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - 1.0.1
     - cause
   * - partition power
     - 29.43 mW
     - 29.36 mW
     - own bench's traffic run
   * - top power
     - 163.80 mW
     - 163.55 mW
     - each partition copy counts with the partition's own run
   * - partition IR drop (VDD)
     - 0.051%
     - 0.054%
     - the power it rests on
   * - partition bench figures
     - line 1000, burst 1000, latency 24
     - not printed
     - the boundary bench prints no throughput figures

``--record`` wrote these into ``runs/signoff.csv``, which left the clone
with that one file changed, and the hand-off manifest therefore names the
commit as dirty. The file is committed after the run.

The hand-off built 25 views with ``ABSTRACT PASS``, ``PIN ORDER PASS`` and
all four constraint files standing alone; its constraint session reads
+0.618 ns of ``core_clk`` setup at the slow corner on the new SPEF, the same
as sign-off (it read +0.412 ns on release 1.0's router-extracted SPEF).

At ``--release`` only the design's own bench counts:

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 29 passed; not applicable: lock, frozen, rebuilt,
     levels, faults
     mutants all: 90 % (at least 85), 27 of 30 caught
     mutants control: 95 % (at least 70), 19 of 20 caught
     lines 97.673 %, branches 95.238 %
   SIGNOFF FAIL rpr_mac (not signed off): 29 passed; failed: mutants;
     not applicable: lock, frozen, rebuilt, faults
     mutants all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
     equivalent)
     mutants control: 90 % (at least 70), 18 of 20 caught
     lines 97.272 %, branches 94.828 %

The top's own bench now catches 25, 28 and control 97, which only its second
bench caught at release 1.0, so it catches alone what all its benches catch.
The sixth catch that the bar needs would have to be one of the five
survivors, which no bench run reaches (``runs/verif-mutants.rst``).

The own benches' runs took 6.9 s together in the partition's sign-off
(``rtl_simulation_s``, ringlet-signoff-101) and 7.3 s in its release run,
and 29.8 s in the top's sign-off (mac-signoff-101) and 33.8 s in its release
run, against 40 s. Run one after another on the idle machine with the
sign-off's own builds, the top's twelve runs took 29.7 s (26.5 s at release
1.0; ``registers`` and ``resets`` carry the moved checks) and the partition's
7.9 s.
