===============
Model crossings
===============

The Murphi models check the crossing handshake, the transmit selection and
the configuration load at their smallest colliding size. Each counterexample
below changed the RTL, and each old form is kept as a negative control that
must stop at its own error.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - case
     - failing trace
     - fix
   * - CX-1
     - A writer reset while both sides ran reset its view of the peer to
       down. On release it cleared its pointers and went back to run before
       the reader had seen it go down: "entry overwritten before it was
       read", and with the add staging "entry read twice or before it was
       written".
     - ``xing_link`` resets its view of the peer to run, so a side out of
       reset clears nothing until it has seen the peer leave run.
   * - CX-2
     - A domain reset shorter than two ring clocks, then a write. The domain
       answered a request level it first saw after its reset and took the
       held word while the ring changed it.
     - ``cfg_load`` rewritten: the domain settles after its reset and takes
       the level it then sees as answered.
   * - CX-3
     - Selection from the registered credit started an A0 frame without
       credit.
     - Not a fault of the design, which selects on the credit after this
       cycle's update. Kept as a control.
   * - CX-4
     - In the rewritten ``cfg_load`` the answer flops reset with the domain,
       so the ring took their reset value as the answer to a toggle made
       during the reset and rewrote the held word while the domain took it.
     - The answer flops reset only from the ring reset brought into the
       domain clock, so a domain reset shows to the ring only through
       ``loaded``.

Run model-first was ``make model`` before the CX-4 fix. It took 2 min 44 s
and failed on ``cfg_load`` alone, which stopped at "domain takes the held word
while the ring changes it" after 1,783 states. The fixed form passed by
itself with 3,132 states, and with 3 writes and 3 resets in 9,150 states.

Run model-final is ``make model`` on the committed models, with the checkers
built with ``-O2 -mcx16`` and each run limited to 300 s. It passed:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - model
     - states
     - result
   * - ``crossing``
     - 6,170
     - no error, liveness proved
   * - ``crossing_staging``
     - 6,933
     - no error, liveness proved
   * - ``tx_select``
     - 1,847,272
     - no error, 146 s
   * - ``cfg_load``
     - 3,132
     - no error, liveness proved
   * - ``crossing_view_down``
     - 723
     - stops at the CX-1 error, as required
   * - ``crossing_staging_view_down``
     - 736
     - stops at the CX-1 staging error, as required
   * - ``tx_select_stale``
     - 345
     - stops at the CX-3 error, as required
   * - ``cfg_load_ack_cleared``
     - 1,783
     - stops at the CX-4 error, as required

The reference model tests ran with it: 88 passed, after the shaper pass rule
of the model was brought to the design's (every shaper at its low limit).

Not checked: ``tx_select`` has no liveness property, because the liveness
pass on 1.8 million states ran past five minutes. ``cfg_load`` leaves out
ring resets and the domain's reset synchronizer. ``crossing`` takes Gray
coding as correct and checks one FIFO at a time.
