=============
Mac synthesis
=============

Run mac-synth synthesized the top with ``rpr_ringlet`` as a black box, at the
slow corner. The top's own logic came to 47,215 cells with 10,001 registers
and 823,223 um², against an estimate of 13,000 cells and a ceiling of 26,000
cells (39,000 logic cells with the size check's allowance of 1.5).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - module
     - cells
   * - ``u_axis_in``
     - 5,781
   * - ``u_rcv_buf``
     - 2,559
   * - each ``g_add[n]``
     - 1,707
   * - ``u_regs``
     - 1,380
   * - ``u_axis_out``
     - 1,292
   * - ``u_ring_master``
     - 1,057

The RTL then grew to 48,884 cells and 10,301 registers (mac-global4). The
credit change later brought it to 46,289 cells, 43,208 logic cells and 9,708
flops (see ``rtl-credit-grant.rst``). That is still about 3.3 times the
estimate and over the ceiling, so the top fails the sign-off size check. We
did not raise the estimate and did not cut function to meet it.

The floorplan derives the top's logic bands from this area (see
``mac-first-placement.rst``), so the block grew taller than planned instead.
