# Ozieri-ERC

Ozieri-ERC is the extent read-cache index of a block-storage DPU. It maps extents of 1 to 256
blocks of 4 KiB, keyed by volume and start block, to DRAM slots. A read of up to 32 blocks
enters on a 160-bit command port, looks up one or two of four index banks (eight ways of 256
sets each, one 256x128 SRAM a way), and leaves as hit, miss and pending descriptors, two per
cycle. A sequencer trims misses against a 24-entry table of fills in flight. The backend
installs and invalidates extents on its own port, and an AHB-Lite slave on the fabric clock
holds configuration and counters. The block is built in ASAP7 for 900 MHz at the slow corner
(SS, 0.63 V, 100 C) and hardened as four banks, a sequencer and a top. Releases 1.0 to 1.3 ran
at 800 MHz.

![top layout](doc/images/ozieri_erc_small.png)

The top (`ozieri_erc`, 445.176 x 199.26 um at the grade), supply grid left out: the sequencer at the
west edge, the four banks (181.764 x 93.69 um, eight SRAMs each) mirrored about the central channel
and the column channel, the hub where the two channels cross, and the bands of M7 kept for chip
buses over the bank columns. The spare cell groups are labelled. Pictures of every level are in
`doc/images/` (`make final-picture-LEVEL`, layouts of run r32; the partitions' are those of runs r28 and r31 too).

## Status

Main carries the 900 MHz speed grade: release 1.3's fixed revision (the bad-parity scrub and the
decode error, laid in metal by releases 1.2 and 1.3, now part of `rtl/`) with the core clock at
1.111 ns at SS, and release 1.3's behaviour at every port cycle for cycle. Release 1.3 is the
signed-off release, at 800 MHz. No clean `make signoff` has passed at the grade yet, so no level
of the grade is signed off.

**RTL freeze of the grade: commit `9c3300c`.** Its RTL is the folded RTL with one cycle-neutral
change, the sequencer's trim-and-allocate loop ending at register inputs. Since then the register
bridge's fabric half has two repairs (commits `634bb00` and `47c299e`): a STATUS read takes
`core_ready` from the core's response word, and the request to the core falls with `fabric_rst_n`.

| level | working build, run r32 (both revisions) | release rehearsal, run r30 (before the repairs) |
|---|---|---|
| bank | SIGNOFF PASS | SIGNOFF PASS |
| sequencer | SIGNOFF PASS | SIGNOFF FAIL on `mutants` (23 of 30 by the locked bench) |
| top | SIGNOFF PASS | SIGNOFF FAIL on `levels` (the sequencer's verdict) alone |
| bank, flush epoch | SIGNOFF PASS | SIGNOFF FAIL on `record` alone (the ECO rows at 1.25 ns in that commit) |
| top, flush epoch | SIGNOFF PASS | SIGNOFF FAIL on `levels` (the sequencer) and `record` |

Run r32 is the working build of commit `a5c92d7` (`make -j2 signoff`, then the top's two
configurations again with `--record`): the partitions routed again as in run r31 (the same final
layouts), the top and the flush-epoch top laid out again on the partitions' new views, and every
level of both revisions signed off, with our own checks passing. `tb/pending` lists the metal gaps
that stay open (M3 tip-to-side spacing, see below). It is not a clean checkout, so the grade is not
signed off; the release rehearsal of run r30 ran before the bridge repairs. At the release bars a
clean run still fails the sequencer's mutants, as expected until the lock takes the bench patch, and
with them the top's `levels`. Figures below are run r32's unless they name another run.

What stands at the grade:

- Limits: the locked limits hold the grade's outlines (sequencer 9,070 um2, top 88,810 um2).
- Metal gaps (run r32): run r31's tops, both revisions, had a top M3 wire end 16.0 nm below a bank's
  supply via pad at (274.761, 105.511) um, where the kit asks 18 nm, and sign-off's `drc` passed
  them. The partitions' views now carry their supply grid beyond the outline (up to 23 nm), the top
  was laid out again on them, and our own `make metal-gaps` measures every gap of every level's final
  GDS over the whole die: no gap under a layer's least spacing and no M1 to M3 corner under 20 nm at
  any level of either revision. The manual's M3 tip-to-side spacing of 25 nm is not met in one kind
  of place (below), listed in `tb/pending` with its counts.
- The register bridge (run r31): the directed runs `status_core_reset` and `ctrl_fabric_cut` of
  `tb/erc_tb_grade_tests.svh`, and `eco_epoch_cut` of the flush-epoch bench, fail on the RTL before
  the repairs and pass after them. A master reset by `fabric_rst_n` may stop driving the bus at the
  pin's fall (interface specification, Fabric reset alone).
- Layout (run r32): the partitions came out as in runs r28 and r31, the top was laid out again. The
  port, link-launch and SRAM-input registers stay out of SLVT, the top's link hold cells come from a
  credit stage of the fast corner alone (none needed, earliest link input 32.8 ps after its mean
  clock), and the route stage fails on any break of the clock trunk rule (M4 to M7 at the top),
  after routing again the nets where a trunk lost it (one call, four nets, in run r32). The top's
  clock pins keep 1 um free of other pins, and no cell stands within 2 um of the die's edge beside
  them. Sign-off setup +26.1 ps (bank), +36.9 ps (sequencer) and +43.9 ps (top) at SS, hold +9.2,
  +7.2 and +8.8 ps, DRC and LVS clean; flat timing, scan shift, the four-state simulation, the clock
  check, the final layout checks and the metal gaps pass.
- The design's own bench at the release bars (run r29): the sequencer's draw is 23 of 30 with the
  locked bench, below the bar, and 26 of 30 and 20 of 20 with the bench patch
  (`tests/bench/locked_bench.patch`, which adds test names and one include of
  `tb/erc_tb_grade_tests.svh` to the locked bench). Every other level passes with the locked bench
  alone. A release counts the locked bench until the lock takes the patch.
- The flush epoch laid on run r32's routed bank and top (run r32): both levels SIGNOFF PASS (ECO bank
  +26.1 ps, ECO top +43.8 ps setup at SS, hold +9.2 and +8.8 ps), proved equal to the patched RTL,
  137 and 281 cells added (the top also 25 resized), the clock within +0.20 ps median and 1.10 ps at any
  pin of the base at SS and FF, the EPOCH registers on spare flops that stand on the scan chains,
  and the way checks at +28.6 ps (+119.6 ps before, run r29, the same bank). The hand-off of both
  revisions is built from run r32 (`make handoff`), and the integration notes give the grade's
  figures.
