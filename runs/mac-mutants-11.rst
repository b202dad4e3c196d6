=========================
Top mutants, release 1.1
=========================

The sign-off's mutant check of the top on ``047c56b`` (run mac-mut-11c,
``--only mutants``) caught 25 of 30 drawn mutants over all modules and 19 of
20 in control logic with the own bench ``rpr_mac_tb``. That is one short of
the bar of 26. The survivors were 8, 18, 25, 28 and 30, and 108 in control
logic. We added stimulus to the two listed ``oos`` runs, so that mutant 8 is
now caught, and we show through the RTL that mutant 28 changes no output. The
RTL, the draw and the run list were not changed.

Mutant 8
========

The mutant inverts ``stage_valid[region] && head_sof`` in
``drop_descriptor`` of the add staging, in region 0 (class A0) of ringlet 2.
While ``stop`` is high it pops whatever data word is at the head of the
staging FIFO and sets ``skip_q``. A frame that is on the line with its words
still in the FIFO then loses the rest of them and ends with the abort code
within a few bytes. The interface specification ("Out of service") says
such a frame ends with the abort code only when its staged words run out,
so a short add frame that lay whole in the staging is sent to its end.

The ``oos`` test takes ringlet 2 out of service three times while A0 adds
are fed, but it stopped the feed before each cycle. The read of
ADD_DISCARDS_R2 ahead of the OOS_REQ write gave the queued adds time to
leave, so no A0 add was on ``r2_txd`` when ``stop`` rose. All three cycles
reported this, in both listed runs::

   ringlet 2 out of service: 0 add frames lost, 0 counted, 0 frames cut on the wire, all of them adds

Ringlet 2's fourth cycle in the test, during a cut-through transit frame,
has no adds, and the ``clock_stop`` run takes ringlet 2 out of service under
64-byte class C adds only, in another region.

Each of ringlet 2's three cycles now queues six 28-byte class A0 adds after
the client queue has been emptied, waits until the first of them is on
``r2_txd`` and only then writes OOS_REQ. The request reaches the partition
about 0.9 us after the write, while the third or fourth add is on the line
(seen once with a print of the partition's ``stop`` in a scratch bench).
The catching check is the existing discard check, which is unchanged: when
only adds were lost and a frame was cut on the wire, ADD_DISCARDS_R2 must
have risen by the number of lost add frames. The top does not count a frame
that had left its add buffer whole, so the frame that the mutant cuts shows
as one loss too many. A new bench check fails the run if all six adds left
before the request, because the cycle then tests nothing.

Mutant 28
=========

Mutant 28 sets the decision bit (bit 20) of the abort entry that the transit
writer in ``rlt_rx_cross`` puts into the transit FIFO when it fills in
mid-frame. No test is possible, because the bit is never read. The entry
reaches ``rlt_tx_intake`` as ``xt_dec``, with ``xt_last`` 1 and
``xt_transit`` 0, and ``xt_dec`` is read nowhere else. In SKIP the entry is
dropped on ``!xt_first``, and PASS and DROP look only at ``xt_last``. In
HEAD the first branch, ``xt_last && !(xt_dec && xt_transit && !xt_abort)``,
is taken for either value of ``xt_dec`` because ``xt_transit`` is 0. The
stored entry does not keep the decision bit. We did not ask whether a top
run can fill the transit FIFO in mid-frame, because the outcome would be
the same. The sign-off did not replace the mutant as proved, so it still
counts as a survivor.

Other survivors
===============

The reasons for 18, 25 and 30 in ``release-11-freeze.rst`` still hold, and
no cheap test came up for them. Mutant 108 (control) differs only for an
add descriptor of length 0 or 1, and the top sends none under 24 bytes.

Runs
====

* mac-mut-11c: ``signoff run signoff/rpr_mac.toml --only mutants`` on
  ``047c56b`` (``build/so-mut``, its csv kept as
  ``mutants_on_047c56b.csv``).
* mac-mut-a0: ``--only bench,coverage,mutants`` on ``ee77983``, the new
  stimulus (``build/so-mut-after``).
* mac-mut-a0-final: the same on ``46d4276``, with the bench check of the aim
  (``build/so-mut-final``).
* mac-bench-a0-before and mac-bench-a0-after: ``--only bench`` on
  ``047c56b`` and ``46d4276`` (``build/so-bench-before``,
  ``build/so-bench-final``). The same on ``ee77983`` gave 14.4 s.
* ringlet-bench-a0: ``signoff run signoff/rpr_ringlet.toml --only bench`` on
  ``46d4276`` (``build/so-part-bench``), which runs the partition's own
  bench only.
* ringlet-cov-a0: ``signoff run signoff/rpr_ringlet.toml --only coverage``
  on ``46d4276`` (``build/so-part-cov``), where the top's bench runs as an
  extra bench of the partition. All twelve of its runs print BENCH PASS.
* mut8-hand: mutant 8 built by hand in a scratch copy of the RTL outside the
  repository, only in region 0 of ``u_ringlet2``, and run in the simulator
  with the new bench.

Every sign-off run was pinned to six cores.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before (``047c56b``)
     - after (``46d4276``)
   * - mutants caught, all
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - mutants caught, control
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - twelve runs, ``rtl_simulation_s``
     - 14.0 s
     - 14.0 s
   * - ``oos`` runs, seed 4 / seed 18, simulated time
     - 177 / 176 us
     - 181 / 181 us
   * - lines / branches covered by the own bench
     - not run
     - 97.8% / 95.3%

The hand-built mutant failed the listed ``oos`` runs (seeds 4 and 18) and
seeds 1 and 2 in the simulator, all with the same line, and the design
passed seeds 4 and 18. In Verilator, with the sign-off's own mutant build of
mac-mut-a0-final, both listed ``oos`` runs failed the same way. The
sign-off names ``+test=oos +seed=18`` as the catching run.
Seed 18 with the mutant::

   ringlet 2 out of service: 2 add frames lost, 1 counted, 1 frames cut on the wire, all of them adds
   BENCH FAIL ADD_DISCARDS_R2 rose by 1 at out of service with a frame cut on the wire, but 2 add frames were lost (at 38292.0 ns, test oos)

and on the design::

   ringlet 2 out of service: 1 add frames lost, 1 counted, 0 frames cut on the wire, all of them adds
   ringlet 2 out of service behind class A0 adds: 5 of 6 sent whole, 0 cut

The bench check of the aim was run once with a scratch bench that waits
3 us more before the write, and it failed as it should::

   BENCH FAIL bench: all 6 class A0 adds of ringlet 2 left before it went out of service (at 42515.8 ns, test oos)

Open points
===========

* The new stimulus reaches only region 0 of ringlet 2. For the other
  regions and ringlets the ``oos`` runs still have no short add frame on
  the line with only adds lost, so the same fault there would survive. The
  discard check counts per ringlet, so a test of several regions at once
  needs the cut frames matched region by region. We did not write that
  test.
* Whether a cycle catches the mutant depends on where the request falls in
  the burst. A request between two adds or in the last few bytes of one
  shows nothing. In the runs we looked at, the first or the second of the
  three cycles caught it.
* The argument for mutant 28 is a reading of the RTL, not a proof from a
  tool.
