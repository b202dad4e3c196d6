====
Runs
====

These are the layout runs that decided something, for the partition
(``rpr_ringlet``) and the top (``rpr_mac``). Setup figures are at the slow
corner (1.08 V, 125 C) with 5% OCV derates and the limits' uncertainty, and
hold is the worse of the slow and fast corners. Before the clock tree, clocks
are ideal and the figures are the router's estimates. Partition WNS is given
as ``core_clk`` / ``tx_clk`` / ``rx_clk`` / ``ring_clk``, top WNS for
``core_clk``. Area is standard-cell area without fill and macros. "Not run"
means that the stage did not reach the check, and "not recorded" means that
the run had the figure but it was not kept.

.. list-table::
   :header-rows: 1
   :widths: 15 10 24 8 15 10 10 8

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um²)
   * - ringlet-r1
     - global
     - +2.10 / +2.64 / +4.80 / +15.72
     - 0
     - -0.55 tx, ideal clocks
     - 0.099
     - not run
     - 621,396
   * - ringlet-r2
     - place
     - +1.97 / +2.04 / +4.49 / +15.22
     - 0
     - -0.56 tx, ideal clocks
     - not run
     - not run
     - 627,258
   * - ringlet-r3
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-r4
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-r5
     - global
     - not recorded
     - not recorded
     - not recorded
     - 0.0995
     - not run
     - not recorded
   * - ringlet-r6
     - route
     - +1.98 / +1.99 / +4.92 / +16.83
     - 0
     - +0.10 tx
     - 0
     - 22 antenna, then 0
     - 645,279
   * - ringlet-r7
     - place
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 653,567
   * - ringlet-r8
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-r9
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-r10
     - global
     - not recorded
     - not recorded
     - not recorded
     - 0.0999
     - not run
     - 652,346
   * - ringlet-r11
     - final
     - +2.07 / +4.23 / +4.79 / +17.40
     - 0
     - +0.08 rx and tx
     - 0
     - 0
     - 679,337
   * - ringlet-r12
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-r13
     - place
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 672,908
   * - ringlet-r14
     - global
     - cut by CI
     - cut by CI
     - cut by CI
     - 0.0991
     - not run
     - 669,864
   * - ringlet-r15
     - place
     - +2.03 / +3.63 / +4.62 / +16.14
     - 0
     - -0.56 tx, ideal clocks
     - not run
     - not run
     - 675,786
   * - ringlet-r16
     - final
     - +2.06 / +3.76 / +4.87 / +16.43
     - 0
     - +0.08 tx
     - 0 (2 after the first pass)
     - 0
     - 695,314
   * - ringlet-r17
     - final, sign-off
     - recovery -8.25 on ``ring_rst_n``
     - not recorded
     - removal -0.0014 in shift
     - not recorded
     - not recorded
     - 700,286
   * - ringlet-r18
     - global
     - cut by CI
     - cut by CI
     - cut by CI
     - 0.0999
     - not run
     - 672,556
   * - ringlet-r19
     - place
     - +1.90 / +4.07 / +4.44 / +16.01
     - 0
     - -0.56 tx, ideal clocks
     - not run
     - not run
     - 679,310
   * - ringlet-r20
     - final, sign-off
     - +1.99 / +4.03 / +4.80 / +16.44
     - 0
     - +0.10 tx, +0.12 core
     - 0 (1 after the first pass)
     - 0
     - 700,286
   * - ringlet-r21
     - final
     - +2.18 / +3.56 / +4.80 / +16.30
     - 0
     - +0.09 tx
     - not recorded
     - 0
     - 700,014
   * - ringlet-r22
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - ringlet-r23
     - place
     - +2.05 / +3.26 / +4.15 / +16.48
     - 0
     - -0.55 tx, ideal clocks
     - not recorded
     - not run
     - 659,654
   * - ringlet-r24
     - place
     - +2.00 / +3.54 / +4.45 / +17.01
     - 0
     - -0.56 tx, ideal clocks
     - not recorded
     - not run
     - 660,160
   * - ringlet-r25
     - final
     - +1.88 / +3.52 / +4.84 / +17.06
     - 0
     - +0.08 tx
     - 0 (15 after the first pass)
     - 0
     - 678,691
   * - ringlet-r26
     - final, sign-off
     - +2.04 / +3.38 / +4.76 / +17.26
     - 0
     - +0.08 tx
     - 0 (12 after the first pass)
     - 0
     - 680,848
   * - mac-synth
     - synthesis
     - +0.04, estimate
     - not run
     - not run
     - not run
     - not run
     - 823,223
   * - mac-floorplan
     - floorplan
     - -3.60
     - -800.0
     - -0.65
     - not run
     - not run
     - 968,763
   * - mac-global1
     - global
     - -1.69
     - -37.5
     - -0.53
     - 0.100
     - not run
     - 1,015,242
   * - mac-global2
     - global
     - -1.29
     - -25.5
     - -0.53
     - 0.100
     - not run
     - 1,033,177
   * - mac-global3
     - global
     - +0.33
     - 0
     - -0.54
     - 0.100
     - not run
     - 1,024,590
   * - mac-global4
     - global
     - +0.51
     - 0
     - -0.54
     - not recorded
     - not run
     - 1,066,225
   * - mac-global5
     - global
     - +0.46
     - 0
     - -0.51
     - not recorded
     - not run
     - 1,067,700
   * - mac-global6
     - global
     - +0.65
     - 0
     - -0.51
     - 0.0997
     - not run
     - 1,050,289
   * - mac-place1
     - place
     - +0.91
     - 0
     - -0.52
     - not run
     - not run
     - 1,052,515
   * - mac-place2
     - place
     - -2.33 on ``r3_rx_clk``
     - -7.24
     - not recorded
     - not run
     - not run
     - not recorded
   * - mac-place3
     - place
     - +1.11
     - 0
     - -0.52
     - not run
     - not run
     - not recorded
   * - mac-cts1
     - clock tree
     - +1.07
     - 0
     - +0.10
     - not run
     - not run
     - not recorded
   * - mac-final-1
     - final
     - +0.84
     - 0
     - +0.000
     - 0
     - 0
     - 1,032,270
   * - mac-final-2
     - final
     - +1.04
     - 0
     - +0.080
     - 0
     - 0
     - 1,081,593
   * - mac-final-3
     - final, sign-off
     - +0.80
     - 0
     - +0.060
     - 0
     - 0
     - 1,075,872
   * - mac-final-4a
     - final
     - +0.56
     - 0
     - +0.080
     - 0
     - 0
     - 1,049,705
   * - mac-final-4b
     - final
     - +0.44
     - 0
     - +0.130
     - 0
     - 0
     - 1,056,128
   * - mac-final-4c
     - final
     - +0.52
     - 0
     - +0.120
     - 0
     - 0
     - 1,056,072
   * - mac-final-4d
     - route gate
     - not run
     - not run
     - not run
     - 1
     - not run
     - not recorded
   * - mac-final-4e
     - route gate
     - not run
     - not run
     - not run
     - 2
     - not run
     - not recorded
   * - mac-final-4
     - final, sign-off
     - +0.49
     - 0
     - +0.090
     - 0
     - 0
     - 1,050,071
   * - ringlet-closure
     - final, sign-off
     - +1.92 / +3.75 / +4.84 / +16.68
     - 0
     - +0.080
     - 15 tracks, 0 edges short
     - 0
     - 678,518
   * - mac-closure
     - final, sign-off
     - +0.64
     - 0
     - +0.080
     - 1
     - 0
     - 1,050,937
   * - ringlet-spares-101
     - place
     - +2.02 / +3.47 / +4.35 / +16.27
     - 0
     - -0.54 tx, ideal clocks
     - not recorded
     - not run
     - 668,118
   * - ringlet-place-11a
     - place
     - +2.52 / +3.86 / +4.48 / +16.44
     - 0
     - -0.54 tx, ideal clocks
     - not recorded
     - not run
     - 710,089
   * - ringlet-place-11
     - place
     - +2.53 / +3.70 / +4.32 / +16.76
     - 0
     - -0.57 tx, ideal clocks
     - 0.0986
     - not run
     - 712,303
   * - ringlet-cts-11
     - clock tree
     - +2.47 / +3.04 / +4.26 / +16.44
     - 0
     - +0.10 tx
     - 0.0986
     - not run
     - 730,980
   * - ringlet-place-11b
     - place
     - +2.49 / +3.82 / +4.44 / +16.07
     - 0
     - -0.55 tx, ideal clocks
     - 0.0999
     - not run
     - 713,556
   * - ringlet-cts-11b
     - clock tree
     - +2.41 / +3.71 / +4.34 / +16.03
     - 0
     - +0.10 core, tx
     - 0.0999
     - not run
     - 734,159
   * - mac-spares-101
     - place
     - -1.64
     - -4.07
     - 0.000
     - not recorded
     - not run
     - 962,049
   * - mac-place-11a
     - place
     - -2.15
     - -5.58
     - -0.83
     - not recorded
     - not run
     - 960,204
   * - mac-place-11
     - place
     - +0.68
     - 0
     - -0.46
     - 0.0992
     - not run
     - 958,575
   * - mac-place-11b
     - place
     - +0.87
     - 0
     - -0.47
     - 0.0999
     - not run
     - 954,603
   * - ringlet-signoff-11
     - final, sign-off
     - +2.74 / +3.73 / +4.83 / +16.06
     - 0
     - +0.050 (removal, shift)
     - 0
     - 0
     - 738,602
   * - mac-signoff-11
     - final, sign-off
     - +0.61
     - 0
     - +0.133
     - 0
     - 0
     - 1,058,189
   * - ringlet-release-11
     - sign-off ``--release``
     - as ringlet-signoff-11
     - 0
     - as ringlet-signoff-11
     - 0
     - 0
     - 738,602
   * - mac-release-11
     - sign-off ``--release``
     - as mac-signoff-11
     - 0
     - as mac-signoff-11
     - 0
     - 0
     - 1,058,189
   * - flat-11
     - flat timing
     - +0.60
     - 0
     - +0.130
     - not run
     - not run
     - not run
   * - ringlet-signoff-w11
     - final, sign-off
     - +2.74 / +3.73 / +4.83 / +16.06
     - 0
     - +0.050 (removal, shift)
     - 0
     - 0
     - 738,602
   * - mac-signoff-w11
     - final, sign-off
     - +0.61
     - 0
     - +0.133
     - 0
     - 0
     - 1,058,189
   * - ringlet-signoff-11a
     - final, sign-off
     - +2.462 (sign-off, worst clock)
     - 0
     - +0.050 (removal, shift)
     - 0
     - 0
     - 738,602
   * - mac-signoff-11a
     - final, sign-off
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
   * - bench-seed-sweep
     - bench, seeds 1 to 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - restart-edge
     - bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - reset-bench-copy-boundary
     - bench, seeds 1 to 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-power-11, mac-power-11
     - final of ``1b0a528``, power check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - ringlet-trial-tree
     - cts
     - +2.56 / +3.30 / +4.21 / +16.06
     - 0
     - +0.10
     - not run
     - not run
     - 711,452
   * - mac-trial-tree
     - cts
     - +0.29
     - 0
     - +0.10
     - not run
     - not run
     - 987,968
   * - ringlet-mutants-12a, mac-mutants-12a
     - mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ringlet-place-11b
     - cts, in release 1.1's outline
     - +2.33 / +2.81 / +4.32 / +15.58
     - 0
     - +0.10
     - not run
     - not run
     - 673,556
   * - ringlet-place-12
     - cts
     - +2.65 / +3.56 / +4.52 / +14.91
     - 0
     - +0.10
     - not run
     - not run
     - 676,947
   * - mac-place-12
     - place
     - +0.71
     - 0
     - -0.41, ideal clocks
     - not run
     - not run
     - 929,234
   * - ringlet-mutants-12, mac-mutants-12
     - mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - trial-route-12
     - final, power check only
     - +2.53 / +3.73 / +4.99 / +15.50; top +0.62
     - 0
     - +0.14 / +0.16
     - 0 / 0 (2 edges short at first routes)
     - 0 / 0
     - 678,604 / 1,048,324
   * - ringlet-record-12a
     - final, sign-off (``532896d``)
     - +2.66 / +3.27 / +4.91 / +11.15
     - 0
     - +0.026 (removal, shift)
     - 0
     - 0
     - 677,470
   * - mac-record-12a
     - final, sign-off, gatesim 0 of 24
     - +0.51
     - 0
     - +0.136
     - 0
     - 0
     - 1,045,107
   * - ringlet-record-12b
     - final, sign-off (``f769c8d``)
     - +2.47 / +3.57 / +4.92 / +10.80
     - 0
     - +0.059 (shift)
     - 0
     - 0
     - 679,099
   * - mac-record-12b
     - final, sign-off, electrical failed, stopped
     - +0.39
     - 0
     - not recorded
     - 0
     - 0
     - 1,046,969
   * - ringlet-record-12
     - final, sign-off (``e5360ac``)
     - +2.38 / +3.57 / +4.92 / +10.78
     - 0
     - +0.059 (shift)
     - 0
     - 0
     - 680,124
   * - mac-record-12
     - final, sign-off (``e5360ac``)
     - +0.56
     - 0
     - +0.111
     - 0
     - 0
     - 1,048,257
   * - ringlet-signoff-12, mac-signoff-12
     - sign-off, clean clone, judged against the record
     - as ringlet-record-12, mac-record-12
     - 0
     - as ringlet-record-12, mac-record-12
     - 0
     - 0
     - as the record runs
   * - flat-12w, flat-12
     - flat timing
     - +0.26
     - 0
     - +0.110
     - not run
     - not run
     - not run

