=====================
The partition's bench
=====================

At ``--release`` only the design's own bench counts. For ``rpr_ringlet``
that was the top's bench seen at ``dut.u_ringlet0``, which catches 24 of 30
mutants and 16 of 20 in control logic (ringlet-release-bars, bars 26 and 14).
We made the boundary bench the partition's own bench and gave it the one
check of the fairness bench that it lacked. All runs below are on the RTL of
release 1.0 (commit ``0848445``, unchanged) and draw the same mutants as the
release run, with the same texts in ``mutants.csv``.

Which bench
===========

The partition is handed on as its own views, so the bench that treats it as
the design under test is its natural own bench. The boundary bench was
written from the interface specification and checks every output in every
cycle. The top's bench sees the partition through ``rpr_mac`` only. It
cannot see, for example, a wrong ``fair_adv_rate`` between pulses, because
the top takes the rate with its valid alone (the top's survivor 30).

We first ran the boundary bench alone, with a scratch configuration under
``build/`` (run ringlet-boundary-alone, ``--only design,bench,mutants``,
6.5 minutes). It already met both bars:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - own bench
     - all
     - control
     - run
   * - top's bench at ``dut.u_ringlet0``
     - 24 of 30
     - 16 of 20
     - ringlet-release-bars
   * - boundary bench, as it stood
     - 27 of 30
     - 18 of 20
     - ringlet-boundary-alone
   * - boundary bench with the add-limit edge
     - 27 of 30
     - 19 of 20
     - ringlet-own-bench-2
   * - all benches, as it stood
     - 27 of 30
     - 19 of 20
     - ringlet-own-bench-1

Survivors of the boundary bench alone were 14, 21 and 28, which no bench
catches, and in control logic 109, which no bench catches, and 96, which only
the fairness bench's ``reenable`` run caught.

The top's bench cannot be given as an extra bench at the partition's
instance. ``signoff validate`` on a configuration with ``instance`` in an
``[[extra_bench]]`` answers::

   SIGNOFF ERROR: unknown setting extra_bench[].instance (did you mean extra_bench[].inc?)

Without ``instance`` the sign-off takes it (``rpr_mac_tb`` with the top's
RTL among its files). It builds and runs it for the mutant check, with the
mutated partition in all four places, and for coverage (runs
ringlet-topbench-extra and ringlet-own-bench-1, where its twelve runs passed
unmutated). So both other benches stay as extra benches.

Control 96
==========

Control 96 inverts bit 2 of ``limit_count_q`` on its increment, so the count
behind the add limit runs up to four bytes off between loads. Only a start
judged at the exact count where the limit closes shows it. The fairness
bench does this against its reference model. We moved that check into the
boundary bench's ``fairness`` runs as a last phase: a transmit reset clears
the add rate, the grid of aging ticks is taken from ``fair_adv_valid``, a
rate of 0x3000 is received, and for 14 intervals class C adds are offered
one at a time with lengths aimed to end at the limit or up to two bytes past
it. Each start at least 103 clocks into an interval is judged against the
plan's rule, the add rate aged with the class C bytes on txd up to t - 3. No
counted byte may come within eight clocks of a tick, and the phase fails if
fewer than 28 starts are judged or fewer than 7 frames are held at the limit.
With seeds 1 to 20 the phase passed on the RTL every time it was reached,
with 45 to 56 starts judged and 8 to 13 frames held. Seed 11 does not reach
it: its class C share at 0x2000 is 0.1477 against the range 0.148 to 0.154,
earlier in the run, on the bench before this change as well.

Seen to fail: rebuilt against the release's ``mutated.v`` and run with
``+signoff_mutant=96``, and in ringlet-own-bench-2 itself::

   BENCH FAIL class C add started 845 clocks into interval 1 with 751 bytes counted,
   the add limit closes at 750 (allowed 3000, add rate 000000) (at 1247007.8 ns, test fairness, seed 6)

The transmit reset exposed a false alarm in the existing interval check of
``fair_adv_valid``. A rate sent just before a transmit reset can leave the
core-side FIFO after it, and that pulse was taken as the start of an
interval (seed 2: "fair_adv_valid 1843 core clocks after the last"). A pulse
while the transmit domain is in reset now starts no interval.

The moved check costs about 0.2 s of simulation in each ``fairness`` run, so
no stimulus was shortened. The fairness bench keeps all its checks.

``fair_adv_rate`` between pulses
================================

The boundary bench already held ``fair_adv_rate`` to its last value while
``fair_adv_valid`` is low, and to 0 in and after a core reset. That is what
the top's survivor 30 breaks. The plan now says so under "Fairness". Seen to
fail on a local copy of ``rlt_fair_cross`` (not committed) whose hold path
inverts bit 3 of ``fair_adv_rate_q``::

   BENCH FAIL fair_adv_rate 0008 at rest, expected 0000 (at 418.3 ns, test fairness, seed 6)

The partition's draw has no mutant on that hold path (19 is bit 0 stuck at 0,
caught by the value check). The top's survivor 30 stays a survivor at the
top, because the partition's benches do not count there.

