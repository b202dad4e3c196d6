=====================================
Mutants on the first gated units
=====================================

Before the other units were converted, each level's own bench met mutants
drawn afresh from the RTL with its first gated units, as the review asked
(DR-21). Each run is ``signoff run ... --only mutants`` in a clean clone,
with its own output folder.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - run
     - commit
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - ringlet-mutants-12a
     - ``f9d2f86``
     - **24 of 30**
     - 19 of 20
     - 1, 5, 15, 16, 21, 29; control 92
   * - mac-mutants-12a
     - ``43ae516``
     - 26 of 30
     - 19 of 20
     - 18, 20, 25, 28; control 109

The partition's run misses its bar by two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 289 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or
           a cell that the prover cannot model
           note: survivors were not tried for differences that no output uses: the
           design has a cell that cannot be modelled, $mem_v2

Of its survivors only one is new logic of release 1.2 in spirit, and none is
a gate enable. 15 (the PTQ SRAM's read enable stuck at 1), 21 (the
transmit-reset synchronizer's test-mode select), 29 (the fairness limit's
open flag) and control 92 (the copy writer) are the survivors of release
1.1 under new numbers, each with its reason in ``runs/ringlet-mutants-11.rst``.
The gating moved the draw onto three mutants in logic that release 1.2 did
not change:

* 1, a constant bit of shaper B's fraction reset while the shaper is not
  loaded. The fraction is cleared again on the first loaded cycle, so a
  difference can only last until then; we have not shown that no output sees
  it.
* 5, one bit of the fairness work register inverted in its high phase.
* 16, a synchronizer stage of the peer fair-rate FIFO without its reset. The
  bench never resets that FIFO's read side while its write side holds a
  pointer different from zero.

The prover tried none of them, because the RTL reader made the FIFO words
and staging slots, written from several gated clocks, into multi-clock
memories (``$mem_v2``). ``43ae516`` gives each gated slice a register of its
own, which took the reader's memory write ports from 363 to 15 (release
1.1's RTL reads with 34, each memory written from one clock). The freeze run
draws again.

The top's run passes at its bar. Survivor 18 is the kind the review
foresaw: the gate enable of one largest-frame setting inverted, which loads
the same value again while the ringlet is in service and changes no output.
20, 25 and 28 are in partition logic that release 1.2 did not change, and
control 109 is the add staging's one-byte frame length, which the bench
never sends.

Mutants 9, 26, 99 and 108 at the partition hit gate enables or gated
registers and were caught, by ``+test=traffic`` each.
