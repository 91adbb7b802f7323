# Ozieri-ERC

Ozieri-ERC is the extent read-cache index of a block-storage DPU. It maps extents of 1 to 256
blocks of 4 KiB, keyed by volume and start block, to DRAM slots. A read of up to 32 blocks
enters on a 160-bit command port, looks up one or two of four index banks (eight ways of 256
sets each, one 256x128 SRAM a way), and leaves as hit, miss and pending descriptors, two per
cycle. A sequencer trims misses against a 24-entry table of fills in flight. The backend
installs and invalidates extents on its own port, and an AHB-Lite slave on the fabric clock
holds configuration and counters. The block is built in ASAP7 for 800 MHz at the slow corner
(SS, 0.63 V, 100 C) and hardened as four banks, a sequencer and a top.

![top layout](doc/images/ozieri_erc_small.png)

The top (`ozieri_erc`, 442.368 x 198.72 um), supply grid left out: the sequencer at the west edge,
the four banks (181.764 x 93.42 um, eight SRAMs each) mirrored about the central channel and the
column channel, the hub where the two channels cross, and the bands of M7 kept for chip buses
over the bank columns. The spare cell groups are drawn in red and labelled. Pictures of every level
are in `doc/images/` (`make final-picture-LEVEL`, run r16).

## Status

Release 1.3 keeps the function of release 1.2, two metal-only fixes of release 1.1 and the
flush-epoch revision laid on the fixed base, and changes how both are laid:

- Bad-parity scrub (bank): every install and invalidate also writes each free way of its set, so a
  valid way with bad parity is cleared and a soft error no longer makes PARITY_COUNT climb at the
  lookup rate.
- Decode errors (top): an access to a word of the slave's window that the register map does not
  name gets the ERROR response and does nothing (0x00C is named in the ECO revision only).

The fixes are `fix/rtl.patch` on the frozen `rtl/` (release 1.1), stated in doc/interface.rst.
The fixed bank and top are laid by `fix/fix.tcl` on the release-1.1 databases, first held to a
digest of release 1.1's layouts, with no cell added, removed, resized or moved (Metal fix in the
layout flow's README). The sequencer is release 1.1's.

What changed from release 1.2, and why:

- The bank's fix now cuts V1 to V3 and M2 to M4 only, as the top's does, where release 1.2 cut
  every signal mask of the bank: the scrub gates the enable gate's input beside it, so the long
  enable wires to the SRAMs stay as they are, and a touched net with wires on M5 or M6 keeps them
  and gets a branch to its new pin (run r20). Sign-off's frozen layers hold V4 to M6 of the bank
  and V4 to M9 of the top.
- The ECO revision's clock now arrives with the fixed base's: the ECO's held route keeps the track
  beside every clock wire on M4 to M6 free, where release 1.2's new wires ran beside the trunks
  and made the top's clock a median +11.0 ps late at SS (run r20 measures the load). With it the
  input hold credit holds in flat timing, and `signoff/pending` is empty.
- Corrections of a review of release 1.2 (doc/design_review.rst, R12 to R16): a pending row of our
  own checks carries its figures and fails when a figure gets worse; the route and clock
  comparisons judge removed nets, lost clock pins and every pin's shift; the mutant rules count
  only a failed bench check as a catch; and the documents take one set of figures.

| level | fixed base | ECO revision on the fixed base |
|---|---|---|
| bank | SIGNOFF PASS (frozen: no cell changed, clock tree and V4 to M6 kept) | SIGNOFF PASS |
| sequencer | release 1.1's, SIGNOFF PASS | release 1.1's |
| top | SIGNOFF PASS (frozen: no cell changed, V4 to M9 kept) | SIGNOFF PASS |

Release 1.3's release run (r21), `make -j2 signoff RELEASE=1` and `make handoff` from a clean
checkout of 37eaa69, signed off every level of both revisions at sign-off's release bars, passed all
our own checks of both with `signoff/pending` empty, and built the hand-off of both. A first release
run, of 27253f2, had failed our route comparison of the ECO bank (a repaired register moved its
clock pin); 37eaa69 holds registers during the ECO's repair.