Top hold before ``mac-cts1`` is with ideal clocks into the SRAM data pins,
which the clock tree stage repairs. The top's overflow is the global
placement figure up to ``mac-cts1``. From ``mac-final-1`` on it is the
global router's count of edges over capacity, and the DRC count is the
detailed router's, both from the route run before each final run. The
partition's "0" after routing is the global router's overflow in tracks.
Run ringlet-r22 is synthesis alone, with 31,314 cells. Run bench-seed-sweep
is the own benches' tests over seeds 1 to 30 on the release 1.1 RTL, and run
restart-edge the top benches against the derived restart edges, and run
reset-bench-copy-boundary the reset bench against the power-on copy
boundary, all with no layout.

Records:

* ``ringlet-synthesis.rst``: the partition's cell counts as the RTL landed
* ``ringlet-first-placement.rst``: ringlet-r1 and ringlet-r2
* ``ringlet-floorplan-checks.rst``: ringlet-r3, r4, r5, r8, r9 and r12
* ``ringlet-first-route.rst``: ringlet-r6
* ``ringlet-outline.rst``: ringlet-r7, r10, r13 to r16, r18, r19 and r21
* ``ringlet-signoff-layout.rst``: sign-off on ringlet-r6, r11, r17 and r20
* ``mac-synthesis.rst``: mac-synth
* ``mac-first-placement.rst``: mac-floorplan, mac-global1 to mac-global3
* ``mac-power-grid.rst``: mac-global4 and mac-global5
* ``mac-partition-views.rst``: mac-global6, mac-place1 to mac-place3
* ``mac-clock-tree.rst``: mac-cts1
* ``model-crossing.rst``: the protocol models, runs model-first and
  model-final
