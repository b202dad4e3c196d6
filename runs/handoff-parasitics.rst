==============================
Hand-off parasitics of the top
==============================

The release 1.0 hand-off, built by ``make handoff`` in the clean clone of
``0848445``, gave the top a worst setup slack of +0.412 ns at the slow corner
in its own constraint session. Sign-off gives +0.618 ns on the same layout
(mac-signoff-release). The release note gives the gap as 0.2 ns and
describes the hand-off parasitics as extracted with the kit's via
resistances. We timed both SPEF files of the top again on one
design, found the cause in the extractor and changed the hand-off to extract
as sign-off does (runs handoff-parasitics, on the release build).

Both figures again
==================

``scripts/spef_slack.tcl`` times the top in OpenROAD at the slow corner, one
SPEF file a session: the hand-off netlist of ``rpr_mac``, the partition's slow
Liberty view, the cell and SRAM libraries at 1.08 V and 125 C, and the
functional constraints with propagated clocks. Every driver was annotated in
each session.

.. code-block:: text

   sign-off SPEF (mac-signoff-release)   worst slack max 0.6185
   release 1.0 hand-off SPEF             worst slack max 0.4126
   Found 0 unannotated drivers.

The sign-off figure is exactly that of sign-off's own setup report, on the
same path (``u_axis_in.ring_q[1]`` to ``u_axis_in.headroom_q[21]``,
``core_clk``).

Cause
=====

Every setting of the old hand-off extraction agreed with sign-off:

* the kit's pattern rules, model 0, in both
* via resistances of the technology LEF (Cont 22, Via1 to Via4 20, TopVia1
  4 and TopVia2 2.2 ohm)
* capacitance scaled by 1.12 in the SPEF's unit line at the slow corner, 1.0
  at the typical and 0.88 at the fast corner
* couplings read as grounded capacitance at factor 1 by both timers (the
  defaults of ``read_spef``), sign-off's extraction grounding couplings below
  0.1 fF
* the same libraries at 1.08 V and 125 C, since the SPEF carries no
  temperature and the corner names (``slow``, ``slow_1p08V_125C``) are labels
  only

Wire and via resistance from driver to the farthest sink agree within 2.5% on
every net of the worst path. What differs is the extractor. The old hand-off
ran the router's own extraction, and sign-off runs OpenROAD's. From the same
routed top the router wrote 644.3 pF summed over the nets before the scale,
against 620.5 pF, and 336.6 pF of it as couplings against 204.2 pF. Its
extraction from the routed DEF gave the same file as from its database, so
the geometry is not the cause. The nets of the worst path that run on
TopMetal1 came out 14 to 19% higher, short nets on Metal2 to Metal4 a few
tenths of a femtofarad higher, and nets on Metal5 alone within 4%. None of the
router's extraction options and none of its older engines came within 0.1 ns
of sign-off, as the notes on the tools record.

``scripts/compare_spef_paths.py`` splits the difference of each path
(hand-off minus sign-off, ns):

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 13 13

   * - endpoint
     - launch clock
     - data, cells
     - data, wires
     - capture clock
     - slack
   * - ``u_axis_in.headroom_q[21]``
     - +0.093
     - +0.199
     - +0.005
     - +0.085
     - -0.206
   * - ``u_axis_in.send_q[1]``
     - +0.093
     - +0.212
     - +0.005
     - +0.086
     - -0.205
   * - ``u_rcv_buf.rdata_q[88]``
     - +0.065
     - +0.085
     - +0.004
     - +0.067
     - -0.101
   * - ``u_rcv_buf.rdata_q[84]``
     - +0.065
     - +0.057
     - +0.002
     - +0.067
     - -0.066
   * - ``u_axis_in.headroom_q[19]``
     - +0.093
     - +0.193
     - +0.005
     - +0.085
     - -0.201

The loss is cell delay driven by load and slew, on the data path and on both
clock paths, and hardly any of it is wire delay. The clock trees grow by
nearly the same amount at launch and capture (7 ps apart, with 6 ps more
pessimism removed), so the skew barely moves and the data path carries the
loss. Some nets of the worst path (load seen by the driver, wire capacitance
and driver-to-sink resistance):

