First placement of every level and the top's central channel
============================================================

The first placement ran ``make place-LEVEL`` with the flow of commit ``af91881`` on the
netlists of the first synthesis. Slack is the worst setup slack after placement at the slow
corner, with scan flops, clock gates, OCV and uncertainty in and ideal clocks.

=========== ================== ============ ============ ===================
level       die (um)           utilization  setup (ps)   global route
=========== ================== ============ ============ ===================
erc_bank    181.764 x 101.520  38.2%        +9.0         9 edges over, free
erc_seq     56.646 x 149.040   52.7%        +15.6        9 edges over, free
ozieri_erc  443.934 x 214.920  22.7%        +35.8        west channel full
=========== ================== ============ ============ ===================

Cause
-----

The top's channel report showed the west half of the central channel far over its budget::

    channel        layer   nets tracks  usage
    central west   M4       237    247    96%
    central west   M6       167    185    90%
    central east   M4        86    247    35%

The steering logic sat at the west edge beside the command port, so the four banks' lookup
links (88 bits each) and the order queue's traffic all ran through the west half, 605 nets in
all. The plan's budget allows the command, the merged pieces and the fill-table updates
there, about 66% of the 432 tracks on M4 and M6.

Fix
---

Commit ``7819151`` splits the top into edge, hub and east regions. The command record is
formed at the west edge beside the sequencer, steering and the merge sit at the hub, and the
backend path goes from the east edge to the hub. Counted from port widths, 286 wires cross
the west half and 123 the east half. Synthesis keeps these modules in place so that the
floorplan can fence them by name (commit ``d8d1a4b``), and holds back 250 ps
of wire on every path across half of the channel.

The bank's utilization was also low, because its netlist is about half the planned size.
Commit ``d1a35bd`` lets the 50% target set the bank's height (96.12 um), which gave 45.3%
at placement.

Also found
----------

Scan chains of 403 flops in the sequencer and 517 in the top broke the limit of 400, so the
package now has 14 chains in each (commit ``ba1373a``).
