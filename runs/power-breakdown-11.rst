==================================
Power breakdown of release 1.1
==================================

Before any RTL change of release 1.2 we took the power of release 1.1 apart,
on its routed layouts and on the sign-off workloads, to find the registers
worth gating.

Both levels were built from ``1b0a528`` in a clean clone with the thread count
fixed at four (``make final-rpr_ringlet views-rpr_ringlet final-rpr_mac``).
One sign-off power check on each level (``signoff run ... --only power``,
runs ringlet-power-11 and mac-power-11) then simulated the workload on the
final netlist, partition ``+test=traffic +seed=1`` and top ``+test=workload
+seed=1``, and gave the power of every instance at the typical corner with
the sign-off's window. Both totals equal the signed-off figures: 31.53 mW at
the partition, and 44.82 mW for the top's own cells, which with four
partition copies of 31.53 mW from the partition's own run make 170.94 mW.

``make power-breakdown`` (``scripts/power_breakdown.py``, run
power-breakdown-11) reads those runs. It puts every instance into a group and
splits register power into two parts. ``scripts/power_split.tcl`` times the
registers again in the same database, parasitics and activity with their
data, scan and reset pins held still, and what remains is the clock pin's
internal power. Switching power of the clock nets, register clock pins
included, belongs to the tree's buffers that drive them. ``make
power-breakdown-bad`` feeds the script a copy of the partition's run with one
power figure unreadable, and the script refuses it with exit 1 and the line
named.

Groups
======

Partition, 31.53 mW (ringlet-power-11):

.. code-block:: text

   =================================  ==========  ==========  ==========  =======
   group                              internal    switching   total       share
   =================================  ==========  ==========  ==========  =======
   clock tree buffers and wire           2.948       5.753       8.701     27.6%
   clock gates                           0.002       0.010       0.013      0.0%
   register clock pins                  21.020       0.000      21.020     66.7%
   register data and outputs             0.400       0.104       0.504      1.6%
   combinational logic                   0.260       0.840       1.100      3.5%
   SRAM macros                           0.179       0.002       0.180      0.6%
   leakage                                                       0.010      0.0%
   =================================  ==========  ==========  ==========  =======

Top's own cells, 44.82 mW (mac-power-11); the partitions are counted from
their own run, 4 x 31.53 mW:

.. code-block:: text

   =================================  ==========  ==========  ==========  =======
   group                              internal    switching   total       share
   =================================  ==========  ==========  ==========  =======
   clock tree buffers and wire           6.068       7.269      13.337     29.8%
   clock gates                           0.087       0.071       0.158      0.4%
   register clock pins                  27.744       0.000      27.744     61.9%
   register data and outputs             1.136       0.219       1.356      3.0%
   combinational logic                   0.311       1.091       1.403      3.1%
   SRAM macros                           0.803       0.008       0.810      1.8%
   partitions                            0.000       0.000       0.000      0.0%
   leakage                                                       0.016      0.0%
   =================================  ==========  ==========  ==========  =======

Register clock pins are two thirds of the power at both levels, and the
clock tree above them most of the rest. Data-dependent register power,
logic and SRAMs together are under 6%. The SRAMs are enabled only when they
are read or written and stay as they are.

Registers by unit
=================

A bank is a register of the RTL (its name less the bit index), found by its
name in the final netlist. Its load duty is the share of its clock's cycles
in which it can change, from the output toggles of its flops on the
workload: the busiest flop gives the least duty and the sum over the flops,
at most 1, the highest. A bank is a candidate when synthesis built it with a
load enable, it has at least 8 flops, it is not on the never-gated list, and
gating at its highest duty saves more than its gates cost. A gate serves at
most eight flops and costs 1.78 uW at 115 MHz, the mean of the top's 44
ingress FIFO entry gates on the workload. The saving counts register clock
pins only, so the leaf wires of the tree that stop with a gate come on top.

Partition:

