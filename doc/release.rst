===========
Release 1.0
===========

Release 1.0 hands ``rpr_mac`` to chip integration as a hard block: the
four-ringlet MAC datapath with four copies of the partition ``rpr_ringlet``
and 18 SRAMs, in IHP SG13G2 at a 115 MHz core clock. The release is the
design at commit ``0848445``. The figures below come from ``make signoff`` in
a clean clone of that commit (runs ringlet-signoff-release,
mac-signoff-release and the own checks flat-release), followed by
``make handoff`` and one ``signoff run --release`` on each level
(ringlet-release-bars, mac-release-bars), all in that clone. The layouts it
rebuilt give the same recorded figures as the closing runs of commit
``d1b4087``.

Status
======

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - level
     - verdict
     - open items
   * - ``rpr_ringlet``
     - SIGNOFF PASS
     - none. At ``--release`` (ringlet-release-bars), where only its own
       bench counts, its mutant check catches 24 of 30 against 26 and the run
       ends SIGNOFF FAIL on that check alone.
   * - ``rpr_mac``
     - SIGNOFF OPEN, not signed off
     - the mutant check: 25 of 30 caught against 26. The five survivors are
       not caught and their equivalence is not shown
       (``runs/verif-mutants.rst``, fourth round, and ``signoff/pending``).
       At ``--release`` (mac-release-bars) its own bench catches 23 of 30
       and the run ends SIGNOFF FAIL on that check alone.

The figures of both runs, the project's own checks and the release runs are
in ``runs/closure.rst`` and the README.

What is handed over
===================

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
================

* Classes A0 and A1 share one add region, so a held A1 frame delays A0
  (``doc/design_review.rst``, DR-13).
* The HEC and class byte that ``mac_axis_in`` writes never reach a pin,
  because the partition writes both again. That logic is redundant.
* A ring packet that starts at the sixth ring clock after a command for a
  partition node loses its first byte. The master never sends one (CR-6).
* At power-on a frame that arrives after the receive domain is loaded but
  before the transmit domain is loaded is counted and not forwarded (CR-7).
* An add frame that lies whole in the staging at out of service is lost
  without a count (CR-8).
* Hold margins are thin.
* The SPEF files in the release 1.0 hand-off folder were extracted by the
  router, not by sign-off's extractor, and give the top +0.413 ns of setup
  slack at the slow corner, 0.206 ns less than sign-off's +0.618 ns
  (mac-signoff-release). ``make handoff`` now extracts as sign-off does and
  gives +0.618 ns (run handoff-parasitics), so the folder must be made again
  before it is sent.
* Both levels are well over their size estimates, though within the size
  check.
* The kit's density deck was not run.
* The top's five mutant survivors are explained by reading the RTL, not by a
  proof, so their equivalence is not shown (``runs/verif-mutants.rst``). One
  of them (19) would lose a partner rate written in the few clocks after a
  crossing's link comes up, where no bench run observes one lost.
* The extra benches do not count at ``--release``, and the gate-level runs
  of the sign-off use the design's own bench only.
