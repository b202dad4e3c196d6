==============
Top bench time
==============

The top's own bench (``rpr_mac_tb``) has twelve listed runs, 2,693 us of
simulated time in all. The sign-off builds it once with Verilator
(``--timing``, C++ at ``-O1`` with four make jobs), starts all twelve runs at
once and adds up their CPU seconds as ``rtl_simulation_s``, which it asks to
stay under 40 s because gate-level and mutant runs repeat the list many
times. At the release 1.1 freeze the runs took 42.8 s by that count. They now
take 19.6 s. No simulated time was cut, and every check is unchanged.

Runs
====

* mac-bench-before and mac-bench-after: ``signoff run signoff/rpr_mac.toml
  --only bench`` on ``ec7821f`` and on the change, each with its own
  ``--out``.
* mac-bench-seq: the same two sign-off binaries run one after another with
  the sign-off's own command line, pinned to one core, before and after
  alternating run by run. Other jobs kept the machine busy throughout
  (``uptime`` load average 7.5 to 8.3 on 15 cores). The pinned core was idle
  when sampled beforehand. A second pass on a core that the other jobs also
  used gave 38.1 s and 15.4 s.
* mac-cov-before and mac-cov-after: ``signoff run signoff/rpr_mac.toml
  --only coverage`` on the same two commits.

Times are in seconds. The sign-off columns are each run's CPU time with all
twelve running together.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - run
     - simulated (us)
     - one after another, before
     - one after another, after
     - sign-off, before
     - sign-off, after
   * - ``+test=workload +seed=1``
     - 122
     - 1.53
     - 0.61
     - 1.66
     - 0.98
   * - ``+test=latency +seed=2``
     - 156
     - 1.95
     - 0.80
     - 2.13
     - 1.43
   * - ``+test=clock_stop +seed=3``
     - 171
     - 2.20
     - 0.88
     - 3.15
     - 1.47
   * - ``+test=resets +seed=4``
     - 244
     - 3.19
     - 1.25
     - 3.95
     - 1.78
   * - ``+test=fairness +seed=5``
     - 417
     - 5.35
     - 2.22
     - 6.48
     - 2.74
   * - ``+test=registers +seed=6``
     - 368
     - 4.63
     - 1.92
     - 6.13
     - 2.11
   * - ``+test=errors +seed=7``
     - 249
     - 3.26
     - 1.34
     - 3.62
     - 2.30
   * - ``+test=lengths +seed=8``
     - 152
     - 1.95
     - 0.78
     - 2.44
     - 0.91
   * - ``+test=oos +seed=4``
     - 177
     - 2.28
     - 0.92
     - 3.30
     - 1.44
   * - ``+test=copy_burst +seed=10``
     - 219
     - 2.72
     - 1.25
     - 3.42
     - 1.80
   * - ``+test=resets +seed=10 +short_por_n``
     - 242
     - 3.67
     - 1.24
     - 4.02
     - 1.43
   * - ``+test=oos +seed=18``
     - 176
     - 2.42
     - 0.93
     - 2.54
     - 1.18
   * - all twelve
     - 2,693
     - 35.1
     - 14.1
     - 42.8
     - 19.6

The freeze record's 49 s one after another was not reproduced. By the
method of the release 1.0 closure (sign-off binaries, one after another)
the bench took 35.1 s here, and release 1.0.1's bench took 29.3 s, close to
the 29.7 s recorded at its closure.

Where the time went
===================

We sampled the ``fairness`` run, the longest, with ``perf``. Before the
change the simulator spent 62% of its time testing event triggers and waking
their waiting processes (``VlTriggerScheduler::resume`` and
``moveToResumeQueue``, the generated ``eval_triggers`` and
``timing_resume``), 16% in the design, 12% in the generated evaluation
passes, 7% in the bench's own processes and under 2% in the scoreboard,
strings and queues.

The build had 422 triggers, and 276 of them were ``ring_completed > id``.
Verilator inlines ``ring_send`` into each of its callers (``reg_read``,
``reg_write``, ``expect_status`` and the rest), each copy with its own
``id``, so every call site made an event of its own. Every scheduler pass
computes every trigger and touches the queue of each of the 310 trigger
schedulers, whether a process waits on it or not. With seven free-running
clocks of independent phase there are about 1,170 time steps in each
simulated microsecond, so this cost was paid all the time, although the
register ring is idle for most of every run.

The bench's per-cycle work was not the cause. It has no covergroup, its
``$display`` and ``$sformatf`` calls run only on failures, under ``+trace``
and for summary lines, and the scoreboard, strings and queues took 1 to 2%
before and after. We shortened
no wait or drain, because the bench came well under 40 s without it.

Release 1.0.1's bench has the same wait, with 254 copies and 395 triggers.
Built and run the same way it took 29.3 s, and 11.0 s with the same change.
Per simulated microsecond the four-region design is about 25% slower (5.25
against 4.19 ms), but in both releases the triggers were the larger part.

What changed
============

``ring_send`` now waits with ``while (ring_completed <= id)
@(ring_completed);``, which gives every copy the same event. The build has
147 triggers and 35 trigger schedulers. All twelve logs, and the logs of
both ``partner_rate`` runs (a bench entry of their own in the sign-off
configuration), are identical line for line before and after, apart from the
simulator's closing report, with the same end times and figures (``bench_a0_committed_permille`` 1205,
``bench_classa_latency_cycles`` 24). After the change the profile is 33%
design, 25% evaluation passes, 21% triggers and 13% bench processes.

Build and run in the sign-off
=============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part of the bench check
     - mac-bench-before
     - mac-bench-after
   * - Verilator
     - 6.4 s
     - 5.8 s
   * - C++ compile
     - 30.5 s
     - 33.4 s
   * - twelve runs at once, wall
     - 7.3 s
     - 3.4 s
   * - the runs' CPU, ``rtl_simulation_s``
     - 42.8 s
     - 19.6 s
   * - whole check
     - 46 s
     - 44 s

The build now takes most of the bench check, but it happens once, and the
runs are what gate-level and mutant checks repeat.

Checks
======

* mac-bench-after passes 21 of 21 items with no note on time::

    PASS  bench        21 of 21 items passed, 44 s

  A repeat on ``44d72c0`` (mac-bench-final, load average 5.8) passed
  again, with 15.6 s of runs in a 34 s check.

* mac-cov-before and mac-cov-after give the same coverage and the same list
  of uncovered points: lines 97.494% (2,451 of 2,514), branches 95.044%
  (1,074 of 1,130).
* ``+test=partner_rate`` with seeds 1 and 2 pass (0.96 s and 0.89 s, from
  2.39 s and 2.29 s), and ``+test=oos +seed=4`` passes in the project's own
  simulator (``make build/checks/restart/oos-4.log``).

Not run: the mutant and gate-level checks, the reset bench
(``rpr_mac_reset_tb``), whose file did not change, and the whole sign-off.
Waits on ``rx_clk[n]`` in the out-of-service, clock-stop and loss-of-signal
tasks still make nine triggers, one per inlined copy. They cost little and
were left as they are.
