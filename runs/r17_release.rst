r17: release 1.1
================

Run r17 is the release run of release 1.1, commit ``79f46b1``. On a clean checkout with an empty
build folder::

  make -j2 signoff RELEASE=1 LAYOUT_THREADS=8 TOOL_THREADS=8     (50 min with the hand-off)
  make handoff LAYOUT_THREADS=8 TOOL_THREADS=8

The first command synthesized and laid out every level with its spare cells, signed each off with
``--release``, ran our own checks, laid the flush-epoch ECO onto the routed base with the held
route, signed the ECO levels off the same way and ran the ECO's own checks. It ended with exit
0::

  SIGNOFF PASS erc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS erc_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS erc_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every check ran at the release bars, the record check among them, against the figures that run r16
recorded. Our own checks passed on both revisions: flat timing in both modes and corners with the
input hold credit table, scan shift (10, 14 and 69 chains), the four-state simulation, the final
layout checks with the spare cells, the clock check, the cell count, and the ECO's equivalence
proofs with their planted fault.

README check
------------

The README's figures and those of the integration notes were taken from the reports of run r16,
the working build of the same layouts. We set the release run's reports against r16's, figure by
figure and line by line:

* every figure of the five sign-off reports (``report.json``), 496 of them equal, the only
  differences being the bench's run times (``rtl_simulation_s``) and the ECO top's coverage (99.31%
  of branches against 99.54%, 99.64% of lines against 99.82%), since the bench's random sequence
  depends on the simulator's scheduling;
* our own reports, equal line for line apart from the simulator's run time: the final layout checks
  of the three levels with the spare cells, the cell count (122,660 cells), the clock check, flat
  timing's summary and its input hold credit table, the hold cell reports, the scan shift reports,
  the views' clock and macro slew reports, and the ECO's figures.

So every figure of the README and the integration notes that names run r16 is also run r17's. The
hand-off's own figures (the SDC check, the reference registers) are r17's, from
``build/handoff/``.

Hand-off
--------

``make handoff`` built both revisions' views, netlists, SPEF, SDC and databases of every level,
and every SDC passed its check: reloaded alone, it gives every endpoint the same slack as the
session that wrote it (``handoff sdc ozieri_erc_func: PASS, 63120 lines of endpoint slacks equal
after reloading alone``). The partitions' SDCs carry ``set_max_transition 200`` and the top's the
derates of the typical-only macros.
