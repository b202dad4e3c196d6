=======================
Flat checks of the top
=======================

These runs link the partition netlist and parasitics of ringlet-signoff-full
into the top netlist and parasitics of mac-signoff-full, unless a section
says otherwise.

Flat timing (run flat-timing)
=============================

Functional mode passes at both corners on every group, including recovery,
removal and the crossing bounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check, functional mode
     - worst group
     - WNS
   * - setup, slow corner
     - ``core_clk``
     - +0.570 ns
   * - hold, fast corner
     - ``core_clk`` and ``tx_clk``
     - +0.070 ns
   * - recovery, slow corner
     - asynchronous
     - +1.750 ns

Shift mode failed hold on ``core_clk``, ``ring_clk`` and ``tx_clk``. These
failures came from the flat script, which applied the partition's crossing
bounds in functional mode only. The script now applies them in both modes.
The repeated run (flat-timing-2, same databases) passes every group in both
modes at both corners: the worst shift-mode hold is +0.070 ns (``core_clk``,
fast) and the worst shift-mode setup +14.36 ns (``ring_clk``, slow).

Reset domains (run flat-resets)
===============================

All 15 reset domains pass recovery and removal at both corners in functional
mode. The worst recovery is 1.754 ns on ``top_core`` at the slow corner, and
the worst removal is 0.244 ns on ``top_tx`` at the fast corner.

Clock targets (run flat-clocks)
===============================

Insertion and skew are measured from the block's ports into the partitions'
own trees and judged at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - insertion, target
     - skew, target
     - result
   * - ``core_clk``
     - 2.25 ns, 5.1 ns
     - 0.41 ns, 0.7 ns
     - pass
   * - ``rN_rx_clk``
     - 0.76 ns, 4.6 ns
     - 0.04 ns, 0.5 ns
     - pass
   * - ``tx_clk``
     - 2.51 ns, 4.6 ns
     - 0.53 ns, 0.5 ns
     - fails

The ``tx_clk`` skew of 0.53 ns on the database of mac-signoff-full runs from
an STQ SRAM clock pin in ``u_ringlet1`` to a transmit counter in
``u_clkrst``. An earlier database gave 0.46 ns. The miss is open.

Scan shift (run scan-shift)
===========================

Random data shifted through each chain of the partition netlist of
ringlet-signoff-full comes out intact on all four chains. At the top, chains
16, 18 and 19 pass and chains 0 to 15 fail with their outputs stuck at 0.
That run read a top netlist written before mac-final-3, which left the
partitions' chains open. The RTL and the scan stitch have since joined them
(``mac-signoff-full.rst``). Repeated on the netlist of mac-final-3 (run
scan-shift-2), all 20 top chains come out intact, the partitions' chains 0
to 15 and the top's own chains 16 to 19 (4,346, 4,347, 34 and 981 flops).

Four-state simulation (run four-state)
======================================

In four-state simulation every control output is known for 30,000 ns after
reset release, 13 outputs of ``rpr_ringlet`` and 28 of ``rpr_mac``. This
holds both in the RTL and in the synthesized netlist of each level.
