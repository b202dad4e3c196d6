==============
RTL rate width
==============

``RATE_WIDTH`` sets the width of the rate filters and shaper credits, and 24
to 40 are accepted. We synthesized the transmit side at the three widths:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``RATE_WIDTH``
     - transmit side cells
   * - 24
     - 20,116
   * - 32
     - 20,965
   * - 40
     - 21,890

We set 24, the accepted width nearest the partition's 16,000-cell estimate.
It saves about 850 cells against 32, far short of the gap between the
partition (29,597 logic cells at 32, run ringlet-synth) and its estimate. Every
bench item passed at 24 (21 of 21, ``line_permille`` 1000).

The cost is resolution. A committed rate rises to the next 1/64 of the line,
so 25% programmed gives 26.6%.

The whole partition has not been counted again at 24, and the bench does not
override the width, so widths other than 24 are not simulated at the top.
Before the change, the fairness filters had been pipelined through one split
adder, which gave a worst transmit path of 10.3 ns at 24 and 11.4 ns at 40
against 12.86 ns in a plain synthesis.
