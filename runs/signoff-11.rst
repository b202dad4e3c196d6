=====================================
Release 1.1 sign-off and release runs
=====================================

All runs below were made in one clean clone of commit ``1b0a528`` on
2026-12-23, with ``build/`` empty at the start and the thread count fixed
at four: ``make signoff`` (the flow of both levels from the RTL to GDS,
then the whole sign-off of each level, the partition first with
``--record``, then the project's own checks), then ``make handoff``,
``make spare-counts`` and one ``signoff run --release`` on each level,
each with its own output. The excerpts are copied from the runs' output.

Runs: ringlet-signoff-11 and mac-signoff-11 (``build/signoff/``), flat-11
(the own checks in ``build/checks/``), ringlet-release-11 and
mac-release-11 (``build/release/``), handoff-11 (``build/handoff/``),
spares-11 (``make spare-counts``), mac-restart-11 (the two restart runs of
the reset results). The layout of both levels is the same as the work
tree's runs of the same commit (ringlet-signoff-w11, mac-signoff-w11): the
top's final DEF is identical byte for byte.

Verdicts
========

The whole runs first, then the release runs:

.. code-block:: text

   SIGNOFF PASS rpr_ringlet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rpr_mac: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rpr_ringlet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpr_mac: 31 passed; not applicable: frozen, rebuilt, faults

The whole runs have ``record`` not applicable, since ``--record`` wrote
their figures into ``runs/signoff.csv``; the release runs compared against
those figures and passed ``record``.

Main figures
============

.. code-block:: text

   figures: bench_a0_committed_permille=1184 synth_cells=33616 
   die_area_um2=1.7712e+06 core_area_um2=1.7359e+06 cell_area_um2=7.386e+05 
   wire_length_um=1.8461e+06 power_mw=31.528 period_ns=8.695 
   setup_slack_ns=2.462 hold_slack_ns=0.049876 timed_endpoints=35451 
   exceptions=12 excepted_endpoints=6270 max_delays_ns=85.555
   figures: bench_line_permille=1000 bench_client_burst_permille=1000 
   bench_classa_latency_cycles=24 bench_a0_committed_permille=1205 
   synth_cells=40107 die_area_um2=1.0628e+07 core_area_um2=1.0517e+07 
   cell_area_um2=1.0582e+06 wire_length_um=4.4871e+06 power_mw=170.94 
   period_ns=8.695 setup_slack_ns=0.60429 hold_slack_ns=0.13349 
   timed_endpoints=48275 exceptions=30 excepted_endpoints=10728 
   max_delays_ns=61.555

Worst slack by check, whole runs (ns, at least 0):

.. code-block:: text

   rpr_ringlet setup/func/slow   +2.7176  peer_rcv_valid to u_tx.u_fair_cross.u_peer_rcv.storage_q[3][15]
   rpr_ringlet recovery/func/slow +2.462  ring_rst_n to u_ring_node.u_tx_load.u_answer_rst.stage2_q
   rpr_ringlet hold/func/fast    +0.1189  add_region[1] to u_tx.u_add_stage.write_q[1]
   rpr_ringlet hold/shift/fast   +0.0528  oos_req to u_tx.u_sync_oos.stage1_q
   rpr_ringlet removal/shift/fast +0.0499 tx_rst_n to u_tx_reset.stage2_q
   rpr_mac     setup/func/slow   +0.6043  u_axis_in.rd_ptr_q[1] to g_add[2].u_add_buf.u_sram A_DIN[9]
   rpr_mac     hold/func/fast    +0.1335  u_axis_in.g_entry[25].entry_q[44] to g_entry[26].entry_q[17] SCD
   rpr_mac     removal/func/fast +0.2831  u_clkrst.u_ring_rst.stage2_q to u_regs.u_cfg_load.u_sync_ack.stage2_q

Static IR drop (limit 2% partition, 1% top), power on the sign-off workload:

.. code-block:: text

   rpr_ringlet drop/VDD 0.0555 %, drop/VSS 0.0452 %; power 31.53 mW (test=traffic,seed=1, typ)
   rpr_mac     drop/VDD 0.2657 %, drop/VSS 0.2653 %; power 170.9 mW (test=workload,seed=1, typ)

Mutants by the own bench (bars 26 of 30 and 14 of 20):

.. code-block:: text

   rpr_ringlet 27 of 30, 18 of 20; survivors 14, 20, 28, control 92, 108
   rpr_mac     26 of 30, 19 of 20; survivors 18, 25, 28, 30, control 108

Own checks (flat-11)
====================

Clock targets, flat from the block's ports, without derates:

.. code-block:: text

   clock      corner insertion (ns)  target skew (ns)  target  result
   core_clk   slow            2.340    5.10     0.370    0.70  pass
   core_clk   fast            1.020    5.10     0.190    0.70  report
   r0_rx_clk  slow            0.760    4.60     0.050    0.50  pass
   r0_rx_clk  fast            0.360    4.60     0.030    0.50  report
   r1_rx_clk  slow            0.760    4.60     0.050    0.50  pass
   r1_rx_clk  fast            0.360    4.60     0.030    0.50  report
   r2_rx_clk  slow            0.760    4.60     0.050    0.50  pass
   r2_rx_clk  fast            0.360    4.60     0.030    0.50  report
   r3_rx_clk  slow            0.750    4.60     0.050    0.50  pass
   r3_rx_clk  fast            0.350    4.60     0.030    0.50  report
   tx_clk     slow            2.280    4.60     0.440    0.50  pass
   tx_clk     fast            0.950    4.60     0.220    0.50  report
   

Flat timing, worst over all clocks (ns): func setup +0.600 (core_clk, slow),
hold +0.130 (core_clk, fast); shift hold +0.130. Recovery and removal of the
15 reset domains: worst recovery +1.782 (top_core, slow), worst removal
+0.284 (ring, fast). Scan shift: 4 of 4 chains at the partition and 20 of 20
at the top. Four-state reset run: every control output known after reset at
both levels, RTL and final netlist. Floorplan:

.. code-block:: text

   rpr_ringlet (placed, global.def): utilization 0.521, cell area 711101 um2, die 2725.0 x 650.0 um  FLOORPLAN PASS
   rpr_mac (final.def): channels 37.96, 37.96, 37.96 um; orientations N, FN, N, FN  FLOORPLAN PASS

The same partition check on the routed ``final.def``, run by hand in the
clone, read 0.541 against 0.52 +- 0.02 (FLOORPLAN FAIL by 0.001): the tree,
repair and ECO cells add 27,500 um² after placement. The floorplan target
binds the placed layout, which passes; the routed figure is listed as open.

Clock stop and restart (mac-restart-11): every row passes, the restarted
ringlet forwarding again within 512 periods (``doc/reset_results.rst``).

Hand-off and spares
===================

.. code-block:: text

   25 views listed in build/handoff/MANIFEST.txt (clean)
   commit  1b0a528da12164eeef79147976a01e3a0dd354f6 (clean)
   ABSTRACT PASS
   PIN ORDER PASS
   setup slow core_clk wns 0.6044 (hand-off SPEF and netlist, func SDC)

The first ``make handoff`` in the clone named the tree dirty, because
``--record`` had rewritten ``runs/signoff.csv``; that file was set back
and ``make handoff`` run again, which rewrote only the manifest.

``make spare-counts`` (run with ``HANDOFF=build/handoff`` on the make
command line, since the rule named no folder at ``1b0a528``; fixed in
``ec850c3``):

.. code-block:: text

   rpr_ringlet: receive, core, transmit and add 90 each, all 360 in layout, final, handoff and gds  spares: pass
   rpr_mac: south and north 240 each, all 480 in layout, final, handoff and gds  spares: pass
