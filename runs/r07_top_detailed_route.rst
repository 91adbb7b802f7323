Top detailed route
==================

Run r05 left the top globally routed with 4,556 gcell edges over capacity at the banks' pin fields
by the crossing. Rebuilt at the start of this run from ``484a515``, the same flow gave 4,530 edges
(1,672 of them short of tracks), +114.0 ps of setup and +21.5 ps of hold at the slow corner. We
traced the nets that cross the central channel west of the crossing, moved the bank's beat link to
the column channel, and took the top through detailed routing, an ECO stage and GDS. Slack is in ps
from the flow's own reports.

Cause
-----

643 nets crossed the central channel at x = 245 um, where the gcells hold about 630 tracks. Each
bank had its lookup link (90 pins) and beat link (91 pins) on the south face within 30 um of the
crossing, so the NW and SW banks' 362 pins faced each other across the same 30 um of channel. The
beat buffers, four entries of 89 bits a bank, were placed between those pins and the merge at the
crossing, and their wires ran through the lookup pin field::

    cut x = 245 um          nets
    beat_data into u_beat_buffer0/2     99
    u_beat_buffer to u_merge             50
    u_merge, u_steer internal            76
    update hub outputs                   42
    buffer chains (hold, load)          118

Fix
---

* The bank's beat link joins the update link on the east face, which meets the column channel
  (``flow/erc_bank/settings.tcl``). The south face keeps the lookup link alone.
* Each pair of beat buffers is fenced in the column channel beside its banks' beat pins for
  global placement, and holds that stretch alone, so the merge stays at the crossing
  (``flow/ozieri_erc/fences.tcl``).
* The east face uses M6 alone. A bank mirrored in y can't have its M4 and M6 pins on the top's
  tracks at once (the grids' offsets differ by 4 nm), and the end macro blocks M4 above 12 um. The
  partitions are now placed by ``place_macro`` without ``-exact``, which moves each onto the tracks
  of its pins; before, the router found no access to 1,067 partition pins (DRT-0073).
* The partition views' obstructions reached 23 nm past the north and south outline, over the pins'
  ends, and the router reached those pins only through vias on them, inside the partition (1,063
  shorts). The views cut them back to the outline.
* The top's pins keep clear of its own M5 and M6 straps and 2 um from a partition's corner (71 and
  then 5 violations were beside a strap or a partition's edge).
* Every pin of a constant gets its own tie cell in placement. The four banks' epoch pins shared one
  tie cell, and their nets reached 630 ps of slew against 320.
* An ECO stage between detailed route and fill extracts the routes and mends hold with new cells,
  which alone are legalized and routed again. The routed top was 5.5 ps short of hold on port
  paths into the command region, where the clock arrives 62 ps after the mean register.
* The sequencer's hold repair keeps 8 ps in hand, since sign-off found ``scan_in[9]`` 6 ps short at
  the fast corner where the flow's timing had 0.6 ps.

======================================= ========== ============= ========== ==========
run                                     overflow   setup (slow)  hold       route DRC
                                        (edges)                  (slow)
======================================= ========== ============= ========== ==========
before (``484a515``)                    4,530      +114.0        +21.5
beats on the east face (placed views)   303        +105.1        +29.4
beat buffers fenced in the column       117        -5.7          +26.3
channel, others allowed there
fence held alone, setup margin 20 ps    142        +96.2         +25.9
M6 east pins, partitions on tracks      3          +103.5        +32.4      1,063
(routed views)
obstructions cut to the outline         1          +29.6         +16.9      71
top pins clear of straps                2          +42.7         +29.3      3
top pins 2 um from partition corners    2          +119.6        +19.3      0
======================================= ========== ============= ========== ==========

The last row is the global route estimate of the layout that was detail routed clean in the
router's first call. After the ECO stage (1,164 hold cells on 2,300 nets routed again, no violation)
the routed top has +50.5 ps of setup at the slow corner and +12.5 ps of hold at the fast corner in
the flow's own timing; run r08 has the sign-off figures.

What is open
------------

Hold repair at the top adds about 5,800 hold buffers. 2,014 of them sit inside the beat buffers,
between registers on gated and free branches of the tree, and 1,409 on the banks' beat links. The
tree builder does not balance the gated branches against the free ones, and the command region's
registers are clocked about 60 ps after the mean. A balanced tree would save most of them; we have
not tried it.
