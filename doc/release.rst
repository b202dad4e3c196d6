=============
Release notes
=============

Release 1.1
===========

Release 1.1 hands ``rpr_mac`` to chip integration as a hard block: the
four-ringlet MAC datapath with four copies of the partition ``rpr_ringlet``
and 18 SRAMs, in IHP SG13G2 at a 115 MHz core clock. It gives classes A0 and
A1 add regions and staging FIFOs of their own, so that reserved A0 traffic no
longer waits behind a held A1 frame, serves the line's region first, and
carries spare cells at both levels for metal-only fixes. The release is
commit ``1b0a528``. The figures below come from ``make signoff`` in a clean
clone of that commit (runs ringlet-signoff-11 and mac-signoff-11, and the
project's own checks flat-11), followed by ``make handoff`` and one
``signoff run --release`` on each level (ringlet-release-11,
mac-release-11), all in that clone. Later commits change only records and
documents.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - level
     - verdict
     - open items
   * - ``rpr_ringlet``
     - SIGNOFF PASS (ringlet-signoff-11), and SIGNOFF PASS at ``--release``
       (ringlet-release-11)
     - none in ``signoff/pending``. Its own bench catches 27 of 30 mutants and
       18 of 20 in control logic. The routed utilization is 54.1% by the
       project's floorplan check, 0.1 point over the 52 +- 2% window that
       binds the placed layout (52.1%), below.
   * - ``rpr_mac``
     - SIGNOFF PASS (mac-signoff-11), and SIGNOFF PASS at ``--release`` (mac-
       release-11)
     - none in ``signoff/pending``. Its own bench catches 26 of 30 mutants, at
       the bar, and 19 of 20 in control logic.

The main figures of both levels, against their limits, are in the README;
``runs/signoff.csv`` holds the recorded ones.

Faults of release 1.0.1 that it fixes
-------------------------------------

* DR-13: classes A0 and A1 shared one add region and one staging FIFO, so an
  A1 frame held at the head by its shaper delayed every A0 frame behind it.
  Each class now has its own add region, staging FIFO and selection row. With
  A1 backlogged at RATE_A1 1/8, A0 gets 1184 bytes per 1000 committed at the
  partition and 1205 at the top (figure ``a0_committed_permille``, goal at
  least 1000), where release 1.0.1 gave 0.
* DR-14: while a long class B or C frame was on the line and the client
  burst frames of lower-numbered regions to the same ringlet, the add buffer
  gave its read slots to those regions and the frame on the line ended with
  the abort code (a 1616-byte B and a 1616-byte C frame cut after 113 bytes
  on release 1.0.1's RTL). The read slot and the add stream now serve the
  line's region first.
* The staging's dry-word leak: in the clock that a frame ran dry, the staging
  still took a late word of it into a slot, and that word went out in the
  next frame. No word is taken in that clock now.
* The short copied frame: a copied frame cut by an idle right after its byte
  19 left the partition on ``rcv_*`` as 20 bytes and an aborted empty word,
  where the interface drops copied frames of 18 to 20 bytes. The partition
  now drops it. At the top the fault showed only as one count too many in
  RCV_DROPS_Rn, since the top drops an aborted frame (``cc736ad``).
* A stray credit after a short transmit reset: a transmit reset held 22 to
  31 ns, within the input limits, could leave one ``add_credit`` pulse after
  its release. The transmit reset now reaches the core clock through a
  synchronizer of its own, and no credit is given from its first edge to its
  release (``82dc40f``).

Releases 1.0 and 1.0.1 have all five faults. The last two were found after
the RTL freeze of release 1.1 and changed the partition's RTL; each change
came with a run that fails before it and passes after it (``doc/plan.rst``,
"Changes after the freeze").

Changes from release 1.0.1
--------------------------

Interface (``doc/interface.rst``, and for the chip ``doc/integration.rst``,
"Changes from release 1.0.1"):

* ``s_axis_send`` is 16 bits wide. Bit 4N + r is region r of ringlet N, and
  region r holds the class whose code is 3 - r (A0, A1, B, C).
* REGION_Rn has three boundaries (A0, A1, B; C takes the rest), MAX_LEN_A1
  is new, and ADD_DISCARDS_Rn counts each frame that out of service stops
  inside, up to four at once.
* The partition's ``add_credit`` is four bits, one per staging region.
* The outlines, derived again at 52%: the block is 2800.32 um by
  3795.36 um and the partition 2724.96 um by 650 um. Every pin of release
  1.0.1 keeps its edge, layer and order; four pins are added at the end of
  the client group.

Layout and flow:

* Spare cells: 360 in each partition (90 in each of its four regions) and
  480 in the top (240 in each logic band), none in a scan chain. The same
  counts stand in the routed layout, the final netlist, the GDS and the
  hand-off netlist (``make spare-counts``).
* An ECO stage on the routed database of each level repairs slew, load,
  setup and hold, with hold in shift mode too, and routes again only the
  nets that it touched.
* The top's ``tx_clk`` registers are brought back into the partition's range
  of arrivals by a trim of their clock chain that is timed after each step
  (``runs/release-11-layout.rst``).

Benches: directed receive cases for the short copied frame, copy timing
windows at the pins, the A1 drain bound derived from the shaper rule, the
restart edges derived from the sequence, aimed out-of-service cycles that
catch the top's mutant 8, a 512-period restart frame that is queued at the
restart, and a seed sweep of every listed test of both benches over seeds 1
to 30 (``runs/bench-seed-sweep.rst``). The top's twelve own runs take 14.0 s
as the sign-off counts them, from 42.8 s at the freeze.

What is handed over
-------------------

``make handoff`` builds the same views as for release 1.0.1 (below), from
the signed-off databases of release 1.1, into ``build/handoff/`` with a
manifest that names the commit. The netlists carry the spare cells. How to
place and connect the block, and what changed for the chip, are in
``doc/integration.rst``.

Known weaknesses
----------------

* The partition's routed utilization is 54.1% by the floorplan check on its
  routed layout, against 52 +- 2%. The check passes on the placed layout
  (52.1%), which the floorplan target binds; the clock tree, repair and ECO
  cells add 27,500 um² after placement (``runs/signoff-11.rst``).
* Hold and removal margins are thin at the partition's ports in shift mode:
  +0.053 ns hold from ``oos_req`` and +0.050 ns removal from ``tx_rst_n`` at
  the fast corner (ringlet-signoff-11). In functional mode the partition's
  worst hold is +0.119 ns and the top's +0.134 ns.
* The ``tx_clk`` skew is 0.44 ns at the slow corner against 0.5 ns, set by
  the partition's own sinks (an STQ SRAM of ``u_ringlet0`` against a
  fairness counter of ``u_ringlet3``). The top's ``tx_clk`` registers
  needed a scripted trim of their clock chain to reach that range.
* The top's own bench catches 26 of 30 mutants, exactly the bar. Survivors
  18, 25, 28 and 30, and 108 in control logic, are not caught and their
  equivalence is not shown (``runs/mac-mutants-11.rst``). Mutant 8 is caught
  only by the aimed out-of-service cycles on ringlet 2. The
  partition's survivors 14, 20 and 28, and 92 and 108 in control logic, are
  read against the RTL in ``runs/ringlet-mutants-11.rst``; none is proved.
* The line's region is named from the latest credit pulse, so it lags the
  line by a few clocks at a frame start. The partition starts an add frame
  only with eight data words staged to cover that, which the benches show
  but nothing proves (``runs/ringlet-line-region.rst``).
* A ring packet that starts at the sixth ring clock after a command for a
  partition node loses its first byte; the master never sends one (CR-6).
  At power-on a frame that arrives after the receive domain is loaded but
  before the transmit domain is loaded is counted and not forwarded (CR-7).
  An add frame that lies whole in the staging at out of service is lost
  without a count (CR-8).
* The HEC and class byte that ``mac_axis_in`` writes never reach a pin,
  because the partition writes both again. That logic is redundant.
* Both levels are well over their first size estimates, though within the
  size check: 30,864 logic cells at the partition (48,000) and 38,236 at the
  top (39,000), which leaves the top 764 cells of room.
* The kit's density deck was not run.
* The partner-rate crossing's settling was measured over 1.68 million random
  reset trials (``make xing-settle``), not proved.
* The extra benches do not count at ``--release``, and gate-level runs use
  each design's own bench only.

Release 1.0.1
=============

Release 1.0.1 hands ``rpr_mac`` to chip integration as a hard block: the
four-ringlet MAC datapath with four copies of the partition ``rpr_ringlet``
and 18 SRAMs, in IHP SG13G2 at a 115 MHz core clock. Its design is that of
release 1.0: the RTL, constraints, floorplan and flow are unchanged from
commit ``0848445``. What changed are the specification, the benches, the
sign-off configurations, the hand-off extraction and the records. The
release is commit ``3bcd0d4``. The figures below come from ``make signoff``
in a clean clone of that commit (runs ringlet-signoff-101, mac-signoff-101
and the own checks flat-101), followed by ``make handoff`` and one
``signoff run --release`` on each level (ringlet-release-bars-101,
mac-release-bars-101), all in that clone.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - level
     - verdict
     - open items
   * - ``rpr_ringlet``
     - SIGNOFF PASS, and SIGNOFF PASS at ``--release``
     - none. Its own bench alone catches 27 of 30 mutants and 19 of 20 in
       control logic (ringlet-release-bars-101).
   * - ``rpr_mac``
     - SIGNOFF OPEN, not signed off
     - the mutant check: 25 of 30 caught against 26, after a fifth round.
       Survivors 15 and 30 are proved equivalent by the project's own proofs,
       which the sign-off does not count; 10, 19 and 24 are not caught and
       their equivalence is not shown (``runs/verif-mutants.rst`` and
       ``signoff/pending``). At ``--release`` (mac-release-bars-101) its own
       bench catches the same 25 of 30, and the run ends SIGNOFF FAIL on
       that check alone.

Every layout figure equals release 1.0's. The recorded power of both levels
moved by about 0.2%, because the partition's power now comes from its own boundary
bench, and the partition's IR drop with it (0.051% to 0.054%). The figures of
the runs, the project's own checks and the release runs are in
``runs/closure.rst`` ("Release 1.0.1 runs") and the README.

Changes from release 1.0
------------------------

Specification (``doc/plan.rst``):

* Partner rates across a transmit reset ("Fairness"). Every ``peer_adv_*``
  pulse from core edge E after ``tx_rst_n`` rises at the partition pins is
  sent as a fairness frame carrying its rate, and every pulse from the fall
  of ``tx_rst_n`` to E - 1 is lost. E is derived from the crossing's
  handshake and was measured at edge 12 to 15 over 1500 releases at random
  clock phases (``make partner-edge``), 12 to 17 when the core side is
  released too. Rates wait in the crossing's FIFO until the transmit domain
  is loaded. Loss of signal leaves the crossing alone.
* ``fair_adv_rate`` holds its value between ``fair_adv_valid`` pulses
  ("Fairness"), and each ``scan_out`` bit changes only at its chain's clock
  or a reset in functional mode (interface specification).
* The partition's own bench is its boundary bench, with the reasons under
  "Verification".

Benches and sign-off configurations:

* The top's own bench carries the three checks that only its second bench
  made before (the first read after loss of signal, the power-on release at a
  20 ns core clock, and the restart edge after out of service), so at a
  release it catches 25 of 30 mutants instead of 23.
* A ``partner_rate`` run of the top bench resets ringlet 3's transmit side
  twelve times while ringlet 2 advertises at the smallest interval, with the
  release swept across E, and checks every fairness frame. It stands as a
  bench entry of its own in the top's sign-off, because the own bench's run
  list is full.
* The boundary bench gained a check of class C starts at the exact add-limit
  edge after a transmit reset, moved from the fairness bench, and by itself
  catches 27 of 30 and 19 of 20. The fairness bench and the top's bench stay
  as extra benches of the partition.
* The top bench charges a client frame that one reset left queued and the
  next reset cut on the wire to that next reset. ``+test=resets +seed=8``
  had failed on it; the RTL was right.

Hand-off and records:

* The hand-off SPEF is extracted as sign-off extracts it, so it gives the top
  sign-off's setup slack (+0.618 ns at the slow corner) instead of the
  router's extraction's +0.413 ns (run handoff-parasitics).
* ``make signoff`` writes its reset tables into ``build/``, and ``make
  reset-results`` with run names writes ``doc/reset_results.rst``.
* ``make mutant-proofs`` runs the project's own proofs of the top survivors
  (``verif/formal``): 15 and 30 are equivalent, 10 and 24 are not shown, and
  19 is not shown (``runs/verif-mutants.rst``). The sign-off's count does not
  change by them.

What is handed over
-------------------

``make handoff`` builds every view from the signed-off databases into
``build/handoff/``, with a manifest that gives each file's corner, source
database and checksum and the commit. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - view
     - contents
     - made by
   * - GDS
     - ``rpr_mac`` with the four partitions and the 18 SRAMs merged in, one
       top cell, and the partition's own GDS
     - the top's GDS stream, checked by ``scripts/check_handoff_gds.py``
   * - abstract
     - LEF of ``rpr_mac``: pins on their layers and sides, obstructions
       from Metal1 to TopMetal1, supply pins on TopMetal2, and the
       partition's LEF
     - ``scripts/handoff.tcl``, checked by ``scripts/check_abstract.py``
   * - Liberty
     - both levels at the slow, typical and fast corners, each written in a
       session of its own
     - ``scripts/handoff_liberty.tcl``, ``flow/lib/views.tcl``
   * - netlists
     - Verilog of both levels, with and without supply pins
     - ``scripts/handoff.tcl``
   * - parasitics
     - SPEF of both levels at the slow, typical and fast corners
     - ``scripts/handoff_parasitics.tcl``
   * - constraints
     - each mode of each level, written out resolved by the timer and loaded
       in a clean session with nothing of the sign-off command on the path
     - ``scripts/handoff_sdc.tcl``, ``make check-handoff-sdc``
   * - pin order
     - every pin of ``rpr_mac`` with its direction, side, layer, position
       and clock or domain, checked against the plan's pin sides
     - ``scripts/pin_order.py``, ``scripts/check_pin_order.py``
   * - reset results
     - recovery and removal of the 15 reset domains, and the clock stop and
       restart runs
     - ``doc/reset_results.rst`` (``make reset-results``)

How to place and connect the block, its power, clocks, resets and port
timing are in ``doc/integration.rst``.

Known weaknesses
----------------

* Found after the release by a release 1.1 run (DR-14): while a long class B
  or C frame is on the line and the client bursts frames of lower-numbered
  regions to the same ringlet at one beat a cycle, the add buffer gives its
  read slots to those regions, and the frame on the line ends with the abort
  code. The top bench's ``line_region`` check cut a 1616-byte B frame and a
  1616-byte C frame after 113 bytes each on this release's RTL
  (``runs/mac-line-region.rst``). Release 1.1 serves the line's region first.

* Classes A0 and A1 share one add region, so a held A1 frame delays A0
  (``doc/design_review.rst``, DR-13).
* The HEC and class byte that ``mac_axis_in`` writes never reach a pin,
  because the partition writes both again. That logic is redundant, and it
  holds top survivor 10.
* A ring packet that starts at the sixth ring clock after a command for a
  partition node loses its first byte. The master never sends one (CR-6).
* At power-on a frame that arrives after the receive domain is loaded but
  before the transmit domain is loaded is counted and not forwarded (CR-7).
* An add frame that lies whole in the staging at out of service is lost
  without a count (CR-8).
* Hold margins are thin.
* Both levels are well over their size estimates, though within the size
  check.
* The kit's density deck was not run.
* The top's survivors 10, 19 and 24 are not caught and their equivalence is
  not shown. 24 differs from the design only in the byte that goes with an
  abort code, which the interface specification leaves undefined. For 19 a
  looser clock model let a crossing's two links chase each other through
  ready, run and down after a release. At the real periods the partner-rate
  crossing came up by core edge 18 in 1.68 million random reset trials, with
  no chase, against the top's 64-clock mask that ends at edge 66 (``make
  xing-settle``, ``runs/verif-mutants.rst``). That is a measurement of one
  crossing as a unit, not a proof.
* The partition's boundary bench fails its class C share window in
  ``+test=fairness +seed=11`` (0.1477 of the line at an allowed rate of
  0x2000, against 0.148 to 0.154), a seed that is not in its run list, on the
  bench before and after this release's change.
  The window was set from a few seeds and the exact add rule is checked
  frame by frame elsewhere, but the cause was not read.
* The partition's hand-off timing session reads +1.921 ns of setup where its
  sign-off reads +1.914 ns on the same SPEF. The 7 ps were not read.
* The extra benches do not count at ``--release``, and gate-level runs use
  each design's own bench only.