* ``bench-random-start.rst``: the testbench from random start states and
  the mutant flow's reading of the RTL
* ``bench-region-a.rst``: A0 held behind A1 in region A
* ``rtl-credit-grant.rst``: add credits granted by the partition
* ``rtl-rate-width.rst``: the choice of ``RATE_WIDTH``
* ``ringlet-signoff-full.rst``: ringlet-r22 to ringlet-r26 and the
  partition's whole sign-off run ringlet-signoff-full
* ``mac-signoff-full.rst``: mac-final-1 to mac-final-3 and the top's whole
  sign-off run mac-signoff-full, with its crossings and levels runs
* ``mac-tx-skew.rst``: mac-final-4a to mac-final-4c, the ``tx_clk`` trim
* ``mac-final-4.rst``: the FIFO clock gates, mac-final-4d, mac-final-4e and
  mac-final-4
* ``verif-mutants.rst``: the mutant and coverage round of the bench
* ``checks-flat.rst``: flat timing, reset domains, clock targets, scan
  shift and four-state runs on the sign-off databases
* ``signoff-final.rst``: the whole sign-off runs of both levels on one
  commit (ringlet-signoff-final and mac-signoff-final), with the project's
  own checks on them (flat-final, scan-final, check-floorplan)
* ``closure.rst``: ringlet-closure and mac-closure, built by ``make signoff``
  in a clean clone of ``d1b4087``, with their whole sign-off runs
  (ringlet-signoff-closure, mac-signoff-closure) and the project's own
  checks; and the release runs from a clean clone of ``0848445``, which
  rebuilt the same layouts: ringlet-signoff-release, mac-signoff-release,
  the own checks flat-release and mac-restart-release, the hand-off, and the
  release bars ringlet-release-bars and mac-release-bars; and the release
  1.0.1 runs from a clean clone of ``3bcd0d4``, with the same layouts:
  ringlet-signoff-101, mac-signoff-101, flat-101, mac-restart-101, the
  hand-off, ringlet-release-bars-101 and mac-release-bars-101
