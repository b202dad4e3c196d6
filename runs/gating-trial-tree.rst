=================================
Trial clock trees with bank gates
=================================

Before the other units were converted, the first gated units went through
placement and the clock tree, to see what gates do to each clock's spread
and insertion. The partition's first units are the FIFO words of every
crossing FIFO and the add staging (``f9d2f86``): 1,260 ``core_clk``, 768
``rx_clk`` and 412 ``tx_clk`` flops behind 381 gates, none driving more
than eight flops.

Both runs below are the partition's flow to its clock-tree stage with the
thread count fixed at four, release 1.1 from ``1b0a528`` and the trial from
``f9d2f86``. ``make clock-spread-rpr_ringlet`` then took the clock arrival
at every register at the slow corner, with placement parasitics and without
derates, and parted the registers with a bank gate on their clock path from
the rest.

Partition, run ringlet-trial-tree (ns):

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 14

   * - clock
     - registers
     - 1.1 insertion
     - 1.1 spread
     - trial insertion
     - trial spread
   * - ``core_clk``
     - 543 tree, 1,260 gated
     - 0.764 to 0.789
     - 0.025
     - 0.982 to 1.040
     - 0.057
   * - ``tx_clk``
     - 2,829 tree, 412 gated
     - 1.083 to 1.176
     - 0.093
     - 1.233 to 1.298
     - 0.064
   * - ``rx_clk``
     - 428 tree, 768 gated
     - 0.699 to 0.732
     - 0.034
     - 1.018 to 1.056
     - 0.038
   * - ``ring_clk``
     - 884 tree
     - 0.607 to 0.627
     - 0.020
     - 0.701 to 0.722
     - 0.021

The gated registers arrive within the spread of the ungated ones on every
clock, because the tree builder balances the branches behind gates against
the rest of the tree. It does so by delaying the ungated branches, so
insertion rises by 0.15 to 0.3 ns. The 0.3 to 0.45 ns of extra skew that the
review estimated for gates taken as plain sinks does not appear. The
``tx_clk`` spread inside the partition even fell, from 0.093 to 0.064 ns, so
transmit banks are gated as planned.

The trial's clock-tree stage has every clock clear with margin (slow corner,
router's estimate after repair):

.. code-block:: text

   setup  core_clk     wns    2.560    (1.1: 2.660)
   setup  tx_clk       wns    3.300    (1.1: 2.900)
   setup  rx_clk       wns    4.210    (1.1: 4.360)
   setup  ring_clk     wns   16.060    (1.1: 15.900)
   hold   core_clk     wns    0.100
   hold   tx_clk       wns    0.100
   cells 34954 area 711451.6 utilization 0.525   (1.1: 39439, 737981.8, 0.544)

Top, run mac-trial-tree, with the top's first gated units (the add buffers
and the ingress accounts, ``3911e84`` with the partition of ``43ae516``
placed under it from its clock-tree views). In release 1.1 the top already
had 2,672 gated flops, the ingress and egress FIFO entries (ns):

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 14

   * - clock
     - registers
     - 1.1 insertion
     - 1.1 spread
     - trial insertion
     - trial spread
   * - ``core_clk``
     - 4,336 tree, 4,162 gated
     - 2.174 to 2.356
     - 0.182
     - 2.557 to 2.776
     - 0.219
   * - ``tx_clk``
     - 34 tree
     - 2.343 to 2.378
     - 0.035
     - 2.718 to 2.810
     - 0.092
   * - ``ring_clk``
     - 1,109 tree
     - 2.398 to 2.445
     - 0.046
     - 2.133 to 2.187
     - 0.054

At the top the gated flops spread over 0.219 ns against the ungated ones'
0.125 ns, still well inside the 0.7 ns of ``core_clk``. The tree runs 0.4 ns
later, which leaves 2.3 ns of the 5.1 ns insertion budget. The top's worst
``core_clk`` setup at the clock-tree stage is +0.29 ns against +0.41 ns in
release 1.1, on the add buffers' paths that the review pointed at, so the
add-buffer enables are kept on registered signals.

Not measured here: the flat skew and insertion across both levels, which
need routed layouts and come at sign-off. The spread above is the
partition's own; the top adds its tree to each partition's clock pins.
