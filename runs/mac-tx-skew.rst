=====================
Top ``tx_clk`` skew
=====================

The flat clock measurement of mac-signoff-full gave a ``tx_clk`` skew of
0.53 ns at the slow corner against a target of 0.5 ns. It ran from an STQ
SRAM clock pin in ``u_ringlet1`` (earliest) to a transmit counter in
``u_clkrst`` (latest). The tree builder had balanced the top's 34 ``tx_clk``
registers to the longest clock path inside the partitions, through a chain of
about ten single-load buffers, so they arrived after every partition sink.

A first fix in the clock tree stage (run mac-final-4a) took buffers out of
that chain until the registers arrived near the middle of the partition's
range. It measured the partition pins by the placement estimate, which put
the long spine nets about 0.5 ns late, and it followed the buffers above one
register only. It took out one buffer and left 0.47 ns. The route stage now
does the trim on global routes, over the buffers shared by all 34 registers.
Run mac-final-4b aimed at the middle of the view's range (0.64 to 0.96 ns
after the partition pin) and put the registers before the SRAM pins (0.46
ns). Run mac-final-4c aims at the view's longest path, which lies inside the
flat range because the view's paths are about 0.2 ns shorter than the flat
figures.

.. code-block:: text

   tx_clk trim: partition pins 0.970 ns, view tree path 0.63896 0.96413 ns,
     target 1.934 ns, 34 top registers at 2.527 ns, 10 shared buffers
   tx_clk trim: 4 buffers taken out, top registers expected at 1.905 ns

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - run
     - buffers out
     - insertion, slow
     - skew, slow
     - skew, fast
   * - mac-final-3 (mac-signoff-full)
     - 0
     - 2.51 ns
     - 0.53 ns
     - 0.30 ns
   * - mac-final-4a
     - 1
     - 2.27 ns
     - 0.47 ns
     - 0.25 ns
   * - mac-final-4b
     - 5
     - 2.26 ns
     - 0.46 ns
     - 0.17 ns
   * - mac-final-4c
     - 4
     - 2.19 ns
     - 0.37 ns
     - 0.17 ns
   * - mac-final-4
     - 3
     - 2.18 ns
     - 0.36 ns
     - 0.16 ns

Run mac-final-4 is the later build of ``mac-final-4.rst`` with the same
trim. The figures of mac-final-4a to mac-final-4 come from the flat clock script
on the sign-off extraction of each database (``--only parasitics``) with the
partition of ringlet-signoff-full. The skew that is left is the partition's
own spread from its SRAM clock pins to its latest flops.