Gate level
==========

With ``build/rpr_ringlet`` linked to the release build,
``--only gatesim,power`` first failed (run ringlet-own-gates-1):

* every final-netlist run, from every start: ``BENCH FAIL scan_out 0001,
  expected 0``. After stitching, ``scan_out[0]`` is the last flop of the
  receive chain (``u_ring_node.u_rx_load.u_answer_rst.stage2_q``), which
  rises after the ring reset. The bench had checked the RTL's tie to 0,
  which the interface specification also gave as the value at rest. The
  synthesized netlist passed.
* power: ``power.workload`` named the run by its plusargs with a space. It
  must be the run's name, ``test=traffic,seed=1``.

The check of ``scan_out`` now holds each bit to changes at a rising edge of
its chain's clock or at a falling reset, which is true of the RTL and the
stitched netlist. The interface specification says so. Seen to fail on a
local copy of ``rpr_ringlet`` with ``scan_out[0]`` driven from
``fair_adv_valid``::

   BENCH FAIL scan_out[0] changed to 1 between edges of its chain's clock (at 13388.7 ns, test traffic, seed 1)

A mutant of the RTL's constant tie itself would no longer be caught. The
current draw has none.

Run ringlet-own-gates then passed:

.. code-block:: text

   PASS  power        6 of 6 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 636 s
   figures: power_mw=29.363

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - run
     - workload
     - simulated
     - power
   * - ringlet-signoff-release
     - top's ``test=workload,seed=1`` at ``u_ringlet0``
     - 122.0 us
     - 29.43 mW
   * - ringlet-own-gates
     - ``test=traffic,seed=1``
     - 460.6 us
     - 29.36 mW

Both are at the typical corner in mode ``func``. Of the 29.36 mW, 8.09 mW is
clock power (8.09 mW before) and 19.66 mW sequential (20.73 mW before).

Final bench
===========

Run ringlet-own-final (``--only design,bench,coverage,mutants``, 14
minutes) on the committed configuration:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 477 s
           note: lines: 97.7% by the design's own bench alone, which is what binds at a release
           note: branches: 95.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 852 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The boundary bench alone catches 27 of 30 and 19 of 20, all three benches
together the same. The survivors are 14, 21, 28 and control 109, as in the
release run, and control 96 is caught by ``+test=fairness +seed=6``. All
benches reach 97.8% of the lines and 95.4% of the branches. The twelve runs
took 6.8 s in the bench check and 6.6 s one after another on their own
(fairness runs 0.96 and 0.98 s, 0.79 and 0.77 s before the moved check).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - run
     - ``--out``
     - what
   * - ringlet-boundary-alone
     - ``build/m-boundary``
     - boundary bench as the only bench, as it stood
   * - ringlet-topbench-extra
     - ``build/s-topextra``, ``build/c-topextra``
     - the top's bench as an extra bench, bench and coverage
   * - ringlet-own-bench-1
     - ``build/m-own``
     - committed configuration, boundary bench as it stood
   * - ringlet-own-bench-2
     - ``build/m-own2``
     - with the add-limit edge
   * - ringlet-own-gates-1
     - ``build/gs-check-1``
     - gatesim and power, failed as above
   * - ringlet-own-gates
     - ``build/gs-check``
     - gatesim and power on the final bench
   * - ringlet-own-final
     - ``build/m-final``
     - bench, coverage and mutants on the final bench

Not run here: the other sign-off checks, which this change does not touch,
and ``--release``. The top's configuration is unchanged, and its mutant
check, in which the partition's benches do not count, stays at 25 of 30.
