Whole sign-off of every level
=============================

We ran ``signoff run`` whole on the bank, the sequencer and the top, on layouts rebuilt from
synthesis with the flow of run r07 and its ECO stage. The partitions' runs gave SIGNOFF PASS. The
top's first whole run failed on its netlist, its GDS and three configuration items; each was mended
and judged again as described below. The release run, ``make -j2 signoff`` on a clean checkout of
``dd54b16``, rebuilt every level from synthesis and gave::

    SIGNOFF PASS erc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS erc_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ozieri_erc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real    29m7.964s

Its final DEF and netlists are identical to those of the working build that the figures below
come from.

Failures and fixes
------------------

* Bank, slack: the routed bank was 8.8 ps short of setup at the slow corner on lookup and update
  input ports, behind hold cells that the routes no longer needed (24 ps of hold to spare at the fast
  corner)::

      lookup_data[34] -> input53 (BUFx4) -> hold3509 (HB1xp67) -> hold4192 (BUFx2) -> lookup_data_q[34]
      slow: -8.79 ps setup        fast: +24.26 ps hold

  The ECO stage now repairs setup with the level's margin after the routes are extracted, and steps
  such hold cells down one size where their path has hold to spare (60 in the bank). Setup repair
  itself does not size hold cells.
* Sequencer, slack: ``scan_in[9]`` into the first flop of its chain was 5.9 ps short of hold at
  the fast corner, where the flow's own timing had +0.6 ps. Hold repair keeps 8 ps in hand.
* Top, netlist: the partitions' clock buffers and their nets had the same names
  (``partition_clock_N``), which the netlist reader refused, so rtl, structure, crossings, equiv,
  power, ir and gatesim could not run::

      ERROR: Cannot add cell `\partition_clock_0' because a signal with the same name was already created

* Top, GDS: the DEF reader turned the mirrored banks about their placement points without shifting
  them back by their width (u_bank1 at x 83.4 um instead of 265.2 um), and the merge dropped 37,499
  of each bank's cell instances when it handed the partition's copies of library cells to the
  library's own. drc and lvs reported ``8 cells differ between the GDS and the database`` and
  52,349 M1 area markers. The merge now places blocks from the DEF's components and moves the
  instances before it deletes a copy.
* Top, structure: ``ahb_htrans[0]`` is unread, since the slave answers NONSEQ and SEQ alike. It is
  listed under ``[[allow]]``.
* Top, crossings: the bridge's request and acknowledge levels, the core-ready level, the words held
  across the bridge and the two reset synchronizers are listed under ``[[crossing]]``. The pin reset
  reaches the first reset stage through the synchronizer's scan bypass, which only test mode
  selects; that entry is taken on its reason and is not verified by the check.
* Top, levels: a partition's GDS written again after its own run no longer matches that run, so
  the partitions are judged again ahead of the top.

========== ========== ========= ========= ========= ========== ======= ========== ==========
level      verdict    setup     hold      power     cell area  IR drop clock skew DRC
========== ========== ========= ========= ========= ========== ======= ========== ==========
erc_bank   PASS       +10.7 ps  +4.6 ps   33.5 mW   2,457.6    0.52%   23.7 ps    0
erc_seq    PASS       +16.1 ps  +8.3 ps   14.1 mW   4,356.8    0.78%   25.7 ps    0
ozieri_erc PASS       +54.1 ps  +12.5 ps  151.4 mW  3,171.2    0.81%   53.5 ps    0
========== ========== ========= ========= ========= ========== ======= ========== ==========

Areas are in um2, the top's of its own cells. The top's power and IR drop include the partitions
once their own runs have judged their GDS. In the first runs on the working build they had not,
and the top's figures were of its own cells alone (3.2 mW, 0.62%), which is what the first record
held; the release run's record check found that, and the record now holds the whole block's
figure.

Our own checks on the same layouts: flat timing across the hierarchy passes in both modes at both
corners (setup +35.2 ps slow, hold +6.7 ps fast, the bank's input ports the worst), the scan shift
simulation passes on all 69 chains of the top's final netlist with the partitions' final netlists
inside, and the four-state simulation finds all 31 control outputs of the top known from the fourth
edge after reset.
