========================================
Partition mutants on the release 1.1 RTL
========================================

The two partition fixes after the freeze (``cc736ad`` and ``82dc40f``)
changed the RTL, so the sign-off command drew its 30 and 20 mutants again.
On commit ``047c56b`` the partition's own bench catches 27 of 30 over all
modules and 18 of 20 in control logic (run ringlet-signoff-w11, a whole run in
the work tree), against bars of 26 and 14. The same figures came from the
clean-clone run on ``6550aeb`` (ringlet-signoff-11a) and from the release
run on ``1b0a528`` (ringlet-signoff-11).

Survivors and why no test at the pins catches them, each read through the
RTL. None was proved by a tool.

* 14, the PTQ SRAM's read enable stuck at 1 during writes (as at the
  freeze). A write also loads the SRAM's output register, but the PTQ takes
  each read word at the edge where such a write would replace it.
* 28, the fairness limit's open flag loaded at a phase where it already
  holds that value (as at the freeze).
* 108 (control), the copy replay's end term stuck at 0. It was 107 at the
  freeze. The term needs a frame that ends on its decision word, at most 20
  bytes, and every such frame is dropped, the 20-byte frame cut by an idle
  now included.
* 20, the new transmit-reset synchronizer in the core clock. The drawn
  change holds the ``por_n`` input of its output select
  (``test_mode ? por_n : stage2_q``) at 0. That input is the partition's
  core reset net, which the report names after a FIFO synchronizer that
  shares it, and the select reads it only in test mode, which no functional
  run sets. The same output stuck
  at 0 in functional mode stops every credit, and a scratch copy with that
  change failed ``+test=traffic +seed=1`` with ``credits 0 0 0 0``.
* 92 (control), the copy writer keeping a frame after its decision entry
  says "not copied". The rest of that frame then goes into the copy FIFO,
  but the core side drops every entry of a frame whose decision entry has no
  copy flag, and the FIFO drains at the core clock, faster than entries
  arrive, so nothing reaches a pin.

Not done: a proof of 20 or 92.
