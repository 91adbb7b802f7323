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

Release 1.1 is commit `79f46b1`. Its release run (r17), `make -j2 signoff RELEASE=1` and then
`make handoff` on a clean checkout with an empty build folder, signed off every level of both
revisions at sign-off's release bars and built the hand-off of both (`runs/r17_release.rst`).
Release 1.1 adds spare cells to every level for metal-only fixes, and corrects what a review of the
release-1.0 hand-off found (doc/design_review.rst, cases R1 to R6): the partitions' input hold
credit now rests on flat timing, which fails where a link input comes earlier; the delivered SDCs
carry the macros' input slew limit and the top's macro derates; the ECO repairs to the base's
margins and holds the wires of every net that its patch does not need; and the integration notes
state the shift phase rule for the chip's `scan_en` driver. RTL is frozen at commit `c0e17fb`.
Release 1.0 stays commit `f07deb0` (run r14, `runs/r14_release.rst`).

Two revisions are built: the base, and the flush-epoch ECO revision, which `eco/` derives from the
base's routed databases by script (patch to the RTL, cones copied into the bank and the top, only
the patch's nets routed again). The figures below are sign-off's and our checks' from run r16, the
working build of the release-1.1 layouts (`runs/r16_spares_and_handoff.rst`). The release run's
reports equal r16's in every figure but the simulator's run times and the ECO top's coverage, so
they are r17's too. The note under each table names the reports.

| level | base revision | ECO revision |
|---|---|---|
| bank | SIGNOFF PASS | SIGNOFF PASS (frozen included) |
| sequencer | SIGNOFF PASS | the base's (the ECO leaves it alone) |
| top | SIGNOFF PASS | SIGNOFF PASS (frozen and levels included) |

Nothing stands pending. Our own checks pass on both revisions: flat timing in every mode and
corner with the partitions' input hold credit, scan shift through every chain, the four-state
simulation, the final layout checks with the spare cells, and the clock check.

## Open items and known weaknesses

- The ECO's held route keeps every other net's wires, but the new wires beside the held clock
  trunks load them more: the top's clock arrives a median 18.0 ps later at SS (12.3 ps at FF) than
  in the base, against 1.3 ps with the free route, which moved 288 other nets (runs r15, r16).
  Blockages beside the trunks left the held route 4,031 violations and were dropped.
- The partitions' 20 ps input hold credit holds in our top by 3.7 ps (the earliest link input
  reaches `u_bank2` 23.7 ps after its mean clock at FF, run r16). It is a property of this top,
  which flat timing checks on every run; a partition used elsewhere needs its own figure.
- Spare cells are sized for one change of about 20 gates and 2 flops within 50 um; the layout check
  holds the spread, but a used spare will fail its tie check until the check learns which are used.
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

Base revision, run r16.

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

