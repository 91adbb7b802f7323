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

The top (`ozieri_erc`, 447.0 x 204.1 um), supply grid left out: the sequencer at the west edge,
the four banks (181.8 x 96.1 um, eight SRAMs each) mirrored about the central channel and the
column channel, the hub where the two channels cross, and the bands of M7 kept for chip buses
over the bank columns. Pictures of every level are in `doc/images/` (`make final-picture-LEVEL`).

## Status

RTL is frozen at commit `c0e17fb`. `make signoff` on a clean checkout of commit `dd54b16`
rebuilt all three levels from synthesis to GDS and views and gave **SIGNOFF PASS** for the bank,
the sequencer and the top, in 29 minutes (run r08). Every level routes with no router violation.
Our own checks pass on the same layouts (which a clean checkout rebuilds bit for bit): flat
timing across the hierarchy, the scan shift simulation of all 69 chains, the four-state
simulation of the control outputs, the layout check and the clock check. The flush-epoch ECO is
a patch to the frozen RTL (`eco/rtl.patch`), synthesized but not laid out. `signoff/pending` is empty.

## Open items and known weaknesses

- The flush-epoch ECO is synthesized only. On its RTL the base bench fails test=registers, which
  expects 0x00C to read 0 as in the base revision, and its layout and sign-off are not done.
- Hold repair adds about 5,800 hold cells at the top and 1,164 more in its ECO stage. The tree
  builder does not balance gated against free branches, and the command region's registers are
  clocked about 60 ps after the mean (run r07).
- Clock skew within a level is judged through slack only, since the specification states no bound.
  Our clock check holds each partition's register arrival (its pin's arrival plus its own insertion
  delay) within the 40 ps setup uncertainty of the top's mean; the partitions are 14 to 17 ps early.
- The crossing of the pin resets into the first reset stage, through the synchronizers' scan bypass,
  is listed on its reason and not verified by sign-off.
- The bench's random generator is shared by the test thread and a clocked driver, so the same seed
  gives different sequences in different simulators.
- The bank's SRAM inputs see up to 266 ps of slew (``wd_in`` at the slow corner), beyond the last
  index of the macro's Liberty tables (227 ps), so those SRAM timings are extrapolated.
- The SRAM views are typical only. Their delays and setup are scaled by the kit's own corner ratios
  (late 1.56, early 0.66, setup 1.50), and their 50 ps hold check is left at its typical value.
- In shift, `scan_en` is timed from `core_clk`, and into the fabric chain's 88 flops the crossing bound
  of 1,250 ps meets its 4,000 ps tester budget: sign-off's setup slack in shift is -3.6 ns there, listed
  as open (run r09).

## Targets and results

Figures are sign-off's unless marked; the last column names the run (`runs/`). Run r08's figures are of
the layouts that `make signoff` rebuilds from commit `dd54b16`.

| target | specification | bank | sequencer | top | run |
|---|---|---|---|---|---|
| core clock at SS | 800 MHz, setup slack >= 0 | +10.7 ps | +16.1 ps | +54.1 ps (flat: +35.2 ps) | r08 |
| hold | >= 0 at every corner | +4.6 ps | +8.3 ps | +12.5 ps (flat: +6.7 ps) | r08 |
| utilization | bank 50%, sequencer 54% | 45.6% | 49.3% | channels 11.81 to 11.90 um (<= 12) | r07, layout check |
| outline at RTL freeze | goal on die area | 181.764 x 96.12 um | 59.67 x 156.6 um | 446.958 x 204.12 um | r08 |
| SLVT share | <= 35% of cells | 6.5% | 12.2% | 4.8% | r07, layout check |
| routing layers | partitions M1-M6; top to M7, a third of M7 reserved | M2-M6 | M2-M6 | M2-M7, 33.4% of M7 blocked | layout check |
| static IR drop | 3% a rail (2.0% top, 1.0% a partition) | 0.52% | 0.78% | 0.81% | r08 |
| power (workload) | | 33.5 mW | 14.1 mW | 151.4 mW, the partitions included | r08 |
| clock skew | | 23.7 ps | 25.7 ps | 53.5 ps; partitions' registers 14 to 17 ps before the top's mean (limit 40) | r08, `make clock-check` |
| router DRC, deck DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | r08 |
| throughput | one command a cycle (>= 999 per 1,000) | | | 1,000 per 1,000 | bench, test=workload |
| latency to first descriptor | <= 16 cycles | | | 13 | bench, test=workload |
| cells | about 117,000 and 34 SRAMs | 12,597 x 4 (synthesis) | 24,897 (synthesis) | 12,602 (synthesis) | r08 |
| RTL coverage | >= 90% of lines and of branches over all bench runs | | | 100% of lines, 99.8% of branches (99.6% and 99.3% without the two exclusions) | `make coverage` at `dce998c` |
| scan | every chain shifts | 10 of 10 | 14 of 14 | 69 of 69 with the partitions inside | `make scan-shift-LEVEL`, r08 |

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
| `make signoff` | every level rebuilt to GDS and views, its layout check and a whole sign-off run, partitions first, then the top's views and our own checks (`make own-checks`: flat timing, scan shift, four-state, clock check, final layout check, cell count) |
| `make clock-check` | our own check of the partitions' register arrivals against the top's at the slow corner; `make test-clock-check` shows it failing on partitions offset by 100 ps |
| `make four-state`, `make four-state-rtl` | our own four-state simulation of the control outputs after reset, at gate level and on the RTL; `make test-four-state` shows it failing on a planted fault |
| `make macro-derate` | the kit's SS/TT and FF/TT ratios behind the derates of the typical-only SRAM views, into `build/derate/` |
| `make flat-timing` | the top timed flat on the partitions' routed netlists and SPEF, every mode and corner (see Flat timing in the layout flow's README); `make test-flat-timing` shows it failing on planted faults |
| `make eco-rtl`, `make synth-eco-LEVEL`, `make bench-eco` | the ECO revision: `rtl/` with `eco/rtl.patch` applied in `build/eco/rtl`, its synthesis into `build/eco/LEVEL/synth/` for the levels the patch touches, and the bench on it; `make eco-ports` holds the partitions' ports to the base's, `make test-eco` shows the checks failing on planted patches |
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the flush-epoch ECO: the patch to `rtl/` and its make rules |
| `tests/cases/` | inputs that our own checks must reject |
