r14: release 1.0
================

Run r14 is the release run of release 1.0, commit ``f07deb0``. On a clean checkout with an empty
build folder::

  make -j2 signoff RELEASE=1 LAYOUT_THREADS=8 TOOL_THREADS=8     (42 min with the hand-off)
  make handoff LAYOUT_THREADS=8 TOOL_THREADS=8

The first command synthesized and laid out every level, signed each off with ``--release``, ran our
own checks, laid the flush-epoch ECO onto the routed base, signed the ECO levels off the same way
and ran the ECO's own checks. It ended with exit 0:

::

  SIGNOFF PASS erc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS erc_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS erc_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ozieri_erc-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the five reports equals that of run r13 in the working build (the record check
passed against ``runs/signoff.csv``), apart from the bench's run time and the ECO top's coverage
(99.31% of branches against 99.54% in r13), since the bench's random sequence depends on the
simulator's scheduling. Our own checks passed on both revisions: flat timing, scan shift (10, 14
and 69 chains), four-state simulation, final layout checks, the clock check, the cell count
(124,969 cells) and the ECO's equivalence proofs with their planted faults.

The hand-off of both revisions passed its SDC check for every level and mode; each reloaded SDC gave
every endpoint the same slack as the session that wrote it.

Two earlier attempts at this run failed on make rules, not on the design, and were stopped: under
``make -j2`` our flat timing started before any layout (the steps of ``make signoff`` now run in
order, each with its own steps in parallel), and the ECO top looked for a database of the kept
sequencer under ``build/eco`` (its files are now reached through the link). The hand-off's SDC check
of the ECO top then failed on a timer warning inside its slack list, which the check now leaves out.
