=========================
Synthesis of release 1.1
=========================

Release 1.1 gives classes A0 and A1 an add region and a staging FIFO each.
We synthesized both levels from the RTL at its freeze and counted cells by
unit with ``scripts/unit_counts.py`` against the netlists that two size-only
sign-off runs read (``signoff run ... --only size``, runs ringlet-size-11 and
mac-size-11). The plan's table of cells by unit now gives these counts.

Both levels pass the size check::

    ringlet-size-11  PASS  size  2 of 2 items passed   synth_cells=33624
    mac-size-11      PASS  size  2 of 2 items passed   synth_cells=40107

Logic cells leave out buffers and tie cells, as the size check does.

.. list-table:: ``rpr_ringlet``, units that changed
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - unit
     - logic cells 1.0.1
     - logic cells 1.1
     - registers 1.0.1
     - registers 1.1
   * - ``rlt_add_stage``
     - 5,325
     - 7,342
     - 1,324
     - 1,789
   * - ``rlt_tx_sel`` own logic
     - 726
     - 745
     - 75
     - 75
   * - ``rlt_ring_node``
     - 4,758
     - 4,849
     - 1,366
     - 1,366
   * - other units
     - 17,945
     - 18,007
     - 3,869
     - 3,869
   * - total
     - 28,754
     - 30,943
     - 6,634
     - 7,099

The fourth staging region costs 428 registers and about 1,900 logic cells
(the review estimated about 400 registers). The add stream's register at the
pins takes 21 more, and the eight-word start count 16. The other units moved
by synthesis alone, within 2% each, and their registers are unchanged.

.. list-table:: ``rpr_mac``
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - unit
     - logic cells 1.0.1
     - logic cells 1.1
     - registers 1.0.1
     - registers 1.1
   * - ``mac_add_buf`` x4
     - 16,087
     - 15,547
     - 3,240
     - 2,924
   * - ``mac_regs``
     - 3,414
     - 4,458
     - 746
     - 889
   * - ``mac_axis_in``
     - 6,602
     - 6,544
     - 2,501
     - 2,575
   * - ``mac_rcv_buf``
     - 7,354
     - 7,378
     - 1,590
     - 1,590
   * - other units
     - 4,341
     - 4,309
     - 1,663
     - 1,663
   * - total
     - 37,798
     - 38,236
     - 9,740
     - 9,641

The top stays within its size check's 39,000 logic cells, with 764 to spare.
Four add buffers of four regions take 540 logic cells fewer than four of
three regions did: each region now costs about 122 registers (a 47-register
context and a quarter of the 301 in the four shared 64-bit holds and their
order)
against 217, because a word is fetched only with staging credit and waits in
a shared hold instead of two holds of its own. Per ringlet the add buffer has
3,887 logic cells and 731 registers. ``mac_regs`` grew by 1,044 cells: the
third REGION boundary and MAX_LEN_A1 widen the configuration crossing by 143
registers, and the counting puts the regions' start adders with it.
``mac_axis_in`` keeps four reservation accounts a ringlet, and no longer
writes the HEC and class byte into the add buffer.

Not checked here: the counts are of synthesis alone. Spare cells, scan and
the repairs of the layout come on top (``runs/ringlet-placement-11.rst``,
``runs/mac-placement-11.rst``).
