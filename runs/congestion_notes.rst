Congestion and pin access fixes
===============================

These notes gather the fixes that took the top and the bank from overflowing global routes and
router violations to the clean layouts of run r08. Each gives the cause, the change and the figures
before and after it, as the run records and commit messages hold them. Overflow counts gcell edges
over capacity at global route, router violations come from the detailed router's report, and slack is
the flow's own in ps (setup at the slow corner, hold at the corner named). Where a figure was never
recorded, the table says so.

Beat link moved to the column channel
-------------------------------------

Every bank had its lookup link (90 pins) and beat link (91 pins) on its south face within 30 um of
the crossing, so 724 wires met the central channel there. At x 245 um, 643 nets crossed the channel
where the gcells hold about 630 tracks, and the beat buffers sat between the beat pins and the merge,
with their wires through the lookup pin field. The beat link now leaves on the east face, beside the
update link, into the column channel (``c4767af``), and each pair of beat buffers is fenced in the
column channel beside its banks' beat pins for global placement (``3357fd8``).

=========================================== ========= ============ ============ ==============
top, run r07                                overflow  setup        hold (slow)  router
                                                                                violations
=========================================== ========= ============ ============ ==============
before (``484a515`` rebuilt)                4,530     +114.0       +21.5        not routed
beats on the east face                      303       +105.1       +29.4        not routed
beat buffers fenced, others allowed there   117       -5.7         +26.3        not routed
fence held alone, setup margin 20 ps        142       +96.2        +25.9        not routed
=========================================== ========= ============ ============ ==============

The commit that fenced the beat buffers and put the partitions on the tracks gives 5,529 edges before
its changes, a figure that no record explains.

Partitions on the top's tracks
------------------------------

A bank mirrored in y can't have both its M4 and its M6 pins on the top's tracks (the grids' offsets
differ by 4 nm), and the end macro blocks M4 above 12 um, so the east face uses M6 alone. The
partitions are placed by ``place_macro`` without ``-exact``, which moves each onto the tracks of its
pins. Before, the router found no access to 1,067 partition pins (DRT-0073).

=========================================== ========= ============ ============ ==============
top, run r07                                overflow  setup        hold (slow)  router
                                                                                violations
=========================================== ========= ============ ============ ==============
before (fence held alone)                   142       +96.2        +25.9        not recorded;
                                                                                1,067 pins
                                                                                without access
M6 east pins, partitions on tracks          3         +103.5       +32.4        1,063
=========================================== ========= ============ ============ ==============

The 1,063 violations after this step were shorts at the partitions' pins, which the next fix removed.

Views cut to the outline
------------------------

The partition abstract's obstructions reached 23 nm past the north and south outline, over the pins'
ends, so the top's router reached those pins only through vias on them, inside the partition. The
views now cut every obstruction back to the outline (``d1e34ee``).

=========================================== ========= ============ ============ ==============
top, run r07                                overflow  setup        hold (slow)  router
                                                                                violations
=========================================== ========= ============ ============ ==============
before                                      3         +103.5       +32.4        1,063
obstructions cut to the outline             1         +29.6        +16.9        71
=========================================== ========= ============ ============ ==============

The record does not say why setup fell to +29.6 ps in this run. The two runs that followed read
+42.7 and +119.6 ps.

Top pins clear of straps and partition corners
----------------------------------------------

Pins beside a strap on their own layer left the router's escapes shorted to it, and pins at a
partition's corner left spacing violations beside the partition's edge. The top's pins now keep clear
of its M5 straps (north and south edges, 0.12 um) and M6 straps (west and east, 0.2 um), and 2 um from
any partition's corner (``401e14d``).

=========================================== ========= ============ ============ ==============
top, run r07                                overflow  setup        hold (slow)  router
                                                                                violations
=========================================== ========= ============ ============ ==============
before                                      1         +29.6        +16.9        71
pins clear of the straps                    2         +42.7        +29.3        3
pins 2 um from partition corners            2         +119.6       +19.3        0
=========================================== ========= ============ ============ ==============

The records differ on how many of the 71 violations lay beside a strap or a partition's edge: the
commit gives 66, the floorplan script's comment 62 beside a strap, and the run record "71 and then
5", against 3 in its own table. The last row is the global route estimate of the layout that routed
clean in the router's first call. After the ECO stage the routed top had +50.5 ps of setup at the
slow corner and +12.5 ps of hold at the fast one, and r08's sign-off found +54.1 and +12.5 ps.

Tie cells for each constant pin
-------------------------------

Synthesis tied the four banks' epoch pins (``cfg_epoch``, 8 bits a bank) to one tie cell, and at the
routed top those nets reached 630 ps of slew against the limit of 320 ps. Placement now gives every
pin of a constant its own tie cell beside it (``85ceb0e``).

================== ============= ==============
top                slew on the   limit
                   epoch nets
================== ============= ==============
before             630 ps        320 ps
after              not recorded  320 ps
================== ============= ==============

Overflow, router violations and slack were not recorded for this change alone. No run records the
slew of those nets after it; the routed top of run r07 and r08's sign-off, whose electrical checks
passed, are the only later evidence.

Bank pins three tracks apart
----------------------------

The bank's first detailed route left 51 violations, all at its pins: with pins two tracks apart the
router's escapes from neighbouring pins shorted, and pins beside an M5 or M6 strap had no room to
leave. The pins are now three tracks apart and clear of the straps, with 0.12 um kept west of each M5
strap, whose edge via stack reaches that way (``98107c3``, ``2c1aca1``). A later fix measured the M6
strap exclusions from the strap's lower edge instead of its centre, after two update pins sat 52 nm
below a strap and left two spacing violations (``2850363``).

=============================== ============ ============ ============ ============
bank, run r03                   router       overflow     setup        hold (fast)
                                violations
=============================== ============ ============ ============ ============
pins two tracks apart           51           not recorded not recorded not recorded
three tracks apart              38           not recorded not recorded not recorded
clear of the M5 and M6 straps   16           not recorded not recorded not recorded
0.12 um west of each M5 strap   0            4            -2.1         -7.8
=============================== ============ ============ ============ ============

The last row is the bank's final layout of run r03. The commit of the second step gives 16 for the
second and third steps together, and the next commit gives 3 violations beside the M5 VSS straps'
edge vias before the last step, a count the run record leaves out. The sequencer went to 0 the same
way: the run record gives 8 before, the commit that resized it 4 (``7c36812``). Overflow and slack
were not recorded for the steps before the last.

Register-file pins of the sequencer
-----------------------------------

On the frozen outline (runs r11 and r12) the sequencer's routes left violations in every round at
``u_lane1`` ``rdata_out[32]``. The register file's M4 pins are 24 nm squares at its edge, some level
with its M4 supply rails 24 nm further in, and the two lanes' facing pins share the channel's M4
tracks. Kept on the tracks, the router reached that pin from past its end and shorted the rail.

=============================== ============ ============ ============ ============
sequencer, runs r11 and r12     router       overflow     setup        hold (fast)
                                violations
=============================== ============ ============ ============ ============
wires on the tracks             3            not recorded not recorded not recorded
M4 blockage over the gap        412          not recorded not recorded not recorded
vias kept inside the pins       3            not recorded not recorded not recorded
wires may leave the tracks      0            not recorded +1.5 ps      +5.2 ps
=============================== ============ ============ ============ ============

The last row is the r12 layout, with sign-off's setup and hold; the other rows give the router's
report only.
