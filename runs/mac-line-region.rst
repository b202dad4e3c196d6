===============================================
The line's region under other regions' writes
===============================================

A frame on the line takes one add word every two transmit clocks, and the
partition's staging for its region holds 16 words, so the add buffer must
read that region's words in time however busy its SRAM is with ingress
writes. Release 1.0.1 gives a waiting read slot to the lowest-numbered region
that may fetch, so the regions below the one on the line can take the slots
while the client writes at one beat a cycle (DR-14 in the design review, found
by reading the RTL). The top's own bench now runs the case. We ran it on
release 1.0.1's RTL (commit ``3bcd0d4``) before any change to the RTL.

What ran
========

The check is a part of ``+test=fairness +seed=5`` that runs on ringlets 1 to 3
while ringlet 0 ramps its fair rate. For each region in turn, a largest frame
of that region is added to one ringlet, and as soon as its byte 21 has left on
txd, the client sends a largest frame of every other region to the same
ringlet, lowest region first, at one beat a cycle. No add frame may end with
the abort code. Each burst must end while the long frame is still on the line.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 22 28

   * - region on the line
     - ringlet
     - long frame
     - burst
     - result on release 1.0.1
   * - A
     - 1
     - A0, 512 bytes
     - B and C, 1616 bytes each, 404 beats in 421 cycles
     - passed, no abort
   * - B
     - 2
     - B, 1616 bytes
     - A0 512 and C 1616 bytes, 266 beats in 271 cycles
     - failed, the B frame aborted after 113 bytes
   * - C
     - 3
     - C, 1616 bytes
     - A0 512 and B 1616 bytes, 266 beats in 271 cycles
     - failed, the C frame aborted after 113 bytes

C on the line behind A and B, the reviewed case, fails as the review
predicted. B on the line behind A fails the same way, and A on the line, which
wins every read slot, passes. The failing lines of the log::

  line's region: r2_txd: class 1 add frame tag 1013 of 1616 bytes ended with the abort code after 113 bytes, region 1 on the line under the other regions' writes
  line's region: r3_txd: class 0 add frame tag 1016 of 1616 bytes ended with the abort code after 113 bytes, region 2 on the line under the other regions' writes

The run's BENCH FAIL line names the first failure of the run, which is an A0
window of the check "A0 under a held A1" (run mac-a0-held).

Results on release 1.1
======================

Release 1.1 has four regions, and the check now runs all four on ringlets 2
and 3. On the release 1.1 RTL (merge ``1fd5e5f``) no add frame ends with the
abort code:

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 46

   * - region on the line
     - ringlet
     - long frame
     - burst
   * - A0
     - 2
     - A0, 512 bytes
     - A1 256, B and C 1616 bytes, 436 beats in 462 cycles
   * - A1
     - 3
     - A1, 256 bytes
     - A0 512, B and C 1616 bytes, 468 beats in 491 cycles, which cover the
       rest of the A1 frame
   * - B
     - 2
     - B, 1616 bytes
     - A0 512, A1 256 and C 1616 bytes, 298 beats in 309 cycles
   * - C
     - 3
     - C, 1616 bytes
     - A0 512, A1 256 and B 1616 bytes, 298 beats in 310 cycles

The RTL at the freeze, with the partition's eight-word start and the add
buffer's descriptor sent at once (run mac-cm-11), gives the same result: no
add frame ends with the abort code in any of the four regions.

What is not checked
===================

* Each region is run once, at one position of the burst inside the long frame
  (as soon as its byte 21 has left) and with one largest frame per other
  region. Smaller bursts or other offsets were not tried.
* The region layout and largest frames are the reset values. The run does
  not check how far the staging of the line's region falls, only that no add
  frame is aborted.
* Ringlet 0 does not run the case, because it ramps its fair rate meanwhile,
  and on release 1.1 ringlet 1 does not either, because it carries the rates
  that the ramp checks.
