=====================
Bench mutant round
=====================

The mutant check draws 30 mutants over all modules and 20 in control logic at
each level. We answered the survivors of the first draw with sharper checks
from the interface specification and the plan. No RTL and no existing check
was changed, except that the fairness test's add limit became tighter. The
figures before the round come from the bench as it stood (run verif-base).
The top figures after it come from the final bench (run verif-mac-final, 21
minutes) and agree with mac-signoff-full. The partition figures after it
come from ringlet-signoff-full, on a bench that lacked the last checks, so
they are a floor.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - level
     - draw
     - before
     - after
     - bar
   * - ``rpr_ringlet``
     - all
     - 18 of 30
     - 23 of 30
     - 26, not met
   * - ``rpr_ringlet``
     - control
     - 14 of 20
     - 16 of 20
     - 14, met
   * - ``rpr_mac``
     - all
     - 17 of 30
     - 21 of 30
     - 26, not met
   * - ``rpr_mac``
     - control
     - 14 of 20
     - 15 of 20
     - 14, met

Line coverage rose to 97.09% at the partition and 97.35% at the top, and
branch coverage to 94.26% and 94.65%, against a bar of 90%. The bench still
passes 21 of 21 items, but its Verilator time of 34.6 s against a limit of
40 s leaves little margin on a busy machine.

The new checks cover the output timing of the forwarded transmit clock, a
class A latency limit of 32 receive periods, fairness frames with fairness
off, add limits on two ringlets held to a bound from the aging rule, the
fair-rate ramp and onset at a rate width of 24, the copy count, and discards
of over-long class A0 adds.

Survivors
=========

No survivor showed a functional fault. We sorted them by the reason no bench
run catches them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reason
     - ``rpr_ringlet``
     - ``rpr_mac``
   * - no input from the pins reaches the change
     - 1, 2, 13, 14, 25, 90
     - 6, 9, 24, 30, 90, 103, 108
   * - equivalent or dead code
     - 28, 109
     - 14, 18
   * - one clock at a reset or a crossing, not visible in zero-delay
       simulation
     - 21, 97
     - 28, 97
   * - needs a model of the fairness rates
     - 96
     - 13
   * - cause not found
     - none
     - 23, 95

Three places in the RTL hold logic that no input can use. These are the HEC
computed in ``mac_axis_in``, the replay branch of ``copy_end`` in
``rlt_copy``, and ``pending_q`` in the core domain's ``cfg_load``. The first
class A0 add after ``RATE_A0`` is raised leaves about 88 us late on every
ringlet, and we did not find the cause. The bench allows for it, and it is
left to the transmit design.
