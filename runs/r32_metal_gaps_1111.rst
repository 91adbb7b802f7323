r32: metal gaps at the partitions' edges, the top laid out again on full views
==============================================================================

Run r32 lays out the top and the flush-epoch top again after the partitions' views took in their
supply grid beyond the outline, and measures every metal gap of every level's final GDS. It is the
working build of commit ``a5c92d7`` (``make -j2 signoff``, four layout threads), with the top's two
configurations signed off again with ``--record`` afterwards. The partitions were routed again
because the route stage changed; their final DEF and netlists are byte for byte those of run r31.

Fault
-----

Run r31's tops, both revisions, had a top M3 wire end 16.0 nm below an M3 pad of ``u_bank1``:

::

  MISS  M3 least spacing 18 nm             1 gaps, least 16.0 nm
          16.0 nm at (274.761, 105.511) um, edges 18.0 and 34.5 nm

The pad belongs to a supply via stack (VIA23 and VIA34) on the bank's first-row rail, which lies on
the outline, so the pad reaches 17 nm below it. The bank's LEF view obstructed the outline alone,
and the top's router ended the wire (``VIA23`` at its end) 33 nm from the outline, 16 nm from the
pad, where the kit asks 18 nm. Every partition has such shapes at its south and north edges:

==========  ==================  ===========
Layer       Reach beyond (nm)   Bank shapes
==========  ==================  ===========
M1, M2, V1  9                   10, 52, 6,153
V2          9                   126
M3          17                  126
V3, V4, M4  12                  84, 84, 84
M5          23                  42
==========  ==================  ===========

Sign-off's ``drc`` passed both tops. It checks a large die in windows, and the flow's deck drops
an M1 to M3 spacing marker wherever an edge of 36 nm or less touches it, so this gap, between an
18 nm wire end and a 34 nm pad side, is not measured even in a window that holds it.

Fix
---

* The views add every supply-grid shape beyond the outline to the obstructions, on its own layer and
  of its own size, except where it lies within one of the level's pins (the top's M9 supply straps
  reach 9 nm beyond the die as parts of its pins). The writer's own obstructions, which reach 23 nm
  out over the pins' ends, stay cut back to the outline.
* ``checks/metal_gaps.py`` measures every gap of a final GDS over the whole layout (checks README,
  Metal gaps), in the own checks of both revisions, with planted cases in CI.

The new views changed the top's placement: a first layout on them, before the changes below, had
14,230 of the 18,652 cells that it shared with run r31's routed top in other places. Two further
changes were needed before the top routed with its clock trunk rule:

* The first route put the root buffer of ``core_clk`` in the die's outermost row, and its trunk ran
  0.48 um along the north edge on M4, where the router keeps wires half a spacing off the edge and
  tapered the trunk. The top now keeps cells 2 um off the die's edge over 4 um beside each clock
  pin. With that, the route stage failed again on one trunk (``clknet_5_2_0_core_clk``) that the
  router tapered 2.1 um beside its driver's output pin, with no other net near it.
* The route stage now takes the wires off the nets where a trunk lost its rule and routes them again
  from the next seed, up to three calls, and the trunk check judges the warnings of the last call.
  Rerouting that net alone from seed 1 in a session of its own kept the rule; in the flow one repair
  call routed four nets again (the two clock pins' nets, ``clknet_5_2_0_core_clk`` and
  ``clknet_leaf_8_core_clk``) and left no warning.

::

  route: round 1 leaves 0 violations
  route: trunk repair 1 routes again 4 nets: clknet_5_2_0_core_clk clknet_leaf_8_core_clk core_clk fabric_clk
  route: trunk repair 1 leaves 0 violations
  route: 0 wires beside a trunk, 1 at its tapers or ends, 0 router warnings on non-default rules, 0 of no measurable taper

On the way, a first route of the moved top also had a wire end 0.071 um from a patch that the
router drew inside a trunk's tapered path at a clock gate's pin. The check takes such a patch for
ruled wire and counted the wire as beside the trunk; this is stricter than its rule and was left.

Results
-------

======================  ================  ================  ================================
Figure                  bank              sequencer         top (run r31)
======================  ================  ================  ================================
placed, SS (flow)       +52.9 ps          +58.9 ps          +108.9 ps (+106.8)
setup, SS (sign-off)    +26.1 ps          +36.9 ps          +43.9 ps (+54.0), shift +633.1
hold (sign-off)         +9.2 ps           +7.2 ps           +8.8 ps (+8.6)
SLVT, final             12.5%             18.5%             6.4% (4.0%)
static IR drop          0.84%             0.62%             1.55% (1.55%)
trunk nets              29 of 29          116 of 116        47 of 47 (40 of 40), 0 beside
least metal gap         none under        none under        none under (16.0 nm on M3)
M3 tip-to-side gaps     524               1,171             3,858 with the partitions
verdict                 SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
======================  ================  ================  ================================

The top's worst setup path now runs from ``cmd_data[80]`` into the command port's buffer head, a
port path with its external delay. Flat timing passes (+35.6 ps at SS, +7.3 ps hold at FF, as in
run r31), the earliest link input is 32.8 ps after its partition's mean
clock (credit 20 ps), so the credit stage added no hold cell. The clock check puts every partition
within 11.0 ps of the top's mean (305.4 ps at SS). Scan shift passes on 10, 14 and 69 chains, and
the four-state simulation and the final layout checks pass. The block has 125,838 placed cells with
taps, 7.6% over the plan's 117,000.

The flush-epoch revision was laid on run r32's routed bank and top: ECO bank +26.1 ps and +9.2 ps
(137 cells added, as in run r31), ECO top +43.8 ps and +8.8 ps (281 added, 99 removed, 25 resized,
7 moved), the clock within a median of +0.17 ps at SS and +0.11 ps at FF of the base and 1.10 ps at
any pin, both proved equal to the patched RTL, flat timing +14.3 ps at SS inside the ECO bank, 13
of 13 flush-epoch and 8 of 8 scrub and decode mutants caught. Both levels are SIGNOFF PASS. In the
first whole run the ECO top failed ``record`` alone (its rows held +68.3 ps and 278 cells from run
r29), so both top configurations were signed off again with ``--record``.

Every short-edge gap that the check finds is one kind: the 34 nm side of a supply VIA34 pad
(80 x 34 nm) on M3, 21 nm from a signal wire. The manual asks 25 nm there (M3.S.2), the kit's
routing rules 18 nm. They stay open in ``tb/pending`` with their counts (ECO bank 530, ECO top
3,900).

What was not run
----------------

The run is a working build, not a clean checkout, and not at the release bars. Leakage was not
measured. Sign-off's ``drc`` with ``--seed 1`` (``--only drc``), whose 180 of 900 windows hold the
r31 fault's place (its stock markers lie around it), passes on both new tops. The metal gap check
covers metal layers only, so vias and the front-end layers stand on sign-off's windows alone.
