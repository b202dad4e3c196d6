=====================================
Protocol models at four add regions
=====================================

Release 1.1 gives classes A0 and A1 a staging region each, so the Murphi
models of the transmit selection and of the add staging's credit loop were
changed to four regions where they model regions, before the RTL. We ran
``make model`` on commit ``7449a13`` (4 threads, ``-O2 -mcx16``, 2 min 45 s in
all). What each model leaves out is in the plan, under "Model-checked
protocols".

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - model
     - states
     - time
     - result
   * - ``tx_select``
     - 1,880,348
     - 149 s
     - no error
   * - ``crossing``
     - 6,170
     - under 1 s
     - no error
   * - ``crossing_staging``
     - 8,336
     - under 1 s
     - no error
   * - ``cfg_load``
     - 3,132
     - under 1 s
     - no error

Each negative control stopped at its own error, as ``mk/model.mk``
requires::

    crossing_view_down          entry overwritten before it was read
    crossing_staging_view_down  entry read twice or before it was written
    crossing_staging_held       invariant "credits and held words never exceed the free staging entries" failed
    tx_select_stale             A0 frame started without credit
    tx_select_shared_a          A0 frame with credit left waiting behind another class
    cfg_load_ack_cleared        domain takes the held word while the ring changes it

``tx_select_shared_a`` puts A0 and A1 back into one staging FIFO, as in
release 1.0.1, and is the model's form of DR-13. ``crossing_staging_held``
keeps fetched words across a stop of the add stream.

The first ``tx_select`` at four regions ran 253 s, so A1 frames were cut to
two bytes, and class B stays out as before. ``crossing_staging`` still models
one region's credit loop: the regions meet only in shared resets, on the add
stream and in the credit-return crossing, and the model leaves the last two
out. No model has the SRAM read latency or the hold sizes, so the models do
not show that the line's region must come first. The benches' "line's region"
runs cover that.
