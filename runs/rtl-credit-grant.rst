================
RTL credit grant
================

The ``resets`` test with seed 10 lost three add frames of ringlet 2, class C,
at a soft core reset, from every start state::

  BENCH FAIL reset event 8 lost 3 add frames of one region (at 219930.5 ns, test resets)

Two losses are allowed there: the frame on the wire from staging and the frame
the top was sending. The third was a frame sent 65 cycles after the release.
The top waited a fixed 64 cycles and then set its credits to 16, but the
staging link was not yet up, so the word was not taken and the frame was
lost.

The partition now grants the credits. After a reset of the partition's core
or transmit domain the top holds its counters at 0 and ignores
``add_credit``. Once the core side of a region's staging link runs, the
partition grants that region 16 credits, one pulse per core cycle, and then
one per entry freed. A word that reaches a link that is down is not taken and
returns no credit, so the first word after a reset is sent only when the
staging can take it, with no fixed wait.

The same change sized the ingress FIFO from the read slots. A 1616-byte frame
is 202 beats, and a waiting read takes the add buffer's SRAM at most one
cycle in eight, which gives 26 read slots. Two more beats cover the
registered ``tready``, so the FIFO is 28 beats instead of 32. Duplicated
region bounds were also removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - add frames lost at the core reset, seed 10
     - 3
     - 2, as allowed
   * - bench items passed
     - 18 of 21
     - 21 of 21
   * - top cells
     - 48,604
     - 46,289
   * - top logic cells
     - 45,572
     - 43,208
   * - top flops
     - 10,312
     - 9,708

The top's logic is still over its ceiling of 39,000 logic cells. A single
holding register per region was tried to save more and failed the
``lengths`` and ``copy_burst`` tests, because a region's next word then came
after the line had used the staged words and the frame was aborted after 9
bytes.
