# Layout flow

Each level is laid out by one script a stage (`floorplan.tcl` to `final.tcl`), with the
settings of the level in its own folder and the make rules in `layout.mk`. The layout tool
is named in `tools/`, and the scripts keep to OpenROAD's commands.

## Clock trunks

Before global routing, every trunk of the clock trees gets the non-default rule `clock_trunk`. A trunk
is a clock net whose loads all pass the clock on (buffers, inverters and clock gates), so the tree from
its root down to, not including, the leaves at registers and macros. On M5 and M6 the rule's spacing is
twice the pitch less the width, 0.072 and 0.096 um, which keeps the track beside every trunk wire free
on both sides, so that a later ECO cannot route there and load the trunk. Other layers keep their own
spacing, and the rule replaces the tree builder's double spacing on the root nets. The partitions'
clock layer range is M5-M6. The router holds to it the clock nets that reach no register, clock gate
or macro, so the trunks into clock gates may still drop to lower layers, and the leaves route on the
signal layers. At the top those trunks ran 34% of their wire on M4 and M7 under a rule on M5 and M6
alone (run r26), and the ECO routes its nets on M2 to M4, so the top's rule covers M4 to M7 (0.072 um
on M4, 0.096 um on M7); held to M5 and M6 instead, the trunks still reached M4 and M7 through the
clock gates.

A trunk wire takes three tracks where it crosses a channel between macros, whose edges carry pins. A
level that sets `macro_channel_adjustment` (the sequencer, 0.6) has the global router keep that share
of M5 and M6 back in each such channel, the keep-outs included, for the wires that leave the pins.
Without it, a register file pin beside its supply rail in the lane channel stayed shorted through
every round of detailed routing.

The grt stage lists the trunks in `route/trunks.txt` and reports the rule, the number of trunks and
their guides by layer in `reports/grt_trunks.rpt`. The route stage reports their wires by layer, the
wires of other nets nearer to a trunk wire than the rule's spacing, and every router message on
non-default rules in `reports/route_trunks.rpt`. Either stage fails when a trunk has lost the rule or
its wires, and the grt stage also when the global router warns about a non-default rule. The route
stage also fails on any wire of another net within the rule's spacing of ruled trunk wire on the
rule's layers, on a router warning about a non-default rule (a taper it could not avoid) that gives
a tapered length of 0.1 um or more or none at all, and on a rule that no longer keeps the next track
free. A warning of 0.0 um is listed and not failed: it lost the rule over less than two wire widths.
Before the check, the route stage takes the wires off the nets where a trunk lost its rule (trunk
nets with 0.1 um or more of taper on the rule's layers, and nets within the rule's spacing of a trunk
wire) and routes them again from the next seed, every other wire kept, up to three calls of the
router, as long as the router warns or a wire lies beside a trunk. The router reports at the end of
each call the taper of every ruled net as the wires then stand, so the check judges the warnings of
the last call; the report lists the messages of every call. Run r32's top needed one call (four nets),
after its first route tapered one trunk 2.1 um at its driver's output pin.
Two kinds of neighbour are reported and not failed: a wire beside the short tapered piece that the
router draws without the rule where a trunk enters a pin, and a wire whose end faces the end of a
trunk wire. `make test-trunk-rule` runs the check alone on drawn layouts: wires beside a trunk, a
planted taper warning of 0.4 um, one without a length and a rule at the layer's own spacing each
fail it, and the clear layout passes, also with a warning of 0.0 um; a warning in an earlier call and
none in the last passes, and one in the last call alone fails.

At the top no cell stands within 2 um of the die's edge over 4 um to each side of a clock pin, so that
the tree's root buffer sits inward and its trunk leaves the pin straight in. The router keeps wires
half a spacing off the die's edge, which leaves no room for the rule's spacing along it: a root buffer
placed in the outermost row ran its trunk 0.48 um along the north edge on M4, and the router tapered
it. The keep-off leaves out the sites of the taps and end caps.

## Spare cells

