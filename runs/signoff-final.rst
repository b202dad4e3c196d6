===========================
Whole sign-off, both levels
===========================

Both levels were signed off whole on the layouts, RTL, bench and
configuration of commit ``82c68d8``: the partition first (run
ringlet-signoff-final, 26 minutes), then the top (run mac-signoff-final,
about 50 minutes). The partition's
layout is ringlet-r26, rebuilt from synthesis with the present flow to the
same DEF, and the top's is mac-final-4. Each run wrote its record rows
(``--record``) into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN rpr_ringlet (not signed off): 27 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN rpr_mac (not signed off): 28 passed; open: mutants, levels;
     not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rpr_ringlet``
     - ``rpr_mac``
   * - setup / hold, worst mode and corner
     - +2.000 / +0.042 ns
     - +0.283 / +0.088 ns
   * - static IR drop, VDD / VSS (limit)
     - 0.063% / 0.052% (2.0%)
     - 0.265% / 0.255% (1.0%)
   * - power, workload run, typical corner
     - 29.27 mW
     - 163.15 mW, with each partition at 29.27 mW
   * - DRC, 862 rules / LVS
     - pass / pass
     - pass / pass, partitions and SRAMs as black boxes
   * - logic cells (limit)
     - 28,822 (48,000)
     - 37,512 (39,000)
   * - coverage, lines / branches
     - 97.09% / 94.26%
     - 97.35% / 94.72%
   * - mutants, all modules / control (bars 26 and 14)
     - 24 / 16 of 30 and 20
     - 22 / 17 of 30 and 20

Both runs leave the mutant check open. ``runs/verif-mutants.rst`` gives
each survivor and its reason. The top's check of levels stays open because
the partition's own run says OPEN, not PASS:

.. code-block:: text

   OPEN  levels       0 of 1 items passed
           fail rpr_ringlet: build/signoff/rpr_ringlet/report.json says OPEN

The top's LVS and DRC take the partition as clean from that same report,
whose LVS and DRC passed on the same GDS. Neither run checked density.

Earlier pairs of runs
=====================

A pair on commit ``cf2cad2`` (ringlet-signoff-5 and mac-signoff-5) gave the
same results on the same layouts, except that the top caught 21 of 30
mutants. Its draw had a survivor in the egress FIFO that no run reached,
which a new check in ``copy_burst`` now catches (``verif-mutants.rst``).

A first pair on commit ``979c28d`` (ringlet-signoff-4 and mac-signoff-4)
found three faults of our own making, none in the layout.

* The top's IR check stopped because its feed points still followed the
  die of mac-final-3, 45 um taller (``power.sources ... lies on no wire of
  VDD``). ``scripts/feed_points.py`` now writes them from the routed DEF
  (``make feed-points``).
* The top's LVS found no proof that the partition was clean, since the
  configuration still named the report of an earlier partition run. It now
  names the folder of ``make signoff``.
* A change to the tool layer's make include, an input of every layout stage,
  rebuilt both levels while the partition's run was reading them. The new
  DEFs equal the old ones, but we repeated both runs. While the two top runs
  overlapped, the kernel stopped one DRC deck for want of memory (``klayout
  exited with -9``), so a top run must run alone.

Own checks on these runs
========================

The project's own checks ran on the two runs' netlists and parasitics (runs
flat-final, scan-final and the floorplan checks), all passing. They gave the
same figures on the runs of ``cf2cad2`` and ``82c68d8``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - flat timing, both modes, slow and fast
     - setup +0.280 ns (``core_clk``, slow), hold +0.070 ns (``tx_clk``,
       fast), shift setup +14.55 ns and hold +0.070 ns
   * - recovery and removal, 15 reset domains
     - worst recovery +1.819 ns (top core, slow), removal +0.224 ns (top
       transmit, fast)
   * - clock skew / insertion, slow
     - ``core_clk`` 0.53 / 2.53 ns, receive clocks 0.04 / 0.76 ns,
       ``tx_clk`` 0.36 / 2.18 ns
   * - scan shift
     - 4 of 4 partition chains and 20 of 20 top chains intact
   * - four-state run after reset
     - 13 partition and 28 top outputs known, on RTL and netlist
   * - clock stop and restart (bench ``+test=clock_stop +seed=3`` in
       mac-signoff-final)
     - 261 frames checked on the wire and 31 at ``m_axis``, none lost or
       duplicated on the running ringlets, 27 lost on stopped ringlets where
       a reset or restart allows it. Each restarted ringlet forwards a
       1616-byte frame that reaches its pins exactly 512 periods after the
       restart.
   * - partition floorplan (routed)
     - utilization 53.7% against 52% +- 2%
   * - top floorplan (routed)
     - channels 37.96 um, side margins 37.44 and 37.92 um, orientations
       R0, MY, R0, MY, SRAM rows R0 and MX, every pin on its side

The bad inputs of the floorplan checks, the flat timing and the clock
targets are still refused. The top floorplan check is new in this round and
was seen to fail on a changed copy of the layout
(``make check-floorplan-rpr_mac-bad``).