- Earlier passes: runs r23 (first pass), r24 (second), r26 (third, spare flops on the chains), r28
  (fourth) and the review corrections R17 to R36, each with its test or run in the design review.

## Releases

Each release builds from its commit with `make -j2 signoff RELEASE=1` and then `make handoff` on a
clean checkout.

| release | clock | code commit | documents commit | release run |
|---|---|---|---|---|
| 1.0 | 800 MHz | `f07deb0` | `f07deb0` | r14 |
| 1.1 | 800 MHz | `79f46b1` | `8234ace` | r17 |
| 1.2 | 800 MHz | `219e6ac` | `cd0157e` | r19 |
| 1.3 | 800 MHz | `37eaa69` | `510bea1` | r21 |

Release 1.3 signed off every level of both revisions (the fixed base, and the flush epoch laid on
it) at sign-off's release bars, with our own checks passing and nothing pending (run r21). Its
figures are in its run record and in the README of `510bea1`; the corrected figures of the review of
release 1.3 are in run record r21's section Further figures.

## Open items and known weaknesses

- `tb/pending` lists every open sign-off item and our own checks' misses, each with its figure; it
  holds the metal gaps' M3 tip-to-side counts of each level and revision, and no sign-off item.
- Sign-off's `drc` cannot judge metal spacing at short edges: it reads a large die in some windows
  only, and the flow's deck drops an M1 to M3 spacing marker wherever an edge of 36 nm or less
  touches it, so it passed run r31's 16.0 nm gap. Our `make metal-gaps` stands in for metal spacing
  over the whole die (checks README, Metal gaps). No pending row can carry this, because sign-off's
  `drc` passes and a row under which nothing fails must be removed. The check measures metal layers
  only; vias and the front-end layers are left to sign-off's windows. With `--seed 1`, whose windows
  hold run r31's fault place, sign-off's `drc` passes on both tops of run r32.
