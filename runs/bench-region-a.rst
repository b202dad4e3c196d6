==================
Testbench region A
==================

An early version of the ``fairness`` test added classes A0, A1, B and C on
ringlet 0 with RATE_A0 1/4, RATE_A1 1/8 and RATE_B 1/8. Classes A0 and A1
share region A and one staging FIFO, so an A1 frame waiting for its own
shaper at the head of the FIFO held back the A0 frames behind it. With A1
backlogged, A0 got 512 bytes in 4000 clocks against a committed quarter of
1000.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - committed bytes
     - sent bytes
   * - A0, RATE_A0 1/4 over 4000 clocks
     - 1000
     - 512

The design keeps one FIFO for region A, so this is listed as an open
weakness (DR-13 in the design review). The ``fairness`` test now adds A0, B
and C only, and no test shows the case. A fix would need a separate staging
FIFO or region for A1.