ECO revision, run r16 (the sequencer is the base's).

| target | specification | bank | top |
|---|---|---|---|
| core clock at SS | setup slack >= 0 | +4.4 ps | +92.2 ps (shift +0.77 ns) |
| hold | >= 0 at every corner | +8.1 ps | +6.1 ps |
| setup and hold uncertainty | as the base | 40 and 10 ps | core_clk 40 and 10 ps, fabric_clk 75 and 10 ps |
| port budgets, worst setup and hold slack of each group | as the base | lookup +5.7 and +8.5 ps, update +4.4 and +9.7, beat +26.1 and +13.9, cfg +11.6 and +10.6, scan +5,461.2 and +31.3 | cmd +105.4 and +15.2 ps, desc +183.7 and +21.6, bk +92.2 and +14.0, ahb +1,003.3 and +12.7, scan +5,005.2 and +16.8 |
| outline shape and port sides | as the base | 181.764 x 93.42 um, 342 ports on their edges, within 67.6 um | 442.368 x 198.72 um, 653 ports on their edges |
| SLVT share at the final layout | at most 35% of the cells | 9.8% | 3.5% |
| spare cells | the base's, unused | 176 (1.13%), farthest point 29.2 um, unused | 242 (1.45%), farthest point 45.4 um, unused |
| layers | as the base | signals M2 to M6, no pin above M6 | signals M2 to M7, no pin above M7, supply straps up to M9 |
| reserved M7 | as the base | | 147.7 of 442.4 um (33.4%), all 147.71 um open in the layout and in the delivered LEF |
| static IR drop | 1.0% a partition, 2.0% top | 0.78% VDD, 0.74% VSS | 1.27% VDD, 1.40% VSS |
| power (workload) | | 33.7 mW | 152.4 mW |
| cells added or moved | at most 400 a partition | 123 added, 0 moved | 238 added, 4 moved |
| cells removed, resized | recorded | 9, 0 | 72, 26 |
| nets routed again | recorded | 238 (the script counts 230) | 544 (the script counts 474) |
| frozen start | pins, outline, clock tree of the base | pass | pass |
| equivalence | to the patched RTL | proved (`make eco-checks`) | proved |
| scan | every chain shifts | 10 of 10 | 69 of 69 |

Where the ECO figures come from, all in `build/` of run r16:

- Slack, uncertainty, IR drop, power, outline size, the cells added, removed, resized and moved, nets
  routed again and the frozen start: sign-off's `signoff/LEVEL.eco/report.json`. The top's shift
  figure is `setup_slack_shift_SS_ns` (`signoff/ozieri_erc.eco/timing/shift/SS/setup.rpt`).
  Port groups as in the base, from `signoff/LEVEL.eco/timing/MODE/CORNER/sta.tsv`. The bank's single
  control ports keep at least +21.0 ps of setup and +14.4 ps of hold.
- Nets routed again has two counts: sign-off's figure `nets_rerouted` of its frozen check, and the
  script's count of the nets whose pins it changed (`eco/LEVEL/reports/eco_figures.rpt`). Sign-off's
  is higher because the held route also frees nets beside the patch, where held wires shut in a new
  cell's pins or the detailed route left violations, and routes them again (17 at the bank, 42 and
  49 in the top's two route steps, `eco/LEVEL/logs/eco.log`). The script also counts 5 cells moved
  at the top, where sign-off finds 4.
- Port sides, SLVT share, spare cells, layers and the reserved M7:
  `eco/checks/layout_check_final_LEVEL.rpt`. Its `spare pins` item finds every spare input still on
  its tie-low net and every output open.
- Equivalence: `eco/LEVEL/equiv/report.json`. Scan: `eco/LEVEL/checks/scan_shift.rpt`.

Flat timing, the four-state simulation, the final layout check and the clock check pass on the
ECO revision too (`make eco-own-checks`).

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), plus
OpenROAD, KLayout, Yosys and Verilator. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration set: the bench, mutants and coverage on the RTL, the bank through placement with its equivalence proof, early sign-off of every level, the layout and coverage checks and their planted faults |
| `make coverage` | line and branch coverage of the RTL by all bench runs, against 90% each, into `build/coverage/` (`summary.rpt`, `uncovered.txt`, `annotated/`) |
| `make synth-LEVEL` | synthesis of `erc_bank`, `erc_seq` or `ozieri_erc` into `build/LEVEL/synth/` |
| `make place-LEVEL`, `make final-LEVEL` | layout through placement, or to the final database, GDS and views |
| `make layout-check-LEVEL` | our own check of the placed layout: utilization within one row of the target's height, SLVT share, keep-outs, taps, pin sides, macro orientation, layers, channels, reserved M7 tracks and scan chains (see [checks/README.rst](checks/README.rst)) |
| `make layout-check-final-LEVEL` | the same check on the final layout, and at the top on its LEF view's M7 bands; `CHECK_RUN_DIR=` reads another run's build folder |
| `make cell-count` | placed cells of each final layout and the block's total against the planned 117,000, into `build/checks/cell_count.rpt` |
| `make scan-shift-LEVEL` | our own scan shift simulation of every chain of `build/LEVEL/final/final.v` (or `NETLIST=`), report in `build/LEVEL/checks/scan_shift.rpt`; `make test-scan-shift` runs it on planted faults |
| `make signoff` | both revisions (with `RELEASE=1`, at sign-off's release bars): every level rebuilt to GDS and views, its layout check and a whole sign-off run, partitions first, then our own checks (`make own-checks`: flat timing, scan shift, four-state, clock check, final layout check, cell count), then the ECO revision, its sign-off and its checks |
| `make clock-check` | our own check of the partitions' register arrivals against the top's at the slow corner; `make test-clock-check` shows it failing on partitions offset by 100 ps |
| `make four-state`, `make four-state-rtl` | our own four-state simulation of the control outputs after reset, at gate level and on the RTL; `make test-four-state` shows it failing on a planted fault |
| `make macro-derate` | the kit's SS/TT and FF/TT ratios behind the derates of the typical-only SRAM views, into `build/derate/` |
| `make flat-timing` | the top timed flat on the partitions' routed netlists and SPEF, every mode and corner (see Flat timing in the layout flow's README); `make test-flat-timing` shows it failing on planted faults |
| `make eco-rtl`, `make synth-eco-LEVEL`, `make bench-eco` | the ECO revision: `rtl/` with `eco/rtl.patch` applied in `build/eco/rtl`, its synthesis into `build/eco/LEVEL/synth/` for the levels the patch touches, and the bench on it; `make eco-ports` holds the partitions' ports to the base's, `make test-eco` shows the checks failing on planted patches |
| `make eco-ozieri_erc`, `make eco-checks`, `make eco-own-checks` | the ECO revision laid onto the base's routed databases into `build/eco/`, its equivalence proofs, scan shift and planted-fault test, and our other checks on it; `make signoff-eco-ozieri_erc` signs it off |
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
| `eco/` | the flush-epoch ECO: the patch to `rtl/` and its make rules |
| `tests/cases/` | inputs that our own checks must reject |