- M3 tip-to-side spacing (the manual's M3.S.2, 25 nm) is not met where the 34 nm side of a supply
  via stack's M3 pad (VIA34, 80 x 34 nm) lies 21 nm from a signal wire: 524 places in the bank,
  1,171 in the sequencer, 3,858 in the top with its partitions, 530 and 3,900 in the flush-epoch bank
  and top (run r32). The kit's routing rules ask 18 nm beside an edge of 25 nm or more, so the router
  places them, and sign-off's deck does not measure them. Meeting the manual here needs routing rules
  that the kit's do not have; not done.
- No clean `make signoff` has passed at the grade. The release rehearsal (run r30, 2 h 34 min to its
  verdicts) is the clean run, of the RTL before the bridge repairs, and fails at the release bars
  where this section says; a rehearsal of the head has not run.
- Sequencer mutants at a release: the locked bench catches 23 of 30 of the sequencer's draw (run
  r29), below the 85% bar, so a release run fails the sequencer and, through `levels`, the top and
  the ECO top. The bench patch and `tb/erc_tb_grade_tests.svh` bring it to 26 of 30 once the lock
  takes them. Survivors 5, 6, 7 and 30 stay, each with its reason in run record r29. The ECO bench
  does not carry the new tests (`eco/tb.patch` edits the same lines of the test selection), so the
  ECO top keeps one survivor (29 of 30, above the bar).
- The flush epoch took up to 91.5 ps of the way checks' setup slack, more than the 60 ps that the
  plan keeps there; the worst way check endpoint still has +28.6 ps (run r29).
- `runs/signoff.csv` holds run r32's figures for the top and the ECO top (recorded by sign-off runs
  with `--record`, in which `record` itself is not judged), run r29's for the ECO bank and earlier
  runs' for the partitions, each within the record's tolerance of run r32.
- Three free sites beside every clock cell at the top keep the trunks' rule up to their pins; one
  site left one taper at the command port's head gate (run r28). The partitions' trunks keep M4
  unprotected (28 um at the bank, 175 um at the sequencer), which the partitions' ECO does not use.
