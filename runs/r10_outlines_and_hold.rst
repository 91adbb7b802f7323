r10: outlines at the frozen goals, SRAM slew and hold at the top
===================================================================

Run r10 (commits 86ebe62 to 1ba090a, then the sequencer's width in the commit
after it) laid every level out again on the outlines that the
specification's limits now hold as die-area goals. Figures are the flow's own
final reports unless marked.

Outlines
--------

The bank had landed at 45.6% and the sequencer at 49.3% because their
floorplans sized the core with a growth allowance larger than layout gave.
The allowance is now the placed over the synthesized cell area, measured:

=========  ====================  ====================  ==========  ==================
Level      r08 outline (um)      r10 outline (um)      Goal (um2)  Placed, layout check
=========  ====================  ====================  ==========  ==================
bank       181.764 x 96.12       181.764 x 93.42       17,030      50.2%, -0.4 rows
sequencer  59.67 x 156.6         54.756 x 156.6        8,760       53.9%, +0.5 rows
top        446.958 x 204.12      442.044 x 198.72      88,410      channels 11.88 um
=========  ====================  ====================  ==========  ==================

The bank's old row rule (16 rows more than a multiple of 20) kept both bank rows
on the top's M8 pattern by tying the strap pattern to the bank's middle line.
The strap pattern is now anchored half a channel outside the partition's edge,
so mirrored banks meet the same M8 lines at any height, and the bank takes the
least row count at its target (346). The sequencer's placed area moved with
its width (4,255 um2 at 54.810 um, 4,266 at 54.918, 4,258 at 54.756), so the
width was taken where it lands within a row.

SRAM input slew
---------------

OpenSTA takes no slew limit on a pin (``set_max_transition: a Pin can't be used
here``), so levels with SRAMs get 200 ps on the whole design from the routed
stages on. At placement the same limit doubled design repair (1,702 buffers in
1,039 nets against 819), on wire estimates, so it starts at global route.
Design repair then buffers the write-data nets in the pin channels. Worst SRAM
input slew, views' one-corner sessions of the bank (r10):

=========  ===============  =========  =========  =========
Level      r08 slow         r10 slow   r10 fast   r10 typ.
=========  ===============  =========  =========  =========
bank       266 ps           132.4 ps   96.6 ps    107.9 ps
=========  ===============  =========  =========  =========

(``build/LEVEL/reports/views_CORNER_macro_slew.rpt``; the sequencer's are in
the same reports.) The tables end at 227 ps.

Hold at the top
---------------

Experiments a to f on the top, from r10's first placement, each changing one thing:

====  ====================================================  ==========  ========
exp   change                                                hold cells  hold ps
====  ====================================================  ==========  ========
base  as r08's flow, new outlines                           6,901       +13.6
a     no hold repair at the tree stage                      5,193       +12.5
c     hold repaired only on the extracted routes (eco)      3,861       +11.7
d     c, hold margin 3                                      2,189       +4.8
e     c, margin 6, constraints read on the routes,          2,761       +7.9
      partition clock pins buffered to the mean
f     e, chains restitched leaf by leaf after the tree      2,031       +8.5
====  ====================================================  ==========  ========

* Global route priced the clock trunks 35 ps slower than extraction
  (``clkbuf_1_0_0_core_clk`` 83.4 against 48.1 ps at the fast corner), which
  skewed the hold that repair saw. A path from bank 0's ``beat_data[25]`` ended
  with 5 hold cells and +102.7 ps of hold. Hold is now repaired on the
  extracted routes alone at the top.
* 1,100 to 2,300 hold cells sat on shift paths, where chains stitched by
  location crossed between gated and free leaves every few members (one hop:
  launch 213.9 ps, capture 229.2 ps). After the tree each chain is stitched
  again in the same members, leaf by leaf, and the final chain order is traced
  into ``final/chains.txt`` for the scan shift check.
* The margin of 6 ps and the constraints read again on the routes follow the
  record r08 flow against sign-off.
* The partitions' clock pins were 17 ps early. The tree's parasitics were not
  estimated before their aim was taken, which missed by about 30 ps; with them
  it misses by 4 to 10 ps, and the eco stage buffers a pin that is still early.
  An option of the tree builder to clone gates changed nothing (same result).

Hold cells by path, before (r08's final layouts) and after (r10), from
``build/LEVEL/reports/final_hold_cells.rpt``:

==========  ======  ======  ===================================================
Level       r08     r10     largest groups at r10
==========  ======  ======  ===================================================
bank        895     378     input buffers to the way checks and rank (142),
                            ports to their input buffers (61)
sequencer   1,843   660     ports to their input buffers (101), shift paths in
                            the fill table and command queue (180)
top         6,580   1,790   sequencer to the descriptor port (399), input
                            buffers to the backend and command ports (374),
                            command port to itself and its record (237), banks
                            to their beat buffers (278)
==========  ======  ======  ===================================================

What remains at the top, and why:

* Partition outputs into top registers (sequencer to descriptor port, banks to
  beat buffers). Each is a register in the partition straight into a register
  at the top, with only the wire between, so the view's clock-to-output at the
  fast corner against the capture's late clock and 10 ps of hold uncertainty
  needs delay on every bit.
* Input ports to the command and backend ports. The specification's ports are
  registered at the pin, with a minimum input delay of 0 from the mean clock,
  so each input bit needs the delay that the capture register's clock is late.
* The descriptor region is still clocked 25 ps after the mean at the slow
  corner (``u_desc_port`` 354 ps against a mean of 329 ps, raw arrivals). The
  tree drives it over one long wire whose RC alone is 65 ps at the slow corner,
  which the placement estimates did not show. Upsizing the branch's buffers
  changed nothing, because the wire, not the driver, is slow; a repeater or a
  wider rule on that net was not tried.

Flow figures (r10)
------------------

==========  =========  =========  ===========  =======
Level       setup      hold       router DRC   hold cells
==========  =========  =========  ===========  =======
bank        +0.3 ps    +7.7 ps    0            378
sequencer   +2.9 ps    +6.2 ps    0            660
top         +74.9 ps   +8.6 ps    0            1,790
==========  =========  =========  ===========  =======

Clock check (slow): partitions' registers +11.6 to +15.1 ps (banks) and
-0.6 ps (sequencer) from the top's mean, limit 40.