.. code-block:: text

   driver                      load sign-off/hand-off  wire sign-off/hand-off  R sign-off/hand-off
   clkbuf_0_core_clk/Y           89.30   98.70 fF        48.99   58.45 fF       189.2  188.4 ohm
   clkbuf_6_0_0_core_clk/X      163.50  188.80 fF       136.58  161.88 fF       283.0  279.4 ohm
   clkbuf_8_1_0_core_clk/X      150.60  173.40 fF       130.69  153.51 fF       221.4  220.1 ohm
   u_axis_in.ring_q[1]/Q        100.10  114.80 fF        92.27  107.00 fF       339.7  334.1 ohm
   _31348_/X                    132.20  148.80 fF       115.77  132.41 fF       650.9  636.0 ohm
   rebuffer11916/Y               35.60   35.60 fF        20.59   20.57 fF       218.1  216.6 ohm

The five worst paths in absolute terms (ns):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - endpoint
     - launch insertion, sign-off / hand-off
     - data delay, sign-off / hand-off
     - capture insertion, sign-off / hand-off
     - slack, sign-off / hand-off
   * - ``u_axis_in.headroom_q[21]``
     - 2.226 / 2.319
     - 7.381 / 7.585
     - 2.013 / 2.099
     - +0.619 / +0.413
   * - ``u_axis_in.send_q[1]``
     - 2.226 / 2.319
     - 7.378 / 7.595
     - 2.011 / 2.096
     - +0.621 / +0.416
   * - ``u_rcv_buf.rdata_q[88]``
     - 1.984 / 2.049
     - 7.401 / 7.490
     - 2.035 / 2.102
     - +0.677 / +0.576
   * - ``u_rcv_buf.rdata_q[84]``
     - 1.984 / 2.049
     - 7.398 / 7.457
     - 2.034 / 2.101
     - +0.679 / +0.613
   * - ``u_axis_in.headroom_q[19]``
     - 2.226 / 2.319
     - 7.221 / 7.418
     - 2.014 / 2.099
     - +0.758 / +0.557

Fix
===

The hand-off extracts each corner in OpenROAD from the routed DEF, with the
kit's LEF read fresh (so its via values), model 0 of the kit's rules and the
corner's scale in the unit line (``scripts/handoff_parasitics.tcl``). The
netlists and the top's abstract come from a session of their own. All six
SPEF files of the rebuilt hand-off equal sign-off's but for the date line,
and the netlists, the abstract and the pin order equal those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, slow corner, ``core_clk`` setup
     - OpenROAD session
     - hand-off constraint session
   * - sign-off SPEF (mac-signoff-release)
     - +0.6185 ns
     - not run
   * - release 1.0 hand-off SPEF
     - +0.4126 ns
     - +0.4122 ns
   * - rebuilt hand-off SPEF (handoff-parasitics)
     - +0.6185 ns
     - +0.6183 ns

The rebuilt SPEF also moves the hand-off session's worst hold at the fast
corner from +0.084 ns to +0.077 ns (``core_clk``), which is sign-off's figure,
so the old file was 7 ps optimistic on hold too. The partition's own session
moves from +1.887 ns to +1.921 ns on ``core_clk`` at the slow corner.

Checks
======

The hand-off SPEF files, netlists and abstract were rebuilt in the
worktree's own build with the release layouts linked in, and then the
targets that read them.
``make check-handoff-sdc`` passed on all four constraint files, and
``check-handoff-sdc-bad``, ``check-handoff-lef`` and ``check-handoff-pins``
passed as before:

.. code-block:: text

   build/handoff/rpr_ringlet.func.sdc: stands alone and times as the committed constraints
   build/handoff/rpr_ringlet.shift.sdc: stands alone and times as the committed constraints
   build/handoff/rpr_mac.func.sdc: stands alone and times as the committed constraints
   build/handoff/rpr_mac.shift.sdc: stands alone and times as the committed constraints

The resolved constraint files differ from those of release 1.0 in their
reference registers, because the register nearest the mean clock arrival
depends on the parasitics.

Not run or still open:

* the whole ``make handoff``, so the top's Liberty models, the manifest and
  the GDS check were not made again on the new SPEF files
* the 7 ps between the partition's hand-off session (+1.921 ns) and its
  sign-off (+1.914 ns in ringlet-signoff-release) on the same SPEF, which
  was not examined
* the hand-off folder of release 1.0 still holds the router's SPEF files and
  must be made again before it is sent