- The trunk check reports, and does not fail, a wire beside a trunk's tapered piece at a pin or
  facing the end of a trunk wire (one on run r32's top, 0.071 um away, 0.024 um alongside), and a router warning that gives
  0.0 um of taper (none in run r32's last call). It judges the router's warnings of the last call,
  after the route stage has routed again, from another seed, the nets where a trunk lost its rule;
  run r32's first call tapered one trunk 2.1 um at its driver's pin, and the repair call kept it.
- The trunk check takes a patch that the router draws inside a trunk's tapered path for ruled wire,
  so a wire end facing such a patch counts as beside the trunk (seen on a first route of run r32's
  top, 0.071 um from a patch at a clock gate's pin). This is stricter than the check's own rule and is
  left as it is.
- On the partitions the layout tool's results moved by a few ps from one placement seed to another;
  one seed is laid out.
- The block has 125,838 placed cells with taps (run r32), 7.6% over the plan's 117,000.
- Release 1.3's fixed bank carries two dead-end wires, 34.3 um with 24 vias in all (nets `_04015_`
  and `_04304_`), left by the branch join before R18 was fixed.
- The slave's request to the core is the AND of its data-phase request and the fabric reset
  synchronizer's output. Where `fabric_rst_n` falls within a few ps of the `fabric_clk` edge that
  raises the request, the gate can pass a pulse of a few ps before the synchronizer's output
  rises; the core's synchronizer may take it, with write data sampled at that edge. No bench or
  timing check can show this window; it is the usual metastability window of an asynchronous
  assertion, and is not measured.
- Carried from release 1.3: the SRAM views are typical only (figures on SRAM paths are estimates),
  the descriptor region is clocked late, shift assumes both clocks on one tester edge, the pin resets
  reach the first reset stage through the synchronizers' scan bypass (crossing scheme "other"),
  `eco/cones.py` needs Z3, which `make check-tools` does not list, and the GDS writer is not
  byte-reproducible.

## Targets and results

Run r32, the working build of commit `a5c92d7` (sign-off's `report.json` of each level, and our
checks). Slack is sign-off's at SS in the functional mode, hold the worst over both modes and three
corners. Runs r23, r24, r26, r28 and r31 have the earlier passes' figures, and run r32's record the
flush-epoch revision's.

| target | specification | bank | sequencer | top |
|---|---|---|---|---|
| core clock | 900 MHz at SS, setup slack >= 0 | +26.1 ps | +36.9 ps | +43.9 ps (shift +633.1 ps) |
| hold | >= 0 at every corner | +9.2 ps | +7.2 ps | +8.8 ps |
| placement timing | within 5% of the period (-56 ps) | +52.9 ps | +58.9 ps | +108.9 ps |
| outline | bank 17,030, sequencer 9,070, top 88,810 um2 | 181.764 x 93.69 um, 17,029 um2 | 57.888 x 156.6 um, 9,065 um2 | 445.176 x 199.26 um, 88,706 um2 |
| utilization at placement | bank 50%, sequencer 54%, within a row | 50.3% (-0.5 rows) | 53.9% (+1.0 rows) | channels 11.90 um |
| SLVT share at the final layout | at most 35% | 12.5% | 18.5% | 6.4% |
| port, link-launch and SRAM-input registers | out of SLVT | 531, none in SLVT | 580, none | 675, none |
| static IR drop | 1.0% a partition, 2.0% top | 0.84% | 0.62% | 1.55% |
| power (workload) | reported | 36.4 mW | 16.5 mW | 165.8 mW with the partitions |
| router DRC, deck DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| metal gaps, whole die (`make metal-gaps`) | the design rule manual's metal spacing | least spacing and corners none; M3 tip-to-side 524, listed | none; 1,171, listed | none; 3,858, listed |
| clock trunks | the track beside them free (M5/M6; top M4 to M7) | 29 of 29 ruled, 0 beside | 116 of 116, 0 beside | 47 of 47, 0 beside |
| spare cells | about 1%, spare flops on the chains with D tied | 1.19%, 16 flops on chains | 0.97%, 26 | 1.50%, 22 |
| throughput, latency | 1,000 per 1,000, 13 cycles | | | 1,000 per 1,000, 13 |
| placed cells | about 117,000, 34 SRAMs | | | block 125,838 with taps, +7.6% (`make cell-count`) |
| scan | every chain shifts | 10 of 10 | 14 of 14 | 69 of 69 |
| flat timing | every mode and corner | | | pass (setup +35.6 ps, hold +7.3 ps at FF); earliest link input 32.8 ps after its mean clock (credit 20), no hold cell needed |
| mutants, design's own bench | 26 of 30 and 14 of 20 at a release | 30 of 30, 20 of 20 (run r29) | 23 of 30 (26 with the bench patch), 20 of 20 (run r29) | 29 of 30 (30 with the patch), 20 of 20 (run r29) |

Leakage at SS (`make leakage`) was last measured on run r26 (block 5.823 mW against 5.749 mW for
release 1.3's build).

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), plus
OpenROAD, KLayout, Yosys and Verilator. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration set: the bench, mutants and coverage of every run on the RTL, the bank through placement with its equivalence proof, early sign-off of every level, the layout and coverage checks and their planted faults, the mutants of the scrub and decode rules and of the flush epoch, and the planted cases of the mutant rules, the pending figures, the route and clock comparisons, the branch wires, the held route, the trunk rule, the bench patch and the metal gaps |
| `make bench-coverage`, `make coverage` | line and branch coverage of the RTL by every bench run (the design's and the two rules'), or by the design's runs alone, against 90% each, into `build/bench/coverage/` or `build/coverage/` (`summary.rpt`, `uncovered.txt`, `annotated/`) |
| `make rule-bench`, `make fix-mutants` | the runs of the scrub and decode rules, and the mutants of both rules on `rtl/` |
| `make synth-LEVEL` | synthesis of `erc_bank`, `erc_seq` or `ozieri_erc` into `build/LEVEL/synth/` |
| `make place-LEVEL`, `make final-LEVEL` | layout through placement, or to the final database, GDS and views |
| `make layout-check-LEVEL` | our own check of the placed layout: utilization within one row of the target's height, SLVT share, keep-outs, taps, pin sides, macro orientation, layers, channels, reserved M7 tracks and scan chains (see [checks/README.rst](checks/README.rst)) |
| `make layout-check-final-LEVEL` | the same check on the final layout, and at the top on its LEF view's M7 bands; `CHECK_RUN_DIR=` reads another run's build folder |
| `make metal-gaps`, `make metal-gaps-LEVEL`, `make eco-metal-gaps` | our own measure of every gap between metal shapes of the final GDS over the whole die, whatever the edges' lengths, into `build/checks/metal_gaps_LEVEL.rpt`: least spacing of each layer and corners fail, and the manual's short-edge spacings fail above the count that `tb/pending` lists; `make test-metal-gaps` shows it failing on planted layouts |
| `make cell-count` | placed cells of each final layout and the block's total against the planned 117,000, into `build/checks/cell_count.rpt` |
| `make scan-shift-LEVEL` | our own scan shift simulation of every chain of `build/LEVEL/final/final.v` (or `NETLIST=`), report in `build/LEVEL/checks/scan_shift.rpt`; `make test-scan-shift` runs it on planted faults |
| `make cycle`, `make cycle-LEVEL` | every endpoint's worst setup path at SS split into skew, SRAM access, cells, wires, setup and budgets, grouped by pipeline edge and port group, on a build folder's final layouts (`CYCLE_RUN_DIR=`) with sign-off's parasitics, into `build/cycle/LEVEL/summary.rpt`; `make test-cycle` shows the summary failing on planted cases |
| `make signoff` | every level of both revisions rebuilt to GDS and signed off (with `RELEASE=1`, at sign-off's release bars), the flush epoch laid on the routed base, our own checks of both, the planted cases that need the layouts, and the mutants of the two rules and of the flush epoch; a level that does not pass lets the run go on, and `signoff-verdicts` fails it at the end |
| `make grade-bench`, `make test-grade-bench` | the copy of the locked bench with `tests/bench/locked_bench.patch` applied (test names and one include of `tb/erc_tb_grade_tests.svh`), in `build/bench/grade_tb`, refused if the patch does not apply or changes a line; the test shows both refusals |
| `make test-trunk-rule`, `make test-link-credit` | the route stage's trunk check failing on drawn layouts (a wire beside a trunk, a taper warning, one in the router's last call, a narrow rule); the top's credit stage failing where a link input stays short |
| `make eco-way-slack`, `make eco-way-slack-revision` | setup slack at SS of the way checks' hit registers, which the flush epoch rewires, on the base and on the revision, against the 60 ps kept for the epoch compare |
| `make start-digest`, `make test-start-digest` | a level's final DEF held to its digest in `eco/start` before an ECO; the check failing on a moved cell and a cut DEF |
| `make test-route-check`, `make test-clock-shift`, `make test-pending-figure` | the route and clock comparisons failing on planted cases, and a pending row held to its figures (worse figures, a row without figures and another level's row fail) |
| `make test-branch-wire`, `make test-held-kept`, `make test-held-route` | the branch join failing on a branch beside its wire, one off the centre line and a dead end; the held route keeping a kept net in a freed area; the ECO stage stopping when its held route fails (needs the base's routed bank) |
| `make test-mutant-rule` | a mutant that does not compile and one that hangs are refused by both mutant rules, and the unmutated runs end inside the same time-out |
| `make clock-check` | our own check of the partitions' register arrivals against the top's at the slow corner; `make test-clock-check` shows it failing on partitions offset by 100 ps |
| `make four-state`, `make four-state-rtl` | our own four-state simulation of the control outputs after reset, at gate level and on the RTL; `make test-four-state` shows it failing on a planted fault |
| `make leakage` | each level's leakage at SS from its final layout as it stands, into `build/LEVEL/reports/leakage_ss.rpt`; `BUILD_DIR=` reads another build, such as a release's |
| `make macro-derate` | the kit's SS/TT and FF/TT ratios behind the derates of the typical-only SRAM views, into `build/derate/` |
| `make flat-timing` | the top timed flat on the partitions' routed netlists and SPEF, every mode and corner (see Flat timing in the layout flow's README); `make test-flat-timing` shows it failing on planted faults |
| `make eco-rtl`, `make synth-eco-LEVEL`, `make eco-bench`, `make eco-mutants` | the flush-epoch revision: `rtl/` with `eco/rtl.patch` applied in `build/eco/rtl`, its synthesis into `build/eco/LEVEL/synth/` for the levels the patch touches, its bench and its mutants; `make eco-ports` holds the partitions' ports to the base's, `make test-eco` shows the checks failing on planted patches |
| `make eco-ozieri_erc`, `make eco-checks`, `make eco-own-checks` | the flush-epoch revision laid onto the base's routed databases into `build/eco/`, its equivalence proofs, scan shift and planted-fault test, route and clock comparisons, and our other checks on it; `make signoff-eco-ozieri_erc` signs it off |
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
| `tb/` | the self-checking top-level testbench, its reference model, the coverage rules and exclusions, and `pending`, the open items of sign-off and of our own checks |
| `protocol/` | the Murphi model of the ordering rules |
| `constraints/` | SDC for each level, functional and shift modes |
| `flow/` | the layout scripts, one a stage, their make rules and the flat timing check |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `checks/` | our own layout check, metal gaps, scan shift simulation, four-state simulation, the bench runner and the rules' runs and mutants |
| `signoff/` | sign-off configurations, the locked limits, the IR feed points and their generator |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the flush-epoch ECO: the patch to the RTL, its bench patch and its scripts on the routed databases, the start digest, and the route, clock and mask comparisons |
| `tests/cases/` | inputs that our own checks must reject |
| `tests/bench/` | the patch that the locked bench needs to run the grade's tests, and the sequencer's own bench |