* ``handoff-parasitics.rst``: the top's setup slack on the hand-off and
  sign-off SPEF files, the cause of the 0.206 ns between them and the
  hand-off extraction that now matches sign-off (run handoff-parasitics)
* ``verif-ringlet-bench.rst``: the boundary bench as the partition's own
  bench, runs ringlet-boundary-alone to ringlet-own-final
* ``verif-mutants.rst`` also holds the fifth round (the partner-rate
  crossing, runs partner-edge and partner_rate), the own bench's moved
  catches (mac-bench-own-release) and the proofs of the top survivors
  (``make mutant-proofs``, ``verif/formal/mutant19``)
* ``ringlet-placement-11.rst``: pins from release 1.0.1's order and spare
  cells on the 1.0.1 RTL (ringlet-spares-101), and the release 1.1 outline,
  ringlet-place-11a, ringlet-place-11 and ringlet-cts-11, and the frozen
  RTL's ringlet-place-11b and ringlet-cts-11b
* ``mac-placement-11.rst``: the same for the top (mac-spares-101) and the
  release 1.1 top, mac-place-11a and mac-place-11, with the partition's
  placement and clock-tree views, and the frozen RTL's mac-place-11b and the
  early sign-off of both levels (ringlet-early-11, mac-early-11)
* ``synthesis-11.rst``: cells by unit at release 1.1's synthesis,
  ringlet-size-11 and mac-size-11