.. code-block:: text

   =================================  ======  ==========  ==========  ==========  ==========
   unit                               flops   registers   clock pins  candidate   saving
                                              mW          mW          flops       mW
   =================================  ======  ==========  ==========  ==========  ==========
   u_tx.u_add_stage                     1789     6.746       6.664        1384       4.553
   u_tx.u_stq                            726     1.953       1.924         569       1.067
   u_tx.u_fairness                       565     1.706       1.667         418       1.037
   u_tx.u_fair_cross                     329     1.282       1.279         208       0.779
   u_ring_node.u_tx_load                 538     1.196       1.193         524       1.104
   u_rx_cross.u_copy_fifo                408     1.181       1.155         352       0.836
   u_rx_cross.u_transit_fifo             408     1.157       1.113         352       0.700
   u_tx.u_intake                         377     1.031       1.007         352       0.746
   u_copy                                208     0.856       0.844         192       0.657
   u_tx.u_ptq                            283     0.794       0.756         226       0.387
   u_tx.u_tx_sel                         239     0.771       0.704          48       0.099
   u_rx_parse                            213     0.683       0.628         144       0.365
   u_ring_node                           405     0.443       0.422         350       0.326
   u_rx_cross.u_fair_fifo                104     0.380       0.380          64       0.204
   u_ring_node.u_rx_stat                 135     0.284       0.281         128       0.252
   u_ring_node.u_rx_load                 110     0.246       0.246          96       0.203
   u_ring_node.u_tx_stat                 123     0.244       0.240         116       0.195
   u_tx                                   58     0.174       0.173           0       0.000
   u_ring_node.u_core_stat                39     0.106       0.103          32       0.083
   u_rx_cross                             21     0.097       0.096          16       0.076
   u_tx.u_tx_if                           10     0.059       0.027           0       0.000
   u_ring_node.u_core_load                16     0.053       0.053           0       0.000
   u_rx_if                                10     0.046       0.026           0       0.000
   u_core_reset                            2     0.010       0.010           0       0.000
   u_tx.u_tx_reset_core                    2     0.010       0.010           0       0.000
   u_tx_reset                              2     0.007       0.007           0       0.000
   u_rx_reset                              2     0.007       0.007           0       0.000
   u_tx.u_sync_oos                         2     0.007       0.007           0       0.000
   total                                7124    21.529      21.020        5571      13.670
   =================================  ======  ==========  ==========  ==========  ==========

Top's own cells:

.. code-block:: text

   =================================  ======  ==========  ==========  ==========  ==========
   unit                               flops   registers   clock pins  candidate   saving
                                              mW          mW          flops       mW
   =================================  ======  ==========  ==========  ==========  ==========
   u_add_buf                            2924    13.523      13.243        1036       4.381
   u_rcv_buf                            1590     7.260       7.038         752       2.948
   u_axis_in                            2575     3.047       2.364         206       0.924
   u_fair_xchg                           276     1.291       1.290           0       0.000
   u_regs.u_cfg_load                     350     1.010       1.010         336       0.911
   u_regs.u_stat_sync                    279     0.837       0.833         272       0.780
   u_clkrst                              132     0.616       0.614           0       0.000
   u_ring_master                         533     0.563       0.555         416       0.346
   u_axis_out                            684     0.526       0.364           8       0.031
   u_regs                                260     0.270       0.268         225       0.215
   u_clkrst.u_sync_idle                    8     0.040       0.040           0       0.000
   u_clkrst.u_sync_ready                   8     0.040       0.040           0       0.000
   u_clkrst.u_sync_los                     8     0.040       0.040           0       0.000
   u_clkrst.u_sync_gate                    8     0.027       0.027           0       0.000
   u_clkrst.u_core_rst                     2     0.010       0.010           0       0.000
   u_clkrst.u_tx_rst                       2     0.007       0.007           0       0.000
   u_clkrst.u_ring_rst                     2     0.002       0.002           0       0.000
   total                                9641    29.107      27.744        3251      10.536
   =================================  ======  ==========  ==========  ==========  ==========

By clock domain, the candidates would save at the partition 5.31 mW in
``core_clk`` (87 banks, 1,456 flops), 2.45 mW in ``rx_clk`` (45 banks, 1,024
flops), 0.76 mW in ``ring_clk`` (9 banks, 798 flops) and 5.15 mW in
``tx_clk`` (97 banks, 2,293 flops), and at the top 9.68 mW in ``core_clk``
(79 banks, 2,306 flops) and 0.86 mW in ``ring_clk`` (22 banks, 945 flops).
The bank tables are ``build/power/LEVEL.banks.tsv``.

Conclusions
===========

* The partition's goal needs 4.73 mW (31.53 to 26.8). The banks outside
  ``tx_clk`` give 8.52 mW, so the goal does not depend on the transmit banks,
  which wait for the trial tree.
* The top's goal (170.94 to 145.3 mW) is reached with the partitions at 26.8
  mW and the top's own cells 6.7 mW lower; its own candidates give 10.54 mW.
* Some large registers written in every cycle hardly change: the fair-rate
  copies of ``mac_fair_xchg`` (256 flops), ``queued_q``, ``discards_q`` and
  ``credit_q`` of the add buffers, and the partition's fairness timers'
  periods. They count as candidates only once the RTL gives them an enable.

Not measured here: glitch power (the sign-off's activity comes from a run
without cell delays) and the tree's leaf savings. The duty of a bank is
bounded, not counted cycle by cycle.
