=====================================
Reset bench: power-on copy boundary
=====================================

The copy path inside the partition is one receive clock longer since
``cc736ad``, so after power-on a copied frame one receive edge earlier now
reaches ``m_axis``. The interface specification ("Reset release of the
block", power-on table) gives byte 0 at receive edge 43 or later (boundary
41 to 43) and edge 40 or earlier dropped without a count. The reset bench's
``power_on`` test still searched between edges 41 and 44, so the listed runs
``+test=power_on +seed=2`` and ``+seed=3`` failed. We moved the search to
start from edges 40 and 43, as the row gives. Every other check of the test
is unchanged. The RTL is that of ``1f92c6f`` and was not changed.

We also derived the first ``add_credit`` grant after power-on and after an
out-of-service restart from the specification's steps, and measured it with
a print in a scratch copy of the reset bench. Both rows of the specification
hold, and the specification was not changed.

Copy boundary
=============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``power_on``
     - before
     - after
   * - copied frame, dropped / delivered edges tried first
     - 41 / 44
     - 40 / 43
   * - seeds 1 to 30, simulator
     - 6 pass, 24 fail (2 and 3 among them)
     - 30 pass
   * - listed seeds 1 to 3, Verilator
     - not run
     - 3 pass

The boundary the halving found over the 420 settings of seeds 1 to 30 was
edge 41 in 41 settings, 42 in 297 and 43 in 82 (simulator), and 41, 42 and
43 in 41, 294 and 85 settings in Verilator. The failing line before the
change, seed 2::

   BENCH FAIL r2_rxd: a frame with byte 0 at receive edge 41 after por_n reached m_axis (at 252848.1 ns, test power_on)

To see the changed check fail the other way, a scratch copy with the search
one edge later (39 and 42) failed all 30 seeds, for example::

   BENCH FAIL r3_rxd: a copied frame with byte 0 at receive edge 42 after por_n did not reach m_axis

First add credits
=================

Every partition request is released at core edge R. The partition's
transmit reset ends at the second transmit edge after R, and the transmit
side of each staging link leaves DOWN four transmit edges later, at the
sixth transmit edge after R. The core side sees that through its two-flop
synchronizer and one more clock to confirm the state, so it runs from c + 3,
with c the first core edge after that transmit edge. The grant counter is
loaded at c + 4 and the first pulse comes after core edge c + 5. The
transmit reset synchronized into the core clock is released after core edge
R + 3 or R + 4 and does not delay that pulse.

The sixth transmit edge after R comes 64.3 to 77.2 ns after it, so c is
R + 8 when the first transmit edge after R comes at most 5.26 ns after it
and R + 9 otherwise. The first pulse is thus after core edge R + 13 or
R + 14. The transmit report that sets R is itself a transmit edge, so the
first transmit edge after R lies 3.80 to 12.50 ns after it, and the short
case goes with the later R. Over a grid of 2000 transmit phases for each G
the out-of-service restart gives R = 126 with 140, R = 127 with 140 or 141,
R = 128 with 141 or 142 and R = 129 with 142. The power-on steps at a
8.695 ns core clock give R = 30 with 44, R = 31 with 44 or 45 and R = 32
with 45 or 46. The rows "first pulse, 1111, after core edge 140 to 142" and
"grant their first add credits after core edge 44 to 46" are therefore
right. Run restart-edge's note that the pulse was 14 edges after R in every
measured phase, and might be one edge short with R at 129, does not hold.
It is R + 13 in about a sixth of the phases.

.. list-table:: First ``add_credit`` 1111 in the reset bench, seeds 1 to 30, simulator
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - test
     - R
     - pulse after
     - count
     - first transmit edge after R
   * - ``power_on``
     - 30
     - 44
     - 40
     - 11.33 to 12.45 ns
   * - 
     - 31
     - 44
     - 80
     - 3.97 to 5.18 ns
   * - 
     - 31
     - 45
     - 904
     - 5.33 to 12.47 ns
   * - 
     - 32
     - 45
     - 212
     - 3.82 to 5.26 ns
   * - 
     - 32
     - 46
     - 444
     - 5.37 to 11.02 ns
   * - ``oos_restart``
     - 126
     - 140
     - 41
     - 9.47 to 12.39 ns
   * - 
     - 127
     - 140
     - 19
     - 3.87 to 5.15 ns
   * - 
     - 127
     - 141
     - 107
     - 5.45 to 12.45 ns
   * - 
     - 128
     - 141
     - 11
     - 3.83 to 4.60 ns
   * - 
     - 128
     - 142
     - 2
     - 5.71 to 10.60 ns

The ``power_on`` counts are per ringlet, and the four ringlets of a release
share its phases. Every measured pair lies in the derived set, and R = 129
did not come up. No bench checks either ``add_credit`` row.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - run
     - simulator
     - result
   * - ``make bench-sweep SWEEP_CONFIG=signoff/rpr_mac.toml
       SWEEP_TOP=rpr_mac_reset_tb SWEEP_CORES=11-14``, every listed test,
       seeds 1 to 30
     - the simulator
     - 210 of 210 pass, 2 min 15 s
   * - ``power_on`` seeds 1 to 30, bench before the change
     - the simulator
     - 24 fail, as above
   * - ``power_on`` seeds 1 to 30, search one edge later
     - the simulator
     - 30 fail, as above
   * - ``signoff run signoff/rpr_mac.toml --only bench --out build/so-bench``
     - Verilator
     - 21 of 21 items pass (the own bench's 12 runs)
   * - reset bench built as the bench check builds it, its 12 listed runs
     - Verilator
     - 12 of 12 pass
   * - ``power_on`` seeds 1 to 30 on that build
     - Verilator
     - 30 pass
   * - scratch print of the first grant, ``power_on`` and ``oos_restart``,
       seeds 1 to 30
     - the simulator
     - 60 pass, edges as tabled

Not checked
===========

The sign-off bench check runs only the own bench, and its report has no item
for the two extra benches. The reset bench was therefore built by hand with
the check's Verilator command (its models file, ``rpr_mac_reset_tb`` as top,
without sign-off's clock probe) and run with the check's run line, so the
clock and reset items were not judged for it. The old bench was not run in
Verilator. The first grant was measured in the reset bench alone, not in the
top's own bench, and the derivation assumes the RTL's zero-delay crossings,
without a synchronizer taking an extra clock.