* ``model-regions.rst``: the Murphi models at four add regions and their
  negative controls
* ``release-11-freeze.rst``: the runs at release 1.1's RTL freeze
  (ringlet-cm-11, mac-cm-11, the size, placement and early runs), with the
  mutant survivors
* ``mac-bench-time.rst``: the top bench's time, where it went and the
  change that took the twelve runs from 42.8 s to 19.6 s as the sign-off
  counts them (mac-bench-before, mac-bench-after, mac-bench-final,
  mac-bench-seq, mac-cov-before, mac-cov-after)
* ``bench-seed-sweep.rst``: bench-seed-sweep, every listed test of both own
  benches and of the two extra benches with seeds 1 to 30, the three bench
  fixes it led to, the two design faults it found and a restart edge
  outside the specification's measured range
* ``restart-edge.rst``: restart-edge, the out-of-service release edge
  derived from its steps, and the benches checking the derived range
* ``reset-bench-copy-boundary.rst``: reset-bench-copy-boundary, the reset
  bench's power-on copy boundary moved to the specification's, and the first
  add credits after power-on and a restart derived and measured
* ``release-11-layout.rst``: release 1.1's layout from the placed
  databases to routing, the route trials (ringlet-route-trial-11,
  mac-route-trial-11, 11b, 11c), the ECO stage and its margins (layout-11a,
  11c, 11d, 11e), and the whole runs before the release (ringlet-signoff-11a
  and mac-signoff-11a on ``6550aeb``, ringlet-signoff-w11 and mac-signoff-w11
  on ``1b0a528``) with the ``tx_clk`` trim and the restart frame that they
  led to
