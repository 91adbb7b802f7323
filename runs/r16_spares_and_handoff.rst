r16: spare cells and the hand-off corrections
=============================================

Run r16 rebuilt every level of both revisions in the working build with the spare cells, the
corrected constraints and the ECO's held route and margins (run r15), and signed each off. Figures
are sign-off's unless marked.

Spare cells
-----------

Each level gets groups of 20 gates and 2 scan flops with a tie-low cell of their own, placed after
global placement at the k-means centres of the standard-cell area (plan, section Spare cells). The
first tries set the count at about 1% of the cells alone. Seven groups in the bank left the north
end of one pin channel 50.1 um from its nearest nor2 and with 13 spare gates within 50 um, so the
bank takes eight groups. At the top, nine groups left points 46 um from a group before
legalisation, so it takes eleven. The sequencer's 286 spares moved its placed area to 4,286 um2,
which put its outline 5.8 rows under the height of its utilization target. Its placed area
setting now counts them, and its width grew from 54.702 to 55.080 um (8,626 um2 against the goal
of 8,760); the bank and the top keep their outlines. A first build cut the spares' inverters in
the clock tree stage, which removes buffers without loads; that stage now skips dont_touch cells.

From the final layout check::

  pass  spare cells    176 spares, 1.13% of 15508 cells other than taps (0.82% of their area) ...
  pass  spare spread   2308 samples, farthest from a spare (um): ... ao22 29.2, sdff 28.4 (limit 50)
  pass  spare density  fewest within 50 um of a sample: gates 20 at (1.0, 0.1), flops 2 at (1.0, 0.1)
  pass  spare flop clocks  22 spare flops clocked from core_clk (20), fabric_clk (2)      (top)

Constraints
-----------

* The partitions' SDC holds the macros' 200 ps input slew as a design limit in the sign-off modes.
  Synthesis reads the functional mode, so its netlists changed: the bank from 12,221 to 12,242
  cells, the sequencer too, the top not at all.
* The top's SDC carries the typical-only macros' derates. Synthesis of the top warns that they
  match nothing there (its partitions are boxes), and early sign-off's sdc check passes.
* The partitions' 20 ps of input hold credit now rests on flat timing at the fast corner. We first
  took it to 0 on the bank: the bank then missed setup by 19.7 ps and hold by 6.3 ps at its input
  registers in the flow, whose clocks stand up to 31 ps before and 26 ps after its mean, so the
  credit was measured instead. Flat timing now fails when a link input comes before it::

    instance  partition        mean   earliest   credit  pin (driver)
    u_bank2   erc_bank        200.8      224.5     23.7  u_bank2/lookup_data[40] (u_steer._1003_/Y)
    u_seq     erc_seq         189.3      228.4     39.1  u_seq/cmd_info_data[75] (u_cmd_info._265_/Y)

  On the release-1.0 layouts the same figures were 28.2 ps (``u_bank0``) and 56.1 ps.

Base revision
-------------

==================  ================  ================  ==================  ===================
Figure              bank r14 / r16    sequencer         top                 notes
==================  ================  ================  ==================  ===================
setup at SS         +3.9 / +3.8 ps    +11.9 / +8.3      +84.7 / +94.5       top shift +0.78 ns
hold                +4.2 / +8.1       +6.4 / +6.0       +8.6 / +11.6
hold cells          341 / 455         606 / 600         1,522 / 994         flow's report
power               33.7 / 33.7 mW    14.2 / 14.2       152.2 / 152.3
IR VDD, VSS         0.77, 0.74 /      0.48, 0.76 /      1.26, 1.40 /
                    0.78, 0.74 %      0.48, 0.76        1.27, 1.40
clock skew          33.7 / 24.0 ps    33.7 / 21.2       47.7 / 26.0
==================  ================  ================  ==================  ===================

The block holds 122,660 cells against 124,969 in r14 (``make cell-count``).

The bank's hold cells rose by 114, most on the rank's data inputs (221 of 455), and its hold came
out 3.9 ps higher. At the top the tree came out shorter: its registers' mean arrival at SS is
301.9 ps (clock check) against 342.7 ps, the partitions' registers now stand +14.9 to +16.4 ps from
it (limit 40), and the top needed 994 hold cells. We did not separate these changes by cause.

Our own checks pass on the base: flat timing in both modes and corners, scan shift of 10, 14 and 69
chains, the four-state simulation, the final layout checks and the clock check.

ECO revision
------------

The ECO laid onto the r16 base with the held route and the base's margins (nets routed again by
the script's count, then sign-off's):

=====================  ====================  ======================
Figure                 bank                  top
=====================  ====================  ======================
flow setup / hold      +1.9 / +8.0 ps        +78.3 / +8.1 ps
sign-off setup / hold  +4.4 / +8.1 ps        +92.2 / +6.1 ps
top shift setup                              +0.765 ns
cells added, removed   123, 9                238, 72
resized, moved         0, 0                  26, 5
nets routed again      230, 238              474, 544
held route             17 nets freed         42 nets freed, 49 in repair
=====================  ====================  ======================

``eco/route_diff.py`` against the base finds no clock net and no other net whose wires changed
besides the new, patched and freed ones. The clock arrivals still move: at the top a median of
+18.0 ps at SS and +12.3 ps at FF (+39.0 ps at two spare flops of leaf 28, which the new registers
joined), at the bank +2.8 and +2.1 ps. The trunks' load grows with the new wires beside them
(``clkbuf_1_0_0_core_clk`` drives 59.7 fF against 48.6 fF in the base, SS). Sign-off's clocks check
passes, and the ECO's own clock check puts the partitions' registers +14.0 to +15.7 ps from the top's
mean.

We tried once to keep new wires two tracks off the trunks, with blockages of one pitch along each
side of every trunk shape from M4 up (1,454 blockages) in the held session. Its detailed route left
4,031 violations against held wires, so the step fell back to the free route, whose clock moved
+1.35 ps (median, SS) but which moved other nets' wires again. The blockages were taken out, and the
held route stands with its clock shift listed as a weakness.

Not run or not checked: the held route on another base than r14 and r16, and a way to keep the
trunks' coupling without moving them.
