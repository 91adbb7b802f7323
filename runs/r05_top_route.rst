Top global route
================

The top placed and built its tree with slack, but its global route failed: the first route detoured,
design repair then put 22,423 buffers on 5,741 long wires, and the judged route overflowed. We read
the congestion of a plain global route (no repair, ``-allow_congestion``) on the tree's database by
gcell, layer and net, found what made the routes detour, and judged every fix at global route with
one run. The top now routes globally with setup and hold met, but 4,556 gcell edges still overflow
around the crossing, so it was not detail routed. Slack is worst setup (total) and worst hold, in ps,
on the judged route's estimates.

Cause
-----

*Buffers thrown out of the hub.* The plain route of the tree's database overflowed on 91,979 gcell
edges, and the top's registers were 1,072 ps short. Wire length had grown by a quarter with the tree:
hold repair added 2,164 buffers and 61,000 um of wire. Repair legalizes each buffer as it inserts it,
and legalization keeps a cell that joins no fence out of every fence, so a hold or load buffer on a hub
net was set down at the hub's west edge (x 170 um), 70 um from the bank pin it drives. 399 hold and
about 150 load buffers stood in the 13 um west of the hub's fence. The stray-adoption step came after that
legalization and left any cell at a partition pin where it stood. The nets out to those buffers and
back ran the length of the central channel, and the router, short of horizontal tracks there, took
them over the banks on M7 and then horizontally over a bank, where the top has no capacity::

    _0743_  2 pins, 102 um between pins, 406 um of guides: up M7 over bank 0,
            along M6 and M2 at y 172 and 188 um (capacity 0), back down M7

*Repair of the routes.* On these detours design repair found 828 slew, 413 capacitance and 5,741
long-wire misses, and 4,348 nets over blocks that it buffers for sharper edges. Once the detours
were gone it still buffered 6,439 nets, nearly all for sharper edges, against 5 slew violations,
and setup was 42 ps worse after it than without it.

*Clock balance.* ``core_clk`` entered at the north-west corner, 250 um from the banks' clock pins at
the crossing. Once the tree grew shorter without the stray buffers (mean register arrival 316 ps at
the slow corner), a bank pin had to be clocked 75 to 95 ps after the port, and the earliest tap of
the tree near the crossing came 56 to 66 ps after that. The banks' registers ran late, and hold
repair padded every link into them.

*Scan ports.* The banks' 80 chain ports sat at the south-west corner, so their wires ran the whole
west half of the central channel to the banks' pins at the crossing.

*Gcells, reserves and the grid.* Gcells are 0.57 um, so the channel edges cut 0.21 and 0.27 um off
two of the 21 gcell rows of a channel, a loss of 2%. The banks' obstructions cover M1 to M6 over the
whole outline and 23 nm beyond it, so their pins are reached from the channel alone. Global route
kept 25% of every layer in reserve. Along 100 um of the central channel the top's grid takes 37 M2
rails, three M6 straps (about 13% of the M6 tracks with their spacing) and 684 via stacks from M2 to
M5, one at every rail under each M5 strap; the stacks to the partitions' M6 strap pins stand over the
banks and take only M7.

*What remains.* Every bank has its 181 lookup and beat pins on its channel face within 29.9 um of
its corner, so 724 pins meet the central channel within 30 um of the crossing. The overflow left is
on M2, M4 and M6 over those pin fields (x 220 to 250 um and 265 to 285 um). Traced through their
buffers, about 520 connections cross the central channel at x 235 um, against some 560 tracks.

Fix
---

* The fences steer global placement and are then released (``release_fences``), so repair and
  hold buffers stand beside the pins they serve. ``u_hub_reset`` joins the hub's fence.
* The nets below the hub's clock gates route at normal spacing (``gated_clock_rule``).
* ``core_clk`` enters above the column channel, as the plan places it, 100 um from the banks'
  clock pins, which then come within 31 ps of their aim.
* The ports that reach the banks (their chains, ``scan_en`` and ``test_mode``) take the south
  mouth of the column channel.
* Global route repairs timing alone (``global_route_repair``), and keeps 15% of M2 and M3 and 10%
  of M4 to M7 in reserve instead of 25% (``route_layer_adjustments``), as the channels' wires are
  long and straight.

================================== =========== =============== =============== ========= =========
run                                overflow    setup slow      hold fast /     wire (um) buffers
                                   (edges)                     slow                      (repair,
                                                                                         hold)
