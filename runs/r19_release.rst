r19: release 1.2
================

Release run of release 1.2 from a clean checkout of commit 219e6ac, with an empty build folder:
``make -j2 signoff RELEASE=1 LAYOUT_THREADS=8 TOOL_THREADS=8`` and then ``make handoff``. It rebuilt
release 1.1's layouts, held each to run r17's digest, laid the metal fix on the bank and the top,
signed off the fixed base with release 1.1's sequencer, laid the flush-epoch revision on the fixed
base and signed it off, all at sign-off's release bars, ran our own checks of both revisions and
built the hand-off of both.

Verdicts
--------

The run started at 22:44 and ended at 23:40 (sign-off, exit 0); the hand-off followed (exit 0)::

  SIGNOFF PASS erc_bank-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS erc_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc-fix: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS erc_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc-eco: 31 passed; not applicable: antenna, rebuilt, faults

Two of our own checks stand open on the ECO revision, as listed in ``signoff/pending`` and run
r18: the top's clock shift against the fixed base, and the input hold credit that follows from it::

  ozieri_erc slow: arrivals: FAIL 4506 clock pins, 8 new; late shift median +11.01, early +9.99, largest +22.27 ps
  ozieri_erc fast: arrivals: FAIL 4506 clock pins, 8 new; late shift median +6.72, early +6.16, largest +14.35 ps
  ozieri_erc: the clock shift is over 3.0 ps and stands open in signoff/pending (eco_clock_shift)
  eco-flat-timing: the input hold credit misses stand open in signoff/pending (eco_input_credit)

The fixed base's clock comparison against release 1.1 passes (medians 0.00 to 0.01 ps).

Figures
-------

Sign-off's figures equal run r18's: fixed bank setup +4.5 ps, hold +8.1 ps; fixed top +93.3 and
+11.6 ps (shift +0.78 ns); sequencer +8.3 and +6.0 ps; ECO bank +5.3 and +8.1 ps, 174 cells added,
360 nets routed again; ECO top +77.0 and +4.8 ps, 295 cells added and 5 moved, 661 nets routed
again. IR drop and power as in r18. The fixed levels add, remove, resize and move no cell.

Documents
---------

The release is commit cd0157e, the commit after 219e6ac that adds this record and holds the
documents checked against this run's figures.
It differs from the built commit in documents alone (``git diff --stat 219e6ac`` lists only
README.md and files under runs/ and doc/).