The spares for metal-only fixes stand in groups of 21 gates and 2 flops, with one tie cell holding
every input low, at about 1% of a level's cells. The flops are scan flops with only D tied low: each
stands on a scan chain of its clock, spliced in at placement just ahead of the nearest member (never
last, so a chain's scan-out stage stays), and the place stage writes the chains anew to
`place/chains.txt`, which the tree and final stages trace. A fix that gives a spare flop a D thus
takes a register that scan already reaches. A group holds 4 INVx2, 2 BUFx2, 1 BUFx12f, 4 NAND2x1, 4 NOR2x1, 2
AOI21x1, 2 OAI21x1, 1 XOR2x1, 1 AO22x1 and 2 SDFHx1, all of the R flavour. The strong buffer
repowers a net that a fix lengthens or loads. BUFx12f drives 60 fF in 65 ps at SS where BUFx8 takes
92 ps, for 1.4 fF more on the net that it taps. The groups are spread over the standard-cell area so
that every point has each type within 50 um. They keep out of the pin channels in front of the
macros' pin edges wherever the spread allows. The bank's channels are its only rows above the south
band, so the upper half of each still holds a group, folded into rows of half the channel's width
between the pin edges.

## Flat timing

`make flat-timing` times the top with every partition instance linked to its partition's
own routed netlist (`build/LEVEL/final/final.v`), not to the abstract views. The top's SPEF
is read as it is, and each partition's SPEF once for every instance with `read_spef -path`.
The top's SDC is read in each mode (func, shift), with the macros' extra derate taken from
the partitions' SDC. Each session loads one corner and reports both setup and hold, and no
more than two sessions run at once, at 4 threads each. The reports go to
`build/ozieri_erc/flat/MODE_CORNER.rpt`, and `summary.rpt` sets them beside the levels' own
timing reports and ends in a PASS or FAIL line. The check reads the build folder as it
stands and never rebuilds the layout, so it is run after `make final-ozieri_erc`.

The check passes when setup and hold slack are at least 0 in every mode and corner. It
fails on a missing input, on any error or unexpected warning of the tool, and on more than
10 nets (`FLAT_MAX_UNREAD`) in a session that the SPEF files leave unread or that reach a
load without parasitics.

Before the top is routed, `FLAT_TOP_STAGE=grt` (or `cts`) writes a stand-in netlist and SPEF
from that stage's database, with wires estimated from the global routes (or the
placement), and the reports name the stage. `make test-flat-timing` runs the check on three
planted faults (a core clock cut to 1100 ps, a missing sequencer SPEF and 20 of its nets
renamed) and passes only if each one is reported as FAIL.

The partitions take 20 ps of hold credit at their link inputs, after the mean clock of their
own registers, and flat timing fails where the top brings one earlier. The top's credit stage
keeps that credit. It runs after the ECO stage in a session of the fast corner alone, because
with both corners loaded the timer mixed their clock arrivals (the earliest clock at a bank's
pin read 165.2 ps against 122.9 ps alone, run r26). It takes each partition's mean as flat
timing does: the top's earliest clock at the partition's clock pin, plus the mean of the
registers' earliest arrivals behind that pin, which each partition's fast view session tables
against the clock's slew at the pin (0 to 80 ps). On run r26's top this gave every partition's
mean and earliest link input exactly as flat timing did (bank 233.9 ps and 25.5 ps). Every link
input whose driver switches less than the credit and `link_credit_margin` (2 ps) after that
mean gets hold cells (HB1xp67) in front of it, up to four; a pin that is still short fails the
stage (`make test-link-credit` asks for 1,000 ps and sees it fail), and the final stage fails
where setup through a pin that took cells is negative.

The partitions' port registers, the registers that drive SRAM inputs and the top's registers
that launch into partition inputs stay out of SLVT: after each setup repair, any of them in
SLVT goes back to LVT at the same size, and setup repair runs again with them held. The final
stage lists them (`final/slvt_barred.txt`), and the final layout check fails on one in SLVT.

Note that the SDC counts port budgets from the register nearest the mean clock arrival.
Flat, that mean is taken over the partitions' registers as well, so port paths are timed
against another reference than in the top's own runs on the views.

## Abstract views

A level's LEF view (`views.tcl`) holds its outline, its pins and one obstruction over the outline on
every layer that the level occupies, with the reserved M7 bands left open at the top. The supply
grid of a level reaches beyond its outline: the rails on the first and last row boundaries lie half
on the outline (M1, M2 and their V1 cuts, 9 nm out), and the via stacks on them reach further, up to
half a pad (M3 17 nm, M4, V3 and V4 12 nm, M5 23 nm). The writer's own obstructions reach 23 nm
beyond the outline on every layer, over the pins' ends, so they are cut back to the outline, and each
shape of the supply grid that lies beyond it is added on its own layer as an obstruction of exactly
that shape, unless it lies within one of the level's own pins. The top's router then keeps its
spacing from the metal that is there and still reaches every pin. With the outline alone, a top wire
ended 16 nm below a bank's M3 pad (run r31), where the kit asks 18 nm. The top's own view carries its
grid beyond the die the same way, for the chip's integration; the ends of its M9 supply straps, 9 nm
beyond the die, stay part of its supply pins. `make metal-gaps` measures every gap of the final
layouts (checks README, Metal gaps).

## Hand-off

`make handoff` gathers what the chip's integration needs into `build/handoff/REVISION/LEVEL/`
for the bank, the sequencer and the top:

| file | from |
|---|---|
| `LEVEL.gds`, `LEVEL.def`, `LEVEL.odb`, `LEVEL.v` | the final stage and the GDS merge |
| `LEVEL.lef`, `LEVEL_CORNER.lib` | the views, one corner a session (slow, fast, typical) |
| `LEVEL_CORNER.spef` | `handoff_spef.tcl`, one extraction a corner |
| `LEVEL_MODE.sdc` | `handoff_sdc.tcl`, for func and shift |
| `manifest.tsv` | `manifest.py`: name, size and sha256 of every file, which fails on a missing or stray one |

The SDC is the level's constraints as `write_sdc` leaves them after they were read with
`SIGNOFF_MODE` set, on the routed layout with all three corners and their SPEF loaded. Every
number is resolved and nothing is sourced, and the port budgets keep the reference register
that the constraints chose. `handoff_sdc_check.tcl` then reads the file alone in a fresh session
and fails on any command that is not a constraint (a source line, a variable, an expression),
or if the slack of any endpoint at any corner, or the list of unconstrained endpoints, differs
from the session that wrote it. Its reports go to `build/handoff/REVISION/checks/`.
`make test-handoff-sdc` runs it on `tests/cases/handoff_bad.sdc` and passes only if it fails.

The base revision is the build itself (`build/LEVEL`), and make rebuilds what is out of date.
The ECO revision comes from `build/eco/LEVEL`, laid out as `build/LEVEL` is: its final
database, DEF, netlist and SPEF must be there, and its views and GDS are made from them with
the ECO partitions. `make handoff` takes the ECO revision once `build/eco` exists, and
`make handoff-eco` (or `HANDOFF_REVISIONS=eco`) stops with the name of the first missing file.


## Correlation with sign-off

`make correlate-LEVEL` (or `correlate` for all three) times the level's final database again in
steps, each taking one more thing from a finished sign-off run (`CORRELATE_SIGNOFF`, by default
`build/signoff`), and sets each step's endpoint slacks against sign-off's own:

| step       | change against the step before                                                 |
|------------|--------------------------------------------------------------------------------|
| flow       | none: the flow's SPEF at both corners, no mode, as `final.tcl` times it        |
| parasitics | sign-off's SPEF for each corner                                                |
| mode       | the functional mode (`SIGNOFF_MODE=func`)                                      |
| loaded     | parasitics read ahead of the constraints, so the port budgets' reference register is picked on the extracted wires |
| sessions   | one corner a session, so that register and the input drivers are each corner's own |
| libraries  | sign-off's copies of the kit's Liberty files                                   |

What is left between the last step and sign-off is the difference between the two timers. The
summary (`build/correlate/LEVEL/summary.rpt`) gives each step's worst slack, the worst by kind of
path (input ports, outputs, scan shift, internal), and each step's change at the endpoints within
60 ps of setup or 30 ps of hold in the flow, where the margins act. Each step takes a few seconds
to half a minute, and it reads the build folder and the sign-off run as they stand.

## Flush-epoch ECO

The ECO revision is laid out as a patch on each changed level's routed and filled database of the
base (`build/LEVEL/final.odb`), never by a new run of the stages above, so that the base stays as it
was signed off. On the 900 MHz grade it waits for the grade's routed base. `make eco-erc_bank` and `make eco-ozieri_erc`
build `build/eco/LEVEL/`, and the top is timed on the patched bank's views.

No tool computes the functional patch. `eco/cones.py` compares the synthesized netlist of the
patched RTL with the routed netlist, input pin by input pin of every register, clock gate, macro
and output port, which pair by name. Each pin is proved equal or different by the solver (z3) on
the functional mode, with scan held off. For each changed pin it walks the new cone back from the
pin and stops at every net that the routed netlist already carries, found by simulation and proved
equal, or equal but inverted. What is left is copied. Registers that the base lacks are copied whole
under their RTL names.

`eco/LEVEL.tcl` then runs these steps:

* copies the cells and rewires the changed pins, and removes the logic left without loads,
* places each new cell at the middle of the pins that it joins, and a new register by the logic
  of its inputs, then legalizes the new cells alone,