================================== =========== =============== =============== ========= =========
before (``72895d2``)               178,250     -666.2 (-94410) -173.8 / -187.4 726,309   22,423,
                                                                                         4,071
fences released, gated clocks      16,145      -33.7 (-333)    -6.4 / +28.2    380,745   7,440,
                                                                                         4,865
clock and scan ports, no design    5,676       +71.0           +5.3 / +16.1    302,387   0, 5,639
repair on routes, 10% above M3
15% on M2 and M3                   4,556       +79.3           +5.1 / +9.6     300,699   0, 5,490
================================== =========== =============== =============== ========= =========

Overflow is the gcell edges over their capacity at the end of the judged route (GRT-9038); in the
last run 1,531 of them lack tracks outright, and 1.1% of the die asks for more than detailed routing
can fill (158% at 243, 100 um). The fast corner's setup is +333.5 ps. The channel report counts 196
nets on M4 and M6 across the west half of the central channel (45% of 432 tracks), against 380 (88%)
before. The banks' clock pins are 27 to 31 ps from their aim on the tree's estimate and 22 to 25 ps
early on the routes. Two slew limits (320 ps) are missed on the routes, by 2.5 ps at most, and no
capacitance limit.

Tried and left out
------------------

Each was one run from the placement or the tree, judged at global route against 5,676 edges, the
third run above, unless the reading names another.

=========================================== =========== ========================================
change                                      overflow    reading
=========================================== =========== ========================================
placement density 0.40 for 0.55             5,580       no gain, setup -12.9 ps
no cell in the central channel from 50 um   5,524       overflow moved to the column channel
west to 30 um east of the crossing                      (vertical, 4,320 over)
M5 straps at 10.8 um instead of 5.4         6,065       no gain (4,406 with 15% on M2, M3)
merge and beat buffers fenced east of the   5,046       against 4,556: setup +117 ps, but the
banks' pin fields, the rest west                        steering logic moved west and crossed
hub fence 130 um west of the crossing (80)  4,624       against 4,556, 2,093 short of tracks
100 rounds of congestion repair             5,676       the router ends the same
hold margin 0, 5 ps at global route         5,514,      2,282 and 2,520 hold buffers: repair
                                            5,470       pads ends that meet the margin narrowly
hold margin -1 ps at global route           5,402       no hold buffer, but a clock leaf took
                                                        M3 in the judged route (196 ps, hold
                                                        -134 ps)
partition clock pins hung again on the      9,753       against 10,400: its estimate of wire
routed arrivals (port north-west)                       delay put two banks 73 ps late
=========================================== =========== ========================================

A bank with its pins spread over twice the length of its faces (59.8 um south, 58.3 um east) routed
clean and met timing on its own (+8.7 / +4.3 ps), and the top on its views overflowed on more gcell
edges (8,943) but fewer of them lacked tracks outright (700 against 1,146 by GRT-9012), with setup
+91.5 ps. That change belongs to the partitions' flow and is not in it.

The top's tree reads later on the routes than on the placement's estimate: with the port at the
north-west corner the mean register arrival went from 323 to 397 ps at the slow corner while the
banks' pins moved by 6 ps, and the beat links from the banks missed hold by 55 ps. With the port
above the column channel it reads 350 ps against the pins' 121. The partitions' own trees extract 5
to 8% faster than their placement estimate, so the routed estimate of the top's tree is probably
pessimistic; extraction will tell.

What failed or went unchecked
-----------------------------

* Global route still overflows on 4,556 gcell edges, so there is no detailed route, DRC count,
  antenna check, fill, GDS, SPEF, layout check or picture of the routed top.
* Repair still adds 1,936 hold buffers at the tree and 3,554 on the routes, most of them padding
  for ends that already meet the 10 ps margin (657 endpoints were under it on the routes, the worst
  at -0.04 ps). Most are shift paths between the top's own registers.
* Without design repair on the routes, two slew limits are missed by up to 2.5 ps
  (``load_slew570/A``, ``u_bank0/scan_out[5]``); detailed routing and extraction will decide them.
* The stray-adoption step (``adopt_strays``) has nothing to do once the fences are released; its
  calls are still in the placement, tree and global route scripts.
* Flat timing across the partitions was not run.

The next step is to thin out the pin fields at the crossing: spread the banks' lookup and beat pins
along their channel faces together with the hub's per-bank logic, and judge whether the plan's
channel width holds there, since the through wires alone fill some 90% of its tracks at x 235 um.
