================
Bench seed sweep
================

We ran every listed test of the partition's own bench (``rpr_ringlet_tb``)
and of the top's own bench (``rpr_mac_tb``) with seeds 1 to 30, once each,
on commit ``ec7821f`` (the release 1.1 RTL of ``0450d07``). The top's reset
bench (``rpr_mac_reset_tb``) and the partition's fairness bench
(``rpr_ringlet_fair_tb``) were swept the same way and are listed apart. The
sweep ran outside CI as run bench-seed-sweep.

How it was run
==============

The tests and their extra plusargs come from the listed runs: ``ring`` keeps
``+ring_head_loss``, the top's second ``resets`` keeps ``+short_por_n``, and
``+then_seed`` is set to the seed plus one for ``ring`` and ``oos``. Tests
listed twice (the top's ``oos``) ran once per seed. Each run gets
``+period_ns=8.695`` last, as sign-off adds it.

A seed draws a different run in each simulator, because their ``$urandom``
streams differ, so every sweep was made twice:

* in the simulator, four-state, by
  ``make bench-sweep SWEEP_CONFIG=signoff/rpr_ringlet.toml SWEEP_TOP=rpr_ringlet_tb``
  (and the other three tops), on one simulation thread a run;
* in Verilator 5.046, two-state, built as sign-off builds the bench
  (``--binary --timing -DFUNCTIONAL``, the kit's SRAM models, ``-j 6``), and
  run by ``scripts/bench_sweep.py --built --sim BINARY``, single-threaded.

Six runs went side by side, each pinned with ``taskset`` to one of cores 9
to 14. A run passes with a ``BENCH PASS`` line, exit 0 and no ``BENCH
FAIL``, ``$error``, ``$fatal`` or failed assertion. The partition's sweep
took 36 s in the simulator and 37 s in Verilator, the top's 99 s and 4 min.
The simulator's partition sweep after the fixes was made by the make target
on ``c94b0f3``. The other sweeps ran the same script and command lines
before the target was written, and the "before" runs of each fix ran it with
``--replace`` on a copy of the bench.

Results
=======

Passed seeds out of 30, with the failing ones. "After" is the bench at the
three fixes below, on the same RTL.

.. list-table:: Partition own bench
   :header-rows: 1
   :widths: 34 15 21 15 15

   * - test
     - Verilator
     - simulator
     - Verilator after
     - simulator after
   * - ``traffic``
     - 30
     - 30
     - 30
     - 30
   * - ``receive``
     - 29, fail 1
     - 28, fail 9, 20
     - 29, fail 1
     - 28, fail 9, 20
   * - ``ring +ring_head_loss``
     - 30
     - 30
     - 30
     - 30
   * - ``resets``
     - 28, fail 10, 23
     - 28, fail 1, 30
     - 28, fail 10, 23
     - 28, fail 1, 30
   * - ``oos``
     - 30
     - 0, fail every seed
     - 30
     - 30
   * - ``fairness``
     - 30
     - 30
     - 30
     - 30
   * - ``a0_held``
     - 30
     - 30
     - 30
     - 30
   * - ``line_region``
     - 22, fail 4, 7, 13, 17, 23, 25, 27, 28
     - 26, fail 11, 16, 23, 27
     - 30
     - 30

.. list-table:: Top own bench
   :header-rows: 1
   :widths: 40 30 30

   * - test
     - Verilator
     - simulator
   * - ``workload``, ``latency``, ``clock_stop``, ``resets``, ``fairness``,
       ``registers``, ``errors``, ``lengths``, ``copy_burst``,
       ``resets +short_por_n``
     - 30 each
     - 30 each
   * - ``oos``
     - 29, fail 13
     - 30

The top's reset bench (``ring_release``, ``snapshot``, ``power_on``,
``counters``, ``los``, ``soft_reset``, ``oos_restart``) and the partition's
fairness bench (``ramp``, ``rates``, ``limit``, ``queue``, ``limit_edge``,
``reenable``, ``disable_local``) passed all 30 seeds of every test in both
simulators.

The twelve listed runs of the partition, with their own ``+then_seed``
values, pass in both simulators after the fixes and print the same lines as
before, except ``+test=oos +seed=5 +then_seed=3``, which failed in the
simulator before. The unlisted ``+test=receive +seed=28`` passes on this
commit in both simulators. The freeze record gives it the cause of the
``receive`` failures below.

Failures
========

Bench: transmit reset edge in the synchronizer model (``oos``, simulator)
-------------------------------------------------------------------------

Every ``oos`` seed failed in the simulator, the listed run as well::

   BENCH FAIL tx_idle 0, expected 1 (synchronized oos_req 1, tx_ctl 00) (at 336713.7 ns, test oos, seed 5)

``tx_rst_n`` rose at 336662.667 ns with ``oos_req`` high. The partition's
first synchronizer flop took ``oos_req`` at edge 3 of the release and its
second at edge 4, so ``tx_idle`` rises after edge 5, as the interface
specification ("Out of service") requires for ``tx_rst_n`` rising while
``oos_req`` is high. The bench's model of the synchronizer took ``oos_req``
at edge 2, because its reset model had cleared ``tx_in_reset`` earlier in
the same time step. Verilator happened to run the two blocks the other way
round. The model now counts the edge that ends the reset as in reset
(``c014964``).

Bench: final drain shorter than the A1 shaper's bound (``line_region``, ``oos``)
--------------------------------------------------------------------------------

::

   BENCH FAIL frame 10400019 of stream 3 never sent (at 826288.3 ns, test line_region, seed 4)

Stream 3 is class A1, whose shaper earns RATE_A1 = 1/8 byte a transmit clock
against the low limit Lo = 64 of the bench's SHAPER_LIMITS. The rule of the
plan ("Shapers") is that an A1 frame starts only at a credit of Lo or more,
and the credit is spent by each byte as it is sent. An A1 frame of M bytes
that starts at Lo therefore leaves the credit at Lo - M(1 - r), and a frame
held behind it waits until the credit is back at Lo, one more clock for the
registered pass flag. Counted from the start of the frame ahead, with rate r
= c / 2^F bytes a clock (c credit steps of 2^-F byte), the longest wait is

   W = M + ceil(M (1 - r) / r) + 1 = ceil(M 2^F / c) + 1 transmit clocks,

and its last byte follows L - 1 clocks later. Lo cancels, as long as the
credit stays above the floor of -65536 bytes. In core clocks, multiply by
12.86 / 8.695. With M = L = 1616 and r = 1/8:

.. list-table::
   :header-rows: 1
   :widths: 50 17 17 16

   * - held A1 frame
     - tx clocks
     - core clocks
     - us
   * - back at Lo after the frame ahead ends, M (1 - r) / r + 1
     - 11,313
     - 16,733
     - 145.5
   * - start, after the frame ahead starts, W
     - 12,929
     - 19,123
     - 166.3
   * - its last byte, W + L - 1
     - 14,544
     - 21,511
     - 187.0
   * - two frames queued, 2 W
     - 25,858
     - 38,245
     - 332.5
   * - the bench's final drain (200 us)
     - 15,552
     - 23,002
     - 200.0

In Verilator seed 4 the final drain began at about 625.8 us with two A1
frames queued. The shaper kept to its rule: the first started at 709.7 us,
when the credit came back to 64 (it had been -901 after a 1216-byte frame
ended at 610.5 us), and after its 1522 bytes the credit stood at -1268, so the
second could start only at about 866.3 us, 40 us after the drain ended. Over
the run every A1 pass flag rose within W of the start before it (11,273,
10,455, 12,927, 8,415 and 8,931 transmit clocks against 12,641, 10,457,
12,929, 8,417 and 9,729), and each frame started one clock after its pass
but one, which started 797 clocks later. What held that one was not traced;
it is less than the 1616 clocks of a largest frame on the line. So the bench
was wrong. ``finish_run`` now drains for at least W = ceil(1616
2^32 / RATE_A1) + 1 transmit clocks for every A1 frame still queued, plus
1616 for every other queued frame that may hold the line first
(``5fb0a3e``). Seed 4 then ends at 890 us and passes, as do the other
``line_region`` seeds and the simulator's ``oos`` 7 and 22, which failed the
same way once the first fix let them run on.

Bench: core outputs judged in the time step of the reset's fall (``oos``, simulator)
------------------------------------------------------------------------------------

::

   BENCH FAIL core data outputs in reset: rcv_data 0009 fair_adv_rate 0000 fair_rcv_rate 0000 (at 310904.1 ns, test oos, seed 30)

The out-of-service sequence lowers ``core_rst_n`` at a falling ``core_clk``
edge, here 310904.1 ns, and the rest check at that edge ran between the
bench's assignment and the reset reaching ``rcv_data`` in the same time
step. The interface specification ("Outputs at rest and in reset") has the
output take its reset value at once, which the design does. The check now
looks 0.2 ns after the edge, as the check on the reset's fall already did
(``41c2d6b``).

Design: copied frame cut by an idle right after byte 19 (``receive``)
---------------------------------------------------------------------

::

   BENCH FAIL rcv: copied frame 763d24258e31001fd4adacf9b24020e4087910101000 (22 bytes, abort 1) not expected (at 811054.9 ns, test receive, seed 1)

In Verilator seed 1 a copied frame was cut by an idle after 20 bytes at
810934.7 ns on ``rxd``, and in the simulator seeds 9 (754449.9 ns) and 20
(1011688.5 ns) the same. Each left on ``rcv_*`` as its 20 bytes and an
empty word with ``rcv_last`` and ``rcv_abort``. The interface specification
("Copied-frame stream") says that a copied frame of 18 to 20 bytes ends
before or on its decision word (bytes 18 and 19) and never appears on
``rcv_*``. ``rlt_rx_parse`` writes the entry of bytes 18 and 19 at byte 19
from the pin register, with ``entry_copy`` set and no abort, before the next
line code is seen. The idle then gives a separate cut entry 10, and
``rlt_copy``, which drops a copy only when its decision entry carries the
abort, has already taken the frame. This is the fault found at the freeze.
A fix would hold the decision entry in ``rlt_rx_parse`` for one receive
clock, so that an idle right after byte 19 marks it last and aborted, and
``rlt_copy`` drops the frame as it does for 18 and 19 bytes.

Design: stray add_credit pulse after a transmit reset of two core periods or more (``resets``)
----------------------------------------------------------------------------------------------

::

   BENCH FAIL add_credit 1000 before the grants after a reset (kind 2, pulse 23.2 ns, 6.5 ns after the release) (at 58910.9 ns, test resets, seed 10)

The interface specification ("Input limits", ``tx_rst_n``) asks for a low
time of at least two core periods (17.39 ns) and says that only a shorter
pulse can leave a stray ``add_credit`` pulse after the release. Its table
under "Reset release" has ``add_credit`` at 0000 until the first grant, 109
to 138 ns after the rise. In the failing runs ``tx_rst_n`` was low for 25 to 31 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - run
     - ``tx_rst_n`` low
     - high again
     - stray pulse
     - after the release
   * - Verilator seed 10
     - 58875.66 ns
     - 58904.42 ns
     - 1000
     - 6.5 ns
   * - Verilator seed 23
     - 72571.04 ns
     - 72596.21 ns
     - 0100
     - 11.5 ns
   * - simulator seed 1
     - 91147.05 ns
     - 91178.21 ns
     - 0010
     - 3.2 ns
   * - simulator seed 30
     - 64077.85 ns
     - 64104.74 ns
     - 0010
     - 9.2 ns

In each, a freed-entry count that the transmit side had pushed into the
credit-return FIFO before the fall reached the core side within two core
clocks after it (``return_valid``, then ``owed_q`` of the
region at 1). The core side's staging link in ``rlt_add_stage`` acts only on
a peer state seen on two edges after its two-flop synchronizer, so it left
RUN at the fourth core edge after the fall, and ``credit_q <= stage_wr_run
&& give_owed`` gave the pulse at that edge, 30 to 32 ns after the fall. A low
time under about four core periods (35 ns) can thus leave the pulse after
the release, where the specification allows it only under two. A
fix would hold ``credit_q`` at 0 and clear ``owed_q`` from a core-clock flag
set at once by the transmit domain's reset and released through two core
flops, so that no pulse can follow the fall by more than one core clock.

Design against the specification's restart edge (top ``oos``, Verilator)
------------------------------------------------------------------------

::

   BENCH FAIL s_axis_send of ringlet 1 first 1 after the restart at core edge 131, expected 128 to 130 (at 141751.1 ns, test oos)

The interface specification ("Out-of-service restart") has the OOS_REQ bit
taken at core edge 95 or 96, the transmit side seeing the open gate at
transmit edge 66 or 67 and reporting at 83 or 84, the requests released at
core edge R, 126 to 128, and ``s_axis_send`` first 1 after R + 2. In seed 13
ring edge 0 was at 139490.109 ns with core edge 1 only 0.04 ns later. The
bit was taken at core edge 96, ``tx_gate_en`` rose at transmit edge 67 and
``tx_ready_q`` at transmit edge 84 (140569.126 ns), 0.80 ns after core edge
125, so ``tx_ready_sync`` rose at 127, ``mac_clkrst`` entered ST_RELEASE at
128, the requests rose at R = 129 and ``s_axis_send`` at 131. Each step keeps
to its own range. From the gate enable at core edge E (97 at the latest),
``tx_ready_q`` comes 18 to 19 transmit periods later, 26.62 to 28.10 core
periods, so R - E is 30 to 32 and R spans 126 to 129. The specification's
range was measured over random phases and misses the 0.9 ns window that
gives 129. The bench checks the specification as written and was not
changed. The likely remedy is in the specification: derive the range (R 126
to 129, ``s_axis_send`` first 1 after core edge 128 to 131) and let the bench
follow it. The RTL would otherwise have to lose a core clock on this path.

Not checked
===========

The RTL was not changed, so the two design faults and the restart edge
stand. The top's extra
``partner_rate`` runs were not swept. Every seed ran once, without random
start states or netlists. The race of the third fix could also arise in
the transmit rest check, for a transmit reset that falls exactly at a
falling ``tx_clk`` edge. No run failed that way, and it was left as it is.