Releases, by commit: 1.0 is `f07deb0` (run r14); 1.1 is `79f46b1` with its documents in
`8234ace` (run r17); 1.2 is `cd0157e`, documents over the code of `219e6ac` (run r19); 1.3 is
the documents commit after `37eaa69` that adds run record r21's second run, over the code of `37eaa69`
(run r21). RTL is frozen at commit `c0e17fb`; the fixes and the flush epoch are
patches to it.

## Open items and known weaknesses

- Nothing stands in `signoff/pending`. The ECO revision's clock comparison against the fixed
  base reads medians of +0.52 ps (bank) and -0.12 ps (top) at SS and +0.37 and -0.11 ps at FF, the largest pin +1.86 ps (run r20, commit 37eaa69) (limits 3 ps median and 10 ps a pin).
- The clock leaves on M3 keep no free track beside them, and take most of the ECO's remaining
  clock load (up to +1.1 fF a leaf net at the top, run r20).
- The bank fix's new V1 vias take M1 only as their bottom enclosure on cell pins, which is the
  pins' width; we did not compare each with its pin's shape (run r20).
- The partitions' 20 ps input hold credit holds in our top by a few ps. Flat timing compares every
  link-input endpoint with the partition timed alone at FF and finds none where alone is more
  optimistic in either revision; in the ECO revision the closest is `u_bank2/lookup_data_q[40]`, 0.7 ps more pessimistic alone, and the smallest flat hold at a link input is +16.4 ps (run r20).
- The ECO's EPOCH flops take spare flops up to 154 um from the register block, wherever the nearest
  free spare flop of the core clock stands, and the top's spare flops near its register block are
  used up by it.
- Spare spread and density are judged on the base only; after the fix the bank's farthest point from an unused spare is 29.2 um (limit 50), but its fewest
  unused gates within 50 um of a point are 16 (rule 20); the top's farthest from an unused NOR2 is
  65.1 um and its fewest gates 12 (reported, run r21).
- The IR check judges the bank with the top's stacks over `u_bank0`, the copy with the fewest feed
  points. The check alone on `u_bank1`'s stacks reads 0.78% and 0.76%, 0.02% worse (run r13),
  still within 1.0%.
- The descriptor region is clocked about 25 ps after the top's mean at SS: one long clock wire,
  whose RC the placement estimates miss (run r10).
- The SRAM views are typical only. Their delays and setup are scaled by the kit's own corner ratios
  (late 1.56, early 0.66, setup 1.50), and their 50 ps hold check is left at its typical value.
  Figures on SRAM paths, the SRAMs' power and the IR drop that follows from it are estimates.
- In shift the constraints take both clocks as pulsed by the tester at one 10 ns edge: `scan_en`
  is timed from `core_clk` into the fabric chain at that edge, and only register paths between
  the clocks carry the one-period crossing bound. A tester that pulses the two clocks apart must
  hold `scan_en` for the difference.
- The pin resets reach the first reset stage through the synchronizers' scan bypass; listed as a
  crossing of scheme "other" and not verified by sign-off.
- The bench's random generator is shared by the test thread and a clocked driver, so the same seed
  gives different sequences in different simulators.
- `eco/cones.py` needs the Z3 solver, which `make check-tools` does not list; a missing solver
  stops the ECO stage with its name.
- The GDS writer is not byte-reproducible between two runs on the same DEF, and sign-off's levels
  check ties a partition's report to its GDS bytes, so a regenerated GDS needs its partition signed
  off again.

## Targets and results

Release 1.3, run r21 (the release run of 37eaa69; sign-off's `report.json` of each level, and our
checks). The fixed base keeps every cell, the outline, pins, grid and clock tree of release 1.1, so the
release-1.1 table below still gives its outline, utilization, spares, layers, bands and cells.

