===========================
Testbench from random start
===========================

The sign-off bench runs every test from random start states (Verilator seeds
1 to 4) and from all ones, as well as from the simulator's defaults.

Outputs judged before reset
===========================

From random start states, 40 of 50 runs failed at time zero on random bytes on
the transmit wires::

  test-clock_stop_1   BENCH FAIL r0_txd: runt of 1 bytes (at 0.0 ns, test clock_stop)
  test-clock_stop_4   BENCH FAIL r1_txd: idle inside a frame after 1 bytes (at 29.2 ns, ...)
  test-clock_stop_ones  BENCH FAIL r0_txd: frame aborted after 1 bytes (tag 0) (at 0.0 ns, ...)

The monitors judged outputs before ``por_n`` had acted. The bench now checks
``s_axis_tready``, ``m_axis_tvalid`` and ``rr_out_valid`` only after
``por_n`` has been low for eight core cycles, starts the ``m_axis`` and ring
monitors once ``por_n`` has been low and released, and judges a transmit line
from its first idle byte after that. The next sweep passed 50 of 50.

Each test was also given the seed that exercises it, in twelve entries. The
final sweep of 60 runs passed 45 and failed the three entries that carried
open RTL faults, from every start state: ``oos`` with seeds 4 and 18 (a
fragment of a copied frame on ``m_axis`` after a restart) and ``resets``
with seed 10 (three add frames of one region lost). The first was fixed by
dropping the tail of a frame whose mask clears in its middle, and the second
by the credit grant (``rtl-credit-grant.rst``).

Variable part-select in the mutant flow
=======================================

The mutant flow reads the RTL through Yosys, and with no mutant on the bench
failed there while it passed on the plain RTL::

  rpr_ringlet: BENCH FAIL r3_txd: HEC 40b9, expected 4346 (tag 7) at 67441.3 ns
  rpr_mac:     m_axis tid 0: unexpected frame of 64 bytes, tag 0 at 30902.7 ns

Both came from a write with a variable start on the left-hand side
(``write_data[16*packed_q +: 16] = in_data`` in ``rlt_stq`` and the lane
write of ``mac_rcv_buf``). Yosys turns it into a select with a negative
signed start, which Verilator evaluates as a start of 0, so the lane is lost.
In the STQ, bytes 14 and 15 of every word were written as zero, and every
failing HEC differed by exactly 0x03FF, the CRC of 0xFF at byte 14. In the
receive buffer the tag bytes arrived as zero.

Both writes now use constant part-selects in a loop over the lanes, and with
only these two statements rewritten every run passed on our own Yosys read of
both tops (10 of 10 each). No other variable part-select is on the left-hand
side in the RTL.

Not run: the mutant check to its end. Its first run caught 18 of 30 mutants
of the partition against a bar of 26, and the survivors still lack sharper
tests. Gate-level simulation and coverage were not run.