* puts a new register in the place of the nearest spare flop of its clock, under the register's
  name, so that its clock pin is on a leaf already and no clock net is routed again. A spare on a
  chain (the 900 MHz grade's) keeps its SE, SI and scan output, and the register's loads join its QN
  net; a spare off the chains (releases 1.0 to 1.3) takes the register's pins, and the register is
  spliced into the nearest chain of that clock, after one member. The chains go to `place/chains.txt`
  with the renamed spares under the registers' names,
* routes again only the nets whose pins changed, with the wires of every other net held: a scratch
  session reads the patched layout as DEF, makes every other wired net special, routes the patch's
  nets and hands their wires back. Where held wires shut in a new cell's pins or leave violations,
  the signal nets there are freed and the session runs again, four times at most, and clock nets
  and the nets that keep their wires (Metal fixes, below) are never freed. If no attempt routes clean,
  the stage stops; `ECO_FREE_ROUTE=1` asks for the free route, in which the router may move any wire.
  On the layers of `eco_clock_layers` in `eco/settings.tcl` (M4, M5 and M6) the scratch session
  obstructs the track next to each side of every clock wire, cut back by the layer's spacing from
  every other shape and by 0.1 um from the blocks, wherever at least two pitches of it stay free.
  Clock vias, clock wires on M3 and shorter free stretches are not guarded. The marks against these
  obstructions vanish with them and are not counted.
* extracts, reads the constraints again on the routes, and repairs whenever a setup or hold slack
  is under the level's `setup_margin` or `hold_margin`, or a slew or load limit is missed, to those
  margins, with every cell and net that the ECO did not touch held by dont_touch. The repaired
  nets are routed in the same held way.

`flow/final.tcl` and `flow/views.tcl` then fill and write the level as for the base.

| figure | bank | top |
|---|---|---|
| cells copied | 109 | 68 and 8 registers |
| cells added, after repair | 113 | 226 |
| cells removed | 8 (old hit gates) | 72 (32 epoch ties, old read-back) |
| cells resized, moved | 0, 0 | 20, 5 |
| nets routed again | 212 | 355 |

Figures are those of the patch on the layouts of run r08, the bank's from sign-off and the top's from
the ECO's own report (`reports/eco_figures.rpt`), which counts 201 nets for the bank. Runs r15 and
r16 give the held route's figures. `eco/route_diff.py` sorts the nets whose wires differ between two
final DEFs by cause, and with `--arrivals` compares two lists of clock-pin arrivals written by
`eco/clock_arrivals.tcl`. `make eco-checks` proves each ECO netlist
against the patched RTL, runs the scan shift simulation through the revised chains, shows the
proof failing on a netlist with two rewired pins crossed, fails on a changed clock net or a net
that the script neither routed nor freed, a removed clock net, or a removed net that the patch did not
remove (`make eco-route-check-LEVEL`), and fails where a level's clock arrivals move by a median of
more than 3 ps, or any pin by more than 10 ps, at SS or FF against the base, or a clock pin is lost
(`make eco-clock-shift-LEVEL`). A shift over the limits stays open only under the level's own row of
`tb/pending` (`eco_clock_shift_erc_bank`, `eco_clock_shift_ozieri_erc`). `eco/clock_load.py` lists
the clock nets whose capacitance rose against the base and the new wires beside them.

## Metal fixes

The bad-parity scrub and the decode error were laid on release 1.1 in metal only by releases 1.2
and 1.3. The 900 MHz grade is a new mask set, so both rules are part of `rtl/` and that flow has
left the build; release 1.3's commit still holds and builds it. The scripts that a later ECO on the
grade's routed databases needs stay in `eco/`:

* `eco/def_digest.py` writes a digest of a final DEF and checks a start against it
  (`make start-digest` against `eco/start/LEVEL.digest` once the base is released;
  `make test-start-digest` shows it failing on a moved cell and a cut DEF),
* `eco/route_held.tcl` routes a patch's nets with every other wire held, and `eco/branch_wire.py`
  keeps a touched net's upper wires and joins a branch to them (below),
* `eco/route_diff.py` compares routes and clock arrivals (`make test-route-check`,
  `make test-clock-shift`), and `eco/mask_diff.py` reports the wiring shapes that a revision changes
  on each layer.

A touched net that keeps its wires loses the V1 via or M1 stub at each pin that it lost, and then
every dead end: a wire or via end that nothing else meets and that no pin holds is taken off, back
to where the run meets the rest of the net, whatever its layer. Its new pins are routed as a branch
to its nearest kept wire on the route's layers, which the held route treats as the branch's pin and
never frees. The scratch session marks shorts, end-of-line keep-outs and small areas where the kept
wire's neighbours meet that pin. A join counts only where a short of the two nets overlaps the pin,
and only the marks that touch such a short vanish. The branch is then joined in. A branch that lands
inside a kept segment splits it there, and one that lands inside its width off its centre line gets
a jog to the centre line, because extraction joins wires only at their points. The net is trimmed
again and walked through its segments and vias, and the stage stops unless it is one piece that
holds every pin. `make test-branch-wire` shows the marks beside a pin, a dead end, a landing off the
centre line without its jog and a branch beside its wire failing, and `make test-held-kept` runs the
held route alone on a small layout in which a kept net crosses a freed area and must stay held.

`branch_wire.py walk` reports the dead ends and pieces of listed nets in any final DEF. On release
1.3's fixed bank (run r21) the nets of the fix carry two dead ends, 34.3 um of wire and 24 vias in
all: the runs that led to the lost pins of `_04015_` (25.2 um) and `_04304_` (9.1 um), each through
M5.