| target | fixed bank | fixed top | ECO bank | ECO top |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS (frozen, V4 to M6 held) | SIGNOFF PASS (frozen, V4 to M9 held) | SIGNOFF PASS | SIGNOFF PASS |
| core clock at SS, setup slack >= 0 | +3.7 ps | +93.3 ps (shift +0.78 ns) | +5.0 ps | +93.9 ps (shift +0.78 ns) |
| hold >= 0 at every corner | +8.1 ps | +11.6 ps | +8.1 ps | +11.6 ps |
| static IR drop (1.0% a partition, 2.0% top) | 0.78% | 1.40% | 0.78% | 1.40% |
| power (workload) | 33.7 mW | 152.3 mW | 33.7 mW | 152.4 mW |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 173, 9, 8, 0 | 298, 104, 29, 4 |
| nets routed again (sign-off) | 36 (4 keep their wires) | 33 | 345 | 696 |
| spares used | 16 (8 NAND2, 8 INV) | 15 (5 NAND2, 7 NOR2, 1 OAI21, 2 INV) | those of the fixed bank | 8 spare flops for EPOCH |
| masks cut again (run r20) | V1, M2, V2, M3, V3, M4 | V1, M2, V2, M3, V3, M4 | every layer (new cells) | every layer (new cells) |
| clock arrivals against the revision below, median at SS and FF, largest pin | +0.02, +0.01, +0.11 ps | 0.00, 0.00, +0.26 ps | +0.52, +0.37, +1.86 ps | -0.12, -0.11, +0.86 ps |
| equivalence to its RTL, with a planted fault | proved | proved | proved | proved |

