Bank and sequencer to GDS, first fenced top
===========================================

We took the bank and the sequencer through clock tree, global route, detailed route, fill, GDS
and views with ``make final-LEVEL gds-LEVEL views-LEVEL``, and placed the top on the new top RTL
(``7819151``) with fences. Slack is worst setup and hold, slow (SS) and fast (FF) corner, in ps;
the final figures use extracted parasitics.

========== =============== ============ ============= ============= =========== ===== =======
level      die (um)        utilization  setup slow    hold fast     hold slow   DRC   cells
========== =============== ============ ============= ============= =========== ===== =======
erc_bank   181.764 x 96.12 46.5%        -2.1 (-8.5)   -7.8          -3.7        0     14,802
erc_seq    59.670 x 156.60 50.6%        -1.2 (-5.3)   -7.4          +16.8       0     28,633
========== =============== ============ ============= ============= =========== ===== =======

Bank outline
------------

The bank's height came from its logic band (16 um under the macros), which left the placed
utilization at 38.2%. The height now follows the 50% target on the netlist's area grown by
30%, the growth seen from the netlist (1,984 um2) to the placement (2,448 um2) plus the tree
and hold buffers. That gives 94.7 um, and the next height at which a bank and a partition
channel make whole strap pitches is 96.12 um (a south band of 12.1 um). The 91.4 um that the
old growth of 15% gave would have placed at 55% before the tree.

Derates
-------

The flow applied 5% OCV and 10% on the SRAMs on top of the same derates in the constraints, so
an SRAM's late delay was scaled by 1.155. The flow now takes the constraints' derates alone.

Pins at the die edge
--------------------

The first detailed route of the bank left 51 violations, all at its pins: with pins two tracks
apart the router's escapes from neighbouring pins shorted, and pins beside an M5 or M6 strap
had no room to leave. Pins three tracks apart left 38, kept clear of the straps 16, and with
0.12 um kept west of each M5 strap (its edge via stack reaches that way) none. The sequencer
went from 8 to 0 the same way. Every bank pin is still within 29.9 um of its corner.

Port windows
------------

Every setup and hold miss left in both partitions is on a port path. The constraints give each
port 150 ps, less 40 ps of setup uncertainty, with its input at 0 ps for hold, both against the
mean register arrival. With 5% derates on a tree of about 200 ps (slow) and 130 ps (fast), and
no credit for the common clock path, an input register is left a window of about 20 ps between
setup at the slow corner and hold at the fast one. Repair lands most ports in it, but not all.
A minimum input delay equal to the top's shortest launch (clock-to-output and wire, about 25 ps
at the fast corner) would open it; that is a change to the constraints, not made here.

Top
---

Fenced, the west half of the central channel fell from 96% to 60% on M4 and from 90% to 51% on
M6 at placement, against the plan's 65% ceiling, and stayed there at global route.

=============== ============== ============== ========= ==================
top             central west   central east   overflow  setup / hold (ps)
=============== ============== ============== ========= ==================
first placement M4 96%, M6 90% M4 35%, M6 25%           +35.8 / +2.8
fenced, place   M4 60%, M6 51% M4 22%, M6 18% 30,049    -1.0 / +5.9
fenced, grt     M4 59%, M6 52% M4 22%, M6 18% 50,191    -320 / -69.6
=============== ============== ============== ========= ==================

The global route of the top still overflows (M6 25,651, M4 12,704, M2 7,319 edges).
Most of it is horizontal demand over the banks near the column channel, where the top has no
horizontal layer, and the nets there are the broadcast trees of ``rst`` and ``scan_en`` and the
long nets between the hub's parts. The hot spot of the first placement (326% at 224.6, 153.9)
was of this kind: two-pin nets from the hub at the column channel to the west half, pushed out
of the full channel and over bank 0 on M7, where they need a horizontal layer that does not
exist. The top's tree also clocks the hub about 170 ps after the partitions' registers (partition
clock pins at 300 ps slow, their registers by the views at 430 to 445 ps, hub registers up to
600 ps), and the worst setup path at global route runs inside the hub (a beat buffer's read
pointer to the merge register, -320 ps): the hub's parts spread over its arms.

What was not checked
--------------------

The top was not routed. No sign-off run was made on these databases; the GDS was not run
through the DRC deck, and no equivalence check was run on the routed netlists.
