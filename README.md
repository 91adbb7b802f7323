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
`doc/images/` (`make final-picture-LEVEL`, layouts of run r26).

## Status

Main carries the 900 MHz speed grade: release 1.3's fixed revision (the bad-parity scrub and the
decode error, laid in metal by releases 1.2 and 1.3, now part of `rtl/`) with the core clock at
1.111 ns at SS, and release 1.3's behaviour at every port cycle for cycle. Its bank is signed off
(SIGNOFF PASS, run r26); the sequencer and the top are SIGNOFF OPEN on their die-area goals, which
the grade's wider sequencer column exceeds, and the top also on `levels`, which the sequencer's open
verdict leaves open. Release 1.3 is the signed-off release, at 800 MHz.

**RTL freeze of the grade: commit `9c3300c`.** Its RTL is the folded RTL with one cycle-neutral
change, the sequencer's trim-and-allocate loop ending at register inputs.

What stands at the grade:

- The RTL passes the bench (every run, the scrub and decode runs included), sign-off's mutants,
  coverage (100.0% of lines and 99.8% of branches with the exclusions, `make bench-coverage`) and
  the mutants of both rules (8 of 8). The workload gives 1,000 requests per 1,000 cycles and 13
  cycles to the first descriptor. The flush-epoch patches apply to it; their bench passes (23 runs)
  and their mutants are caught (13 of 13). Its layout waits for the grade's routed base.
- Run r22 timed release 1.3's layouts at 1.111 ns: the bank misses by 68.5 ps, the sequencer by
  98.9 ps, and the top only at its command and backend ports. The specification's section The 900
  MHz grade derives the budgets from those paths and says how each group closes, and its review
  (R22 to R30 in the design review) is worked into it.
- First full pass (run r23): every level placed within 5% of the period and went through scan, the
  clock tree, routing, GDS, `signoff run` in both modes and our checks, flat timing included. It
  called for the partitions' port split (200 ps inside, 871 outside), the configurations' budgets at
  1.111 ns, and the sequencer's loop change with its wider outline.
- Second pass (run r24, layouts of `b9fca14` and `9c3300c`): sign-off setup +36.2 ps (bank),
  +17.4 ps (sequencer) and +55.4 ps (top) at SS, hold positive everywhere, DRC and LVS clean, flat
  timing passes. What stays open is in `tb/pending` and below.