Release 1.2, run r18 (the working build; sign-off's `report.json` of each level, and our checks).
The fixed base keeps every cell, the outline, pins, grid and clock tree of release 1.1, so the
release-1.1 table below still gives its outline, utilization, spares, layers, bands and cells.

| target | fixed bank | fixed top | ECO bank | ECO top |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (frozen included) | SIGNOFF PASS (frozen and levels included) |
| core clock at SS, setup slack >= 0 | +4.5 ps | +93.3 ps (shift +0.78 ns) | +5.3 ps | +77.0 ps (shift +0.77 ns) |
| hold >= 0 at every corner | +8.1 ps | +11.6 ps | +8.1 ps | +4.8 ps |
| static IR drop (1.0% a partition, 2.0% top) | 0.78% VDD, 0.74% VSS | 1.27% VDD, 1.40% VSS | 0.78% VDD, 0.74% VSS | 1.27% VDD, 1.40% VSS |
| power (workload) | 33.7 mW | 152.3 mW | 33.7 mW | 152.4 mW |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 174, 9, 10, 0 (at most 400 added or moved) | 295, 104, 27, 5 (at most 400 added or moved) |
| nets routed again (sign-off) | 46 | 33 | 360 (the script counts 360) | 661 (the script counts 569; the rest are the nets freed around new cells and at violations) |
| spares used | 24 (8 NAND2, 8 INV, 8 BUF) | 15 (5 NAND2, 7 NOR2, 1 OAI21, 2 INV) | those of the fixed bank | 8 spare flops for EPOCH; the fix's refusal gates go with the old decode |
| masks cut again | M1 to M6, V1 to V5 | M1 to M4, V1 to V3 | every layer (new cells) | every layer (new cells) |
| clock arrivals against the revision below, median at SS and FF | +0.01, +0.01 ps | 0.00, 0.00 ps | +4.9, +3.6 ps (reported) | +11.0, +6.7 ps (limit 3 ps, open) |
| equivalence to its RTL, with a planted fault | proved | proved | proved | proved |
| scan | 10 of 10 chains | 69 of 69 | 10 of 10 | 69 of 69 |

The fixed base's figures against release 1.1 (run r17): bank setup +3.8 to +4.5 ps, top +94.5 to
+93.3 ps, hold, power and IR drop unchanged to the last digit shown; the run record
`runs/r18_metal_fix.rst` gives the spares, the nets and the masks.

Release 1.1, base revision, run r16.

| target | specification | bank | sequencer | top |
|---|---|---|---|---|
| core clock at SS | 800 MHz, setup slack >= 0 | +3.8 ps | +8.3 ps | +94.5 ps (shift +0.78 ns) |
| hold | >= 0 at every corner | +8.1 ps | +6.0 ps | +11.6 ps |
| setup and hold uncertainty | core_clk 40 and 10 ps, fabric_clk 75 and 10 ps | 40 and 10 ps | 40 and 10 ps | core_clk 40 and 10 ps, fabric_clk 75 and 10 ps |
| port budgets, worst setup and hold slack of each group | partitions 150 ps inside, 1,060 ps outside (hold credit 20 ps at link inputs), top cmd 500, desc 550, bk 625, ahb 1,100 ps outside, scan ports 40% of the shift period | lookup +7.7 and +8.2 ps, update +3.8 and +9.2, beat +25.3 and +13.5, cfg +11.2 and +10.2, scan +5,472.5 and +26.2 | cmd_info +8.9 and +10.5 ps, beat +8.3 and +9.3, update +10.3 and +9.7, desc +24.4 and +17.9, verdict +43.0 and +26.1, cfg +27.8 and +15.4, scan +5,511.4 and +14.7 | cmd +109.4 and +15.6 ps, desc +187.7 and +22.1, bk +94.5 and +14.9, ahb +1,003.3 and +12.7, scan +5,011.1 and +17.3 |
| outline | die area goal | 16,980 um2 (<= 17,030) | 8,626 um2 (<= 8,760) | 87,907 um2 (<= 88,410) |
| outline shape and port sides | rectangle, ports on the edges of the pin plan, bank ports within 70 um of the south-east corner | 181.764 x 93.42 um, 342 ports on their edges, within 67.6 um | 55.080 x 156.6 um, 454 ports on their edges | 442.368 x 198.72 um, 653 ports on their edges |
| utilization at placement | bank 50%, sequencer 54%, within a row | 50.4% (-0.8 rows) | 53.9% (+0.5 rows) | channels 11.88 um (<= 12) |
| SLVT share at the final layout | at most 35% of the cells | 9.9% | 10.8% | 3.3% |
| spare cells | about 1% of the cells, every point of the standard-cell area within 50 um of a spare of each type | 176 (1.13%), farthest point 29.2 um | 286 (1.02%), farthest point 27.4 um | 242 (1.46%), farthest point 45.4 um |
| layers | partitions M1 to M6, top signals M2 to M7, supply M8 and M9 | signals M2 to M6, no pin above M6 | signals M2 to M6, no pin above M6 | signals M2 to M7, no pin above M7, supply straps up to M9 |
| reserved M7 | a third of the top's width in four bands over the bank columns, open in the LEF view | | | 147.7 of 442.4 um (33.4%), all 147.71 um open in the layout and in the delivered LEF |
| SRAM input slew | within the tables' 227 ps | 154.0 ps at SS | 135.7 ps at SS (register files) | |
| static IR drop | 3% a rail (2.0% top, 1.0% a partition) | 0.78% VDD, 0.74% VSS | 0.48% VDD, 0.76% VSS | 1.27% VDD, 1.40% VSS |
| power (workload) | | 33.7 mW | 14.2 mW | 152.3 mW, partitions included |
| clock skew | | 24.0 ps | 21.2 ps | 26.0 ps, partitions' registers -3.3 to +16.4 ps from the top's mean of 301.9 ps (limit 40, `make clock-check`) |
| hold cells | | 455 | 600 | 994 |
| router DRC, deck DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| throughput | one command a cycle | | | 1,000 per 1,000 (test=workload) |
| latency to first descriptor | <= 16 cycles | | | 13 |
| placed cells | about 117,000 and 34 SRAMs | 18,205 x 4 | 29,964 | 19,876; block 122,660 (`make cell-count`) |
| scan | every chain shifts | 10 of 10 | 14 of 14 | 69 of 69 with the partitions inside |

Where the base figures come from, all in `build/` of run r16:

- Slack, uncertainty, IR drop, power, clock skew, outline size, DRC, LVS, throughput and latency:
  sign-off's `signoff/LEVEL/report.json` (figures and check items). Setup is the functional mode's
  at SS, and hold the worst over both modes and the three corners. The top's shift figure is the shift mode's setup at SS
  (`setup_slack_shift_SS_ns`, path `core_rst_n` into the first reset stage in
  `signoff/ozieri_erc/timing/shift/SS/setup.rpt`). Uncertainty is what the timer applied in every
  mode (`sdc` lines of `timing/MODE/CORNER/sta.tsv`).
- Port groups: sign-off's per-endpoint slacks in `signoff/LEVEL/timing/MODE/CORNER/sta.tsv`, the worst
  over the three corners of the endpoints whose worst path starts at an input of the group or ends
  at an output of it, in the functional mode (scan ports in shift). The first figure is setup and
  the second hold. The single control ports (`rst`, `ready`, `parity_error`, `fill_count`) keep at
  least +20.1 ps of setup and +14.0 ps of hold.
- Outline shape: the die is one rectangle, width times height equal to `die_area_um2`. The
  sequencer was widened from 54.702 um at RTL freeze to 55.080 um to hold its spare cells, and the
  top grew with it from 441.99 to 442.368 um. The bank keeps its outline.
- Port sides, SLVT share, spare cells, layers and the reserved M7: our final layout check,
  `checks/layout_check_final_LEVEL.rpt` (the top's read with its delivered LEF view). The SLVT
  share counts every cell but taps, clock tree included, and is lower at placement (bank 7.4%).
  The spare cells are the items `spare cells` (count, and share of the cells other than taps) and
  `spare spread` (the sample point of the standard-cell area farthest from a spare, worst over the
  nine types).
- Utilization at placement: our placement layout check (`make layout-check-LEVEL`) on r16's
  `LEVEL/place/placed.def`, report `checks/layout_check_placed_LEVEL.rpt`. The top has no
  utilization target, and its channel width is the final layout check's.
- SRAM input slew: `LEVEL/reports/views_slow_macro_slew.rpt`. Hold cells:
  `LEVEL/reports/final_hold_cells.rpt`. Scan: `LEVEL/checks/scan_shift.rpt`.
- Clock check: `ozieri_erc/checks/clock_check.rpt`. Its mean is that of the late arrival, with the
  derate divided out, at the top's 4,417 own `core_clk` registers. The views' insertion delay of
  the top (281.8 ps at SS) is another mean, defined in the integration notes.
- Placed cells: `checks/cell_count.rpt`, taps included and fill and decap cells left out. Sign-off's
  `placed_cells` leaves taps out (bank 15,508).

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), plus
OpenROAD, KLayout, Yosys and Verilator. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration set: the bench, mutants and coverage on the RTL, the bank through placement with its equivalence proof, early sign-off of every level, the layout and coverage checks and their planted faults, and the fixed RTL's bench, its runs failing on `rtl/`, its mutants, and the planted cases of the mutant rules, the pending figures and the route and clock comparisons |
| `make coverage` | line and branch coverage of the RTL by all bench runs, against 90% each, into `build/coverage/` (`summary.rpt`, `uncovered.txt`, `annotated/`) |
| `make synth-LEVEL` | synthesis of `erc_bank`, `erc_seq` or `ozieri_erc` into `build/LEVEL/synth/` |
| `make place-LEVEL`, `make final-LEVEL` | layout through placement, or to the final database, GDS and views |
| `make layout-check-LEVEL` | our own check of the placed layout: utilization within one row of the target's height, SLVT share, keep-outs, taps, pin sides, macro orientation, layers, channels, reserved M7 tracks and scan chains (see [checks/README.rst](checks/README.rst)) |
| `make layout-check-final-LEVEL` | the same check on the final layout, and at the top on its LEF view's M7 bands; `CHECK_RUN_DIR=` reads another run's build folder |
| `make cell-count` | placed cells of each final layout and the block's total against the planned 117,000, into `build/checks/cell_count.rpt` |
| `make scan-shift-LEVEL` | our own scan shift simulation of every chain of `build/LEVEL/final/final.v` (or `NETLIST=`), report in `build/LEVEL/checks/scan_shift.rpt`; `make test-scan-shift` runs it on planted faults |
| `make signoff` | the two revisions of release 1.3 (with `RELEASE=1`, at sign-off's release bars): every level of release 1.1 rebuilt to GDS and held to its digest, the fixed bank and top laid on it and signed off with the sequencer, our checks of the fixed base, then the ECO revision on the fixed base, its sign-off and its checks |
| `make fix-rtl`, `make fix-bench`, `make fix-bench-old`, `make fix-mutants` | the fixed RTL (`rtl/` with `fix/rtl.patch` in `build/fix/rtl`), its bench with the runs of the two fixes, those runs failing on `rtl/`, and the patch's mutants |
| `make fix-ozieri_erc`, `make fix-checks`, `make fix-own-checks` | the metal fix laid on release 1.1's databases into `build/fix/` (see Metal fix in the layout flow's README), its start digest, equivalence proofs with a planted fault, scan shift, route and clock comparisons, and our other checks on it; `make signoff-fix-ozieri_erc` signs it off |
| `make test-fix-start`, `make test-route-check`, `make test-clock-shift`, `make test-held-route` | the start digest, route comparison and clock comparison failing on planted cases, and the fix stage stopping when its held route fails |
| `make test-mutant-rule`, `make test-pending-figure` | a mutant that does not compile and one that hangs are refused by both mutant rules, and a pending row is held to its figures (worse figures and a row without figures fail) |
| `make fix-picture-LEVEL` | the fixed layout with the spares that the patch used and the nets that the fix routed marked, into `build/fix/LEVEL/final/LEVEL_fix.png` |
| `make clock-check` | our own check of the partitions' register arrivals against the top's at the slow corner; `make test-clock-check` shows it failing on partitions offset by 100 ps |
| `make four-state`, `make four-state-rtl` | our own four-state simulation of the control outputs after reset, at gate level and on the RTL; `make test-four-state` shows it failing on a planted fault |
| `make macro-derate` | the kit's SS/TT and FF/TT ratios behind the derates of the typical-only SRAM views, into `build/derate/` |
| `make flat-timing` | the top timed flat on the partitions' routed netlists and SPEF, every mode and corner (see Flat timing in the layout flow's README); `make test-flat-timing` shows it failing on planted faults |
| `make eco-rtl`, `make synth-eco-LEVEL`, `make bench-eco` | the ECO revision: the fixed RTL with `eco/rtl.patch` applied in `build/eco/rtl`, its synthesis into `build/eco/LEVEL/synth/` for the levels the patch touches, and the bench on it; `make eco-ports` holds the partitions' ports to the base's, `make test-eco` shows the checks failing on planted patches |
| `make eco-ozieri_erc`, `make eco-checks`, `make eco-own-checks` | the ECO revision laid onto the fixed base's routed databases into `build/eco/`, its equivalence proofs, scan shift and planted-fault test, route and clock comparisons, and our other checks on it; `make signoff-eco-ozieri_erc` signs it off |
| `make handoff` | the views, netlists, SPEF, stand-alone SDC and databases of every level for the chip, under `build/handoff/REVISION/LEVEL/` with a manifest (see Hand-off in the layout flow's README); `make test-handoff-sdc` shows the SDC check failing on a bad file |
| `make model` | the protocol model (needs `apt-get install rumur`; outside CI) |
| `make docs` | parses the documents |

`.ci/run` installs what it needs and calls `make -k ci`. `build/` holds every result and is
not part of the repository.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module a file: `erc_pkg`, `common/` wrappers, `bank/`, `seq/`, `top/` |
| `models/` | behavioural models of the two SRAMs with plain overwrite, used by every simulation |
| `tb/` | the self-checking top-level testbench, its reference model, and the coverage rules and exclusions |
| `protocol/` | the Murphi model of the ordering rules |
| `constraints/` | SDC for each level, functional and shift modes |
| `flow/` | the layout scripts, one a stage, their make rules and the flat timing check |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `checks/` | our own layout check, scan shift simulation, four-state simulation and the bench runner |
| `signoff/` | sign-off configurations, the locked limits, the IR feed points and their generator |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the flush-epoch ECO: the patch to the fixed RTL, its bench patch and its scripts on the routed databases |
| `fix/` | the metal fix of release 1.1: the RTL and bench patches, the patch of spare cells, the start digests and the fix stage |
| `tests/cases/` | inputs that our own checks must reject |
