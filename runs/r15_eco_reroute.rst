r15: ECO repair margins and held routes
=======================================

Run r15 laid the flush-epoch ECO again on the release-1.0 base (the layouts of run r14), in a copy
of the build, first with the base's repair margins and then with the wires of every net that the
patch does not need held through the ECO's route. Figures are the flow's own unless marked.

Repair margins
--------------

The ECO scripts repaired only slack below zero and to no margin, while the base keeps 10 ps of
setup and 5 ps of hold in the bank and 20 and 6 ps at the top. They also judged slack before the
constraints were read again on the routes and without the SRAM slew limit, which the base's eco and
final stages both apply. The bank's ECO session therefore read 1.2 ps of hold where its final stage
read 4.8 ps, and it never saw the 32 pins that the final report lists over the 200 ps slew limit
(307 ps at ``eco_cell_26/B3``).

Repair now starts when a setup or hold slack is under ``setup_margin`` or ``hold_margin`` of the
level's settings, or a slew or load limit is missed, and it repairs to those margins. The
constraints are read again after each parasitics read, as in the base.

==========  ==========  ================  ==============  ==========================  ===========
Level       Run         Before repair     Final           Added, removed, resized,    Slew misses
                        (setup / hold)    (setup / hold)  moved; nets routed again    in final
==========  ==========  ================  ==============  ==========================  ===========
bank        r14         -3.0 / +1.2       +3.7 / +4.8     107, 10, 0, 0; 201          32
bank        margins     +3.9 / +4.8       +3.7 / +4.8     113, 10, 3, 0; 207          0
top         r14         -184.5 / +3.8     +75.7 / +9.7    253, 72, 24, 4; 381         0
top         margins     -184.5 / +9.7     +75.7 / +9.7    253, 72, 24, 4; 381         0
==========  ==========  ================  ==============  ==========================  ===========

Setup is at SS and hold at FF. The bank's design repair sized 9 cells and added 6 buffers for the
slew misses. Repair may change only the patch's nets and their drivers, so the base's own ports stay
under the margin, as in the base's final report (+3.7 ps setup at ``update_data[12]``)::

  eco: setup 3.9 ps, hold 4.8 ps, 32 slew and load misses
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Nets routed again
-----------------

``eco/route_diff.py`` compares every net's wires and vias between the base's final DEF and the
ECO's, and sorts the changed nets by cause. On the r14 layouts its counts with the removed nets
equal sign-off's (218 at the bank, 759 at the top):

==========  ====  ==============  ===========  ===========  ========  =======
Level       New   Pins or         Clock leaf   Other        Moved     Removed
                  cells changed   joined       clock nets   signals
==========  ====  ==============  ===========  ===========  ========  =======
bank, r14   107   94              0            0            7         10
top, r14    253   138             1            7            288       72
==========  ====  ==============  ===========  ===========  ========  =======

At the top the router moved 288 signal nets (mostly on M2 to M5) and 7 clock nets besides the leaf
that the new registers joined (``clknet_leaf_13_core_clk``), among them the trunk
``clknet_1_0_0_core_clk`` and ``clknet_0_u_steer__0280_``. Clock arrivals at every register clock
pin, one corner a session with each database's SPEF (``eco/clock_arrivals.tcl``), moved by a median
of +1.3 ps at SS and +1.2 ps at FF, and by +17.2 and +8.8 ps on the old sinks of leaf 13. The
bank's moved by at most 0.7 ps.

The route step now holds those wires. The patched layout is written as DEF, and a scratch session
reads it, makes every other wired net special with its wires as special wires of the same shapes,
routes the patch's nets and writes them out. Their wiring is then read back into the ECO's
database path by path. Where held wires shut in a new cell's pins (``DRT-0073``) or leave
violations, the non-clock nets over that cell or at that violation are routed too, and the scratch
session runs again, four times at most. If no attempt routes clean, the router routes freely as
before, and ``ECO_HOLD_WIRES=0`` chooses that route from the start.

Four faults were met on the way:

* A resized cell keeps its old wires, which the free router had mended. Held, its net was open at
  extraction (``RCX-0570 Net eco_net_52 is open``). Nets of resized cells now count as touched.
* Repair takes the wires off a net that it changes without moving a pin (``GRT-1347``), which then
  stayed open (``_02792_``). Such nets are routed with the rest.
