Top congestion and clock balance
================================

The fenced top of the last run overflowed at global route on 50,191 gcell edges (M6 25,651, M4
12,704, M2 7,319), missed setup by 320 ps at the slow corner and hold by 69.6 ps at the fast one,
and clocked the hub's registers about 170 ps after the partitions' registers. We rebuilt both
partitions on the changed constraints and reworked the hub's fence and the top's clock tree.
The top now places and builds its tree with slack, but its global route is not yet routable, so
it was not detail routed. Slack is in ps, worst setup (total) and worst hold.

Partitions
----------

The constraints now give every partition link input an earliest arrival of 20 ps. Make reran
both partitions from the floorplan to GDS and views (the flow scripts changed too, without effect
on a partition). The views' mean register arrival at the slow corner is 224.0 ps in the bank and
154.0 ps in the sequencer.

========== ============== ============= ============= ===== =====================
level      setup slow     hold fast     hold slow     DRC   before (setup / hold)
========== ============== ============= ============= ===== =====================
erc_bank   +2.1           -3.5          -4.3          0     -2.1 / -7.8
erc_seq    -5.2 (-5.6)    -2.0          -1.9          0     -1.2 / -7.4
========== ============== ============= ============= ===== =====================

Both misses left are on port paths (``desc_data[14]`` out, ``update_data[9]`` in).

Cause
-----

The congestion report lists each overflowing gcell with its nets. Of 11,723 entries, 3,091 were
horizontal in the central channel next to the crossing (x 200 to 290 um) and 6,819 horizontal over
the banks beside it, where the top has no horizontal layer at all. Their nets were the hub's own
(``u_merge``, ``u_beat_buffer0`` to ``3``, ``u_steer``, ``u_update_hub``), the hub's gated clock
nets and repair buffers. The hub held 1,510 um2 of cells in 2,658 um2 of channel (57%), and its
local wiring had nowhere to go but over the banks.

A second cause showed once the fence grew. Legalization keeps every cell out of a fence it does
not belong to, so repair, port and clock buffers that the tools put inside the hub were moved out
of it. With the hub reaching the backend region, the input buffers of ``bk_data`` landed 320 um
from their pins (-470 ps at placement) and the backend's gated clock buffers far from their
registers (backend registers clocked 527 ps at the fast corner against a mean of 257, hold -275).

The clock tree builder balanced each partition by its latest register, which is an SRAM clock pin
(``g_way[0].u_sram.u_ram/clk``, 259 ps in the bank), so the top's registers were clocked that
much after the partition pins instead of the partitions' mean arrival.

Fix
---

* The hub's fence is the whole column channel and the central channel from 80 um west of the
  crossing to the backend region, 4,703 um2 (27%).
* Before each legalization, a cell that joins no fence joins the fence it stands in, or else
  the fence of most of the cells it connects and moves to their middle. A cell at a partition pin
  keeps to that pin.
* The partitions' clock pins leave the clock net before the tree is built. Each then gets a
  buffer at its pin, fed from the tree net whose arrival comes closest to the top's mean register
  arrival less the partition's own mean from its views.

========================= ============ ============ ========================== =================
top                       place (s/h)  tree (s/h)   overflow                   clock (slow)
========================= ============ ============ ========================== =================
before                    -1.0 / +5.9  n/a          30,049 place, 50,191 grt   top +170 late
hub over both channels    -470 / +16.9              61,513 place              
and strays adopted        +94.7 / +20  +6.3 / +10   10,633 place, 307,941 grt  top 460, banks
                                                                               263 + 224, seq
                                                                               310 + 154
========================= ============ ============ ========================== =================

The bank pins sit 24 to 40 ps from their aim because they already hang on the tree's root net,
so the banks' registers are about 25 ps later than the top's.

What failed or went unchecked
-----------------------------

* Global route fails. Its first route still detours, repair_design then buffers 5,741 long wires
  with 22,423 buffers and the judged route overflows on 307,941 edges (-3,583 ps). The next step
  is to find what the first route detours (hold repair after the tree added 2,164 buffers, and
  each gated clock net of the hub keeps its non-default rule) before any repair is allowed to
  buffer long wires.
* The top was not detail routed, so there is no DRC count, fill, GDS, SPEF or picture of it.
* The RTL changes to the hub (shared volume register, reset stages per region) landed during the
  run and were not synthesized.
* Flat timing across the partitions was not run; the balance rests on the views.
