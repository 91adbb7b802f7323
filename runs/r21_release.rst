r21: release 1.3 from a clean checkout
======================================

The release run takes a clean checkout, with an empty build folder, through ``make -j2 signoff
RELEASE=1`` and then ``make handoff``: every level of release 1.1 rebuilt to GDS and held to run
r17's digest, the metal fix and the ECO revision laid on it, every level of both revisions signed
off at sign-off's release bars, and our own checks of both.

First attempt
-------------

A release run from a clean checkout of 27253f2 (05:40 to 07:50) gave::

  SIGNOFF PASS erc_bank-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS erc_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc-fix: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS erc_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc-eco: 31 passed; not applicable: antenna, rebuilt, faults

Our checks of the fixed base passed, the clock comparisons included (medians 0.00 to 0.02 ps). Our
route comparison of the ECO bank failed, and the run stopped there, before the hand-off::

  route_diff: FAIL nets removed 0, clock nets changed 1, nets moved 0 (new 173, patched 146, freed 27,
  removed by the patch 9, clock allowed 0): clknet_leaf_34_clk (clock, patched)

The ECO's second repair round had resized ``cfg_epoch_q[2]``, a bank register that the patch
touches, from SDFHx1 to SDFHx3; its clock pin moved, and its clock leaf was routed again. The
working build of run r20 had not run the route comparison on its last ECO layouts. Commit 37eaa69
holds every register and clock gate during the ECO's repair; on it the working build passes every
route and clock comparison (run r20).

Sign-off figures of this attempt: fixed bank setup +3.7 ps, hold +8.1 ps, IR drop 0.78%, power
33.72 mW, 36 nets routed again; sequencer +8.3 and +6.0 ps; fixed top +93.3 and +11.6 ps, shift
+0.78 ns, power 152.32 mW, 33 nets; ECO bank +5.0 and +8.0 ps, 173 cells added, 9 removed, 9 resized,
1 moved, 356 nets.

Second attempt
--------------

The release run of 37eaa69 started at 07:55 and had not ended when this record was written.