* A clock trunk freed at a violation was routed around the held wires and came out 49 ps later at
  ``u_bank0/clk`` (FF), which left the bank's inputs 10.1 ps short of hold. Clock nets are never
  freed.
* New wires ran at the layer's spacing beside the held trunks, whose own rule (``CTS_NDR_0``)
  doubles it, since a special wire carries no rule. The coupling of ``clknet_1_0_0_core_clk`` rose
  from 7.5 to 21.9 fF and the top's clock came out 27 ps later (median at SS). Widening the held
  trunk shapes by the extra spacing left 127 violations against held neighbours (77 Metal Spacing,
  38 Width Table). The nets routed in the scratch session now take the trunks' rule instead.

==========  ====  ==============  ===========  ======  ========  =======  =====
Level       New   Pins or         Clock leaf   Freed   Moved     Removed  Total
                  cells changed   joined
==========  ====  ==============  ===========  ======  ========  =======  =====
bank, held  119   94              0            0       0         10       223
top, held   246   142             1            128     0         72       589
==========  ====  ==============  ===========  ======  ========  =======  =====

The ECO's own figures are 119 cells added, 10 removed, 4 resized and 1 moved with 213 nets routed
again at the bank, and 246, 72, 26 and 4 with 525 nets at the top (setup -15.6 and -410.1 ps before
repair). The freed nets are those over 12 cells of the patch and repair whose pins were shut in and
those at the violations of earlier attempts::

  eco: held route of eco_route, attempt 1 failed: {cell eco_cell_60} {cell eco_cell_61} ...
  eco: held route of eco_route, attempt 2, 18 violations
  eco: held route of eco_route, attempt 3, 0 violations
  route_held: 17620 nets held, 200 to route and 53 freed
  eco: eco_repair leaves 0 violations and 0 antenna violations

Both levels pass the frozen and routing checks of sign-off (antenna: the kit has no antenna rules),
and the ECO's route and repair rounds leave no violations::

  PASS  frozen       5 of 5 items passed, 53 s      (erc_bank)
  PASS  routing      6 of 6 items passed, 68 s
  PASS  frozen       6 of 6 items passed, 59 s      (ozieri_erc)
  PASS  routing      6 of 6 items passed, 107 s

==========  ===============  ==============  =========================  =========================
Level       Route            Final           Clock arrival shift, SS    Clock arrival shift, FF
                             (setup / hold)  (median, largest)          (median, largest)
==========  ===============  ==============  =========================  =========================
bank        free, margins    +3.7 / +4.8     +0.4, +0.7 ps              +0.2, +0.4 ps
bank        held             +2.0 / +4.9     +2.2, +2.8 ps              +1.6, +2.0 ps
top         free, margins    +75.7 / +9.7    +1.3, +17.2 ps             +1.2, +8.8 ps
top         held             +68.3 / +9.7    +16.3, +39.3 ps            +12.1, +24.8 ps
==========  ===============  ==============  =========================  =========================

Sign-off's own figure of the same runs (``nets_rerouted`` in ``report.json``) is 223 and 589. The
held top's clock is still later than the free route's. Its trunks couple 21.9, 12.3
and 16.0 fF (``clknet_0``, ``clknet_1_0_0`` and ``clknet_2_0_0`` of ``core_clk``) against 17.9, 7.5
and 7.6 fF in the base, because the only free tracks left beside them are those that the rule's
spacing kept clear. The partitions' clock pins moved less (+6.2 ps at ``u_bank0/clk`` and +3.3 ps
at ``u_seq/clk``, SS), so the top's registers now stand about 10 ps later against the partitions
than in the base, which the flow's hold (+9.7 ps) and setup (+68.3 ps) still cover. The bank's
worst setup path is the base's own ``update_data[12]`` input, which its 2 ps later clock brings
from +3.7 to +2.0 ps.

Not run
-------

A whole sign-off of either held level (slack, clocks, electrical, drc and lvs among its checks),
our flat timing and clock check of the revision (the top's mean clock moved), the ECO's
equivalence, scan shift and four-state checks, and a run on another base layout. The held route
was not tried with the repair rounds repeated after the reroute, nor with obstructions beside the
trunks in place of the rule on the routed nets.