* ``ringlet-mutants-11.rst``: the partition's mutant survivors on the
  release 1.1 RTL after the fixes of the freeze
* ``signoff-11.rst``: release 1.1's runs in one clean clone of ``1b0a528``
  (ringlet-signoff-11, mac-signoff-11, flat-11, ringlet-release-11,
  mac-release-11, handoff-11, spares-11, mac-restart-11), with excerpts
* ``power-breakdown-11.rst``: release 1.1's power by group and by register
  bank (ringlet-power-11, mac-power-11, power-breakdown-11)
* ``gating-trial-tree.rst``: the clock trees with the first gated units
  (ringlet-trial-tree, mac-trial-tree)
* ``mutants-first-gated-12.rst``: the mutants on the first gated units
  (ringlet-mutants-12a, mac-mutants-12a)
* ``release-12-freeze.rst``: release 1.2 at its RTL freeze: benches,
  mutants (ringlet-mutants-12, mac-mutants-12), logic checks, the outlines
  derived again (ringlet-place-11b, ringlet-place-12, mac-place-12), the
  power estimate and the trial route (trial-route-12), and the bench time
* ``mac-mutants-11.rst``: the top's mutant survivors on the release 1.1 RTL,
  the out-of-service stimulus that catches mutant 8 (26 of 30, from 25) and
  the reason mutant 28 changes no output (mac-mut-11c, mac-mut-a0,
  mac-mut-a0-final, mac-bench-a0-before, mac-bench-a0-after,
  ringlet-bench-a0, mut8-hand)
* ``signoff-12.rst``: release 1.2 from its first routed layouts to the
  runs that sign it off: the ring-port budgets (ring-budget-12), the record
  step (record-step-12), the top's gate-level failure from random starts
  and the clock-gate fix (ringlet-record-12a, mac-record-12a,
  rtl-random-before, rtl-random-after), the via resistance of the flow's
  extraction (ringlet-record-12b, mac-record-12b, mac-elec-12), the
  recorded runs (ringlet-record-12, mac-record-12) and the judging runs in
  a clean clone (ringlet-signoff-12, mac-signoff-12, flat-12), with the
  own checks (flat-12w)

The release 1.1 sign-off rows give the final stage's setup by clock from
the flow's extraction (partition ``core_clk`` / ``tx_clk`` / ``rx_clk`` /
``ring_clk``, top ``core_clk``), and hold from sign-off. The partition's
worst hold figure in sign-off is a removal check in shift mode. Overflow and
DRC are those of the route stage. Run mac-signoff-11a's top figures were not
kept; its layout was lost with its machine. The release 1.2 record rows
follow the same rule; the flow's extraction of ringlet-record-12a, 12b
and mac-record-12a, 12b used a tenth of the kit's via resistance (fixed
in ``e5360ac``), and the top's sign-off setup of mac-record-12 is
+0.266 ns against the flow's +0.56 ns. Area is the sign-off's cell area
for the partition and the flow's for the top.

Not yet done: the kit's density deck.
