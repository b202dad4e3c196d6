============================
Out-of-service restart edges
============================

The top's own bench failed ``+test=oos +seed=13`` in Verilator, with the
first ``s_axis_send`` rise after a restart at core edge 131 where the
interface specification ("Out-of-service restart") gave 128 to 130. Run
bench-seed-sweep traced it: every step kept to its own range, and the
specification's release range, measured over random phases, was one edge
short. We derived the release edge instead and let both top benches follow
it. The RTL was not changed.

Derivation
==========

The restart write's bit is taken at core edge 95 or 96, so the gates open at
core edge G, 96 or 97 (97 only when core edge 1 comes within 0.06 ns of ring
edge 0). The gate enable passes two ``tx_clk`` flops and 16 counted cycles,
so ``tx_ready_q`` rises 18 transmit periods after the first transmit edge
past G, 231.48 to 244.34 ns or 26.62 to 28.10 core periods later. It is
taken through two core flops, so R = k + 3 with k from G + 27 to G + 29,
and R runs from 126 to 129. The same rule after power-on, with every edge at
least 1 ns from the rise of ``por_n``, gives R from 21 to 23 at a 13 ns core
clock where the table had 22 or 23. A phase grid of 400 by 400 points
(outside the project) gave the same ends, with R = 129 in 82 of 160,000
phases.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - before
     - after
   * - out-of-service restart, release edge R
     - 126 to 128
     - 126 to 129
   * - ``s_axis_send`` first 1, and the first beat stored
     - after core edge 128 to 130
     - after core edge 128 to 131
   * - ``rcv_*`` unmasked (R + 65)
     - after core edge 191 to 193
     - after core edge 191 to 194
   * - power-on at a 13 ns ``core_clk``, R and ``s_axis_send``
     - 22 or 23, 24 or 25
     - 21 to 23, 23 to 25
   * - power-on, R above 20 in every phase
     - faster than 13.74 ns
     - faster than 13.73 ns

The other rows of the out-of-service, SOFT_RESET and power-on tables
(``add_credit``, the receive boundaries, the register answers) rest on the
partition's measured grant and load ranges or on the ring clock, and were
left as measured. The ``add_credit`` row of the out-of-service table (140
to 142) was 14 edges after R in every measured phase, so it may also be one
edge short when R is 129. It is not checked by either bench.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - run
     - simulator
     - result
   * - ``+test=oos +seed=13``, scratch configuration with this run alone
     - Verilator
     - pass, edges 128 to 131
   * - the same with the bench's upper bound at 130
     - Verilator
     - fail, as intended
   * - ``signoff run signoff/rpr_mac.toml --only bench``
     - Verilator
     - 12 of 12 runs pass
   * - ``oos``, seeds 1 to 30 (``make bench-sweep``)
     - the simulator
     - 30 pass, 240 restarts at 128 to 130
   * - restart logs ``oos-4`` and ``clock_stop-3``
     - the simulator
     - pass, RESTART lines read
   * - reset bench ``oos_restart``, seeds 1 to 10
     - the simulator
     - 10 pass, edges 128 to 130

The failing line of the narrowed bench::

   BENCH FAIL s_axis_send of ringlet 1 first 1 after the restart at core edge 131, expected 128 to 131 (at 141751.1 ns, test oos)

Not checked
===========

``make reset-results`` stops on the missing flat run and sign-off reports,
which this work tree does not hold. Its RESTART part was run alone on the
two restart logs and passed 16 rows. The reset bench's ``power_on`` test
failed 7 of seeds 1 to 10 in the simulator, the listed seeds 2 and 3 among
them, with or without this change and with the partition's transmit staging
before its last change::

   BENCH FAIL r2_rxd: a frame with byte 0 at receive edge 41 after por_n reached m_axis (at 252848.1 ns, test power_on)

That boundary is not among the edges derived here, and the failure stands
open. The reset bench was not run in Verilator.