- Third pass (run r26, layouts of `b573e4e`, the top's ECO stage of `0b0ca59`): the clock trunks
  on M5 and M6 under their spacing rule, spare groups of about 1% with a strong buffer, every spare
  flop on a scan chain with only D tied, and the bank at the specification's 347 rows. Sign-off
  setup +13.3 ps (bank), +31.9 ps (sequencer) and +68.9 ps (top) at SS, hold +7.4, +6.2 and +8.5 ps,
  DRC and LVS clean, every trunk routed with its rule. Flat timing passes, with the partitions' link
  input hold credit now kept by the top's ECO stage. `runs/signoff.csv` holds this run's figures.
- The corrections of the review of release 1.3 (R17 to R21 and the lesser items) are in, each with
  its planted case.

| level | run r26 verdict | open |
|---|---|---|
| bank | SIGNOFF PASS | nothing |
| sequencer | SIGNOFF OPEN | `goals` (die area 9,065 um2 against 8,760) |
| top | SIGNOFF OPEN | `goals` (die area 88,706 um2 against 88,410), `levels` (the sequencer's open verdict) |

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

- `tb/pending` lists every open sign-off item and our own checks' misses, each with its figure.
- Outlines: at 1.111 ns with the loop change the sequencer places 4,525 um2 of cells, so its column
  is 57.888 um wide (9,065 um2 against the specification's 8,760), and the top is 445.176 um wide
  and, with the banks' 347 rows, 199.26 um tall (88,706 um2 against 88,410).
- Sequencer mutants: the design's own bench catches 23 of 30 of the sequencer's draw, which is
  what binds at a release (85% needed); the sequencer benches in `tests/bench/` bring it to the bar
  as extra benches, which count only outside a release. The locked bench holds no test of those
  cases.
- The layout flow does not hold the top's link-launch registers, the partitions' port registers or
  the registers that drive SRAM inputs out of SLVT (review R27). The link inputs' hold credit is
  kept by hold cells that the top's ECO stage puts in front of the partitions' pins (97 in run r26),
  from an estimate of the partitions' mean clock that lies up to 3.4 ps later than flat timing's;
  the earliest link input then comes 25.5 ps after its mean clock against the 20 ps credit.
- On the partitions the layout tool's results moved by a few ps from one placement seed to another
  (bank hold at FF 0.8 to 4.8 ps in the flow, before the grade's budgets); one seed is laid out.
- The ECO scripts keep a chained spare flop's scan pins when a new register takes it, and rename it
  in the chain listing; no layout has exercised that path yet, since the flush-epoch revision waits
  for the grade's routed base. Repair may size a spare flop as a chain stage (SDFHx2 at four of
  them in run r26), which the layout check accepts for spare flops.
- The block has 129,117 placed cells with taps (run r26), 10.4% over the plan's 117,000.
- The sequencer benches in `tests/bench/` repeat about 90 lines of the locked bench's drivers and
  monitors, because the locked bench's tasks live inside its top module and cannot be reused.
- Release 1.3's fixed bank carries two dead-end wires, 34.3 um with 24 vias in all (nets `_04015_`
  and `_04304_`), left by the branch join before R18 was fixed.
- The bench's AHB-Lite master leaves an address phase without driving its write data when the
  fabric reset pin falls right at that edge; the slave then writes the stale bus, which AHB-Lite
  allows. The flush-epoch bench now pulses the reset for two to six edges; the base bench in `tb/`
  (locked) still pulses from one edge. The interface does not say what happens when the chip's
  master is itself reset by `fabric_rst_n` in the cycles before the slave's own reset.
- Carried from release 1.3: the SRAM views are typical only (figures on SRAM paths are estimates),
  the descriptor region is clocked late, shift assumes both clocks on one tester edge, the pin resets
  reach the first reset stage through the synchronizers' scan bypass (crossing scheme "other"),
  `eco/cones.py` needs Z3, which `make check-tools` does not list, and the GDS writer is not
  byte-reproducible.

## Targets and results

The grade's third pass, run r26 (layouts of `b573e4e`, the top's ECO and final stages of `0b0ca59`;
sign-off's `report.json` of each level and our checks). Slack is sign-off's at SS in the functional
mode, hold the worst over both modes and three corners. Runs r23 and r24 have the first and second
passes' figures.

| target | specification | bank | sequencer | top |
|---|---|---|---|---|
| core clock | 900 MHz at SS, setup slack >= 0 | +13.3 ps | +31.9 ps | +68.9 ps (shift +601 ps) |
| hold | >= 0 at every corner | +7.4 ps | +6.2 ps | +8.5 ps |
| placement timing | within 5% of the period (-56 ps) | +64.9 ps | +52.0 ps | +92.0 ps |
| outline | bank 17,030, sequencer 8,760, top 88,410 um2 | 181.764 x 93.69 um, 17,029 um2 | 57.888 x 156.6 um, 9,065 um2 (open) | 445.176 x 199.26 um, 88,706 um2 (open) |
| utilization at placement | bank 50%, sequencer 54%, within a row | 50.4% (-0.8 rows) | 54.0% (+0.1 rows) | channels 11.90 um |
| SLVT share at the final layout | at most 35% | 9.1% | 19.9% | 6.7% |
| static IR drop | 1.0% a partition, 2.0% top | 0.84% | 0.67% | 1.54% |
| power (workload) | reported (release 1.3 in brackets) | 36.3 mW (33.7) | 16.6 mW (14.2) | 165.2 mW with the partitions (152.3) |
| leakage at SS | reported (release 1.3's build in brackets, `make leakage`) | 1.194 mW (1.222) | 0.818 mW (0.686) | 0.229 mW own cells (0.175); block 5.823 mW (5.749) |
| router DRC, deck DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| clock trunks | M5 and M6, the track beside them free | 28 of 28 ruled | 117 of 117 | 33 of 33 |
| spare cells | about 1%, spare flops on the chains with D tied | 1.12%, 16 flops on chains | 0.98%, 26 | 1.52%, 22 |
| throughput, latency | 1,000 per 1,000, 13 cycles | | | 1,000 per 1,000, 13 |
| placed cells | about 117,000, 34 SRAMs | 16,431 x 4 | 30,635 | 16,691; block 129,117 with taps (`make cell-count`) |
| scan | every chain shifts | 10 of 10 | 14 of 14 | 69 of 69 |
| flat timing | every mode and corner | | | pass (hold +3.6 ps at FF); earliest link input 25.5 ps after its mean clock (credit 20) |

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), plus
OpenROAD, KLayout, Yosys and Verilator. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration set: the bench, mutants and coverage of every run on the RTL, the bank through placement with its equivalence proof, early sign-off of every level, the layout and coverage checks and their planted faults, the mutants of the scrub and decode rules and of the flush epoch, and the planted cases of the mutant rules, the pending figures, the route and clock comparisons, the branch wires and the held route |
| `make bench-coverage`, `make coverage` | line and branch coverage of the RTL by every bench run (the design's and the two rules'), or by the design's runs alone, against 90% each, into `build/bench/coverage/` or `build/coverage/` (`summary.rpt`, `uncovered.txt`, `annotated/`) |
| `make rule-bench`, `make fix-mutants` | the runs of the scrub and decode rules, and the mutants of both rules on `rtl/` |
| `make synth-LEVEL` | synthesis of `erc_bank`, `erc_seq` or `ozieri_erc` into `build/LEVEL/synth/` |
| `make place-LEVEL`, `make final-LEVEL` | layout through placement, or to the final database, GDS and views |
| `make layout-check-LEVEL` | our own check of the placed layout: utilization within one row of the target's height, SLVT share, keep-outs, taps, pin sides, macro orientation, layers, channels, reserved M7 tracks and scan chains (see [checks/README.rst](checks/README.rst)) |
| `make layout-check-final-LEVEL` | the same check on the final layout, and at the top on its LEF view's M7 bands; `CHECK_RUN_DIR=` reads another run's build folder |
| `make cell-count` | placed cells of each final layout and the block's total against the planned 117,000, into `build/checks/cell_count.rpt` |
| `make scan-shift-LEVEL` | our own scan shift simulation of every chain of `build/LEVEL/final/final.v` (or `NETLIST=`), report in `build/LEVEL/checks/scan_shift.rpt`; `make test-scan-shift` runs it on planted faults |
| `make cycle`, `make cycle-LEVEL` | every endpoint's worst setup path at SS split into skew, SRAM access, cells, wires, setup and budgets, grouped by pipeline edge and port group, on a build folder's final layouts (`CYCLE_RUN_DIR=`) with sign-off's parasitics, into `build/cycle/LEVEL/summary.rpt`; `make test-cycle` shows the summary failing on planted cases |
| `make signoff` | every level rebuilt to GDS and signed off (with `RELEASE=1`, at sign-off's release bars), our own checks, and the mutants of the two rules and of the flush epoch |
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
| `checks/` | our own layout check, scan shift simulation, four-state simulation, the bench runner and the rules' runs and mutants |
| `signoff/` | sign-off configurations, the locked limits, the IR feed points and their generator |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the flush-epoch ECO: the patch to the RTL, its bench patch and its scripts on the routed databases, the start digest, and the route, clock and mask comparisons |
| `tests/cases/` | inputs that our own checks must reject |
