# Ozieri-ERC

Ozieri-ERC is the extent read-cache index of a block-storage DPU. It maps extents of 1 to 256
blocks of 4 KiB, keyed by volume and start block, to DRAM slots. A read of up to 32 blocks
enters on a 160-bit command port, looks up one or two of four index banks (eight ways of 256
sets each, one 256x128 SRAM a way), and leaves as hit, miss and pending descriptors, two per
cycle. A sequencer trims misses against a 24-entry table of fills in flight. The backend
installs and invalidates extents on its own port, and an AHB-Lite slave on the fabric clock
holds configuration and counters. The block is built in ASAP7 for 800 MHz at the slow corner
(SS, 0.63 V, 100 C) and hardened as four banks, a sequencer and a top.

![bank layout](doc/images/erc_bank.png)

The bank (`erc_bank`, 181.8 x 96.1 um): eight SRAMs in facing pairs along the north edge, the
way checks in the channels between each pair, the rank, scatter and output logic in the south
band, pins at the south-east corner.

## Status

This is the base revision, before RTL freeze. It is **not signed off** as a whole. The bank
and the sequencer are routed to GDS and each gave SIGNOFF PASS in a whole sign-off run on the
layouts of commit `abc6041` (`make signoff-erc_bank`, `make signoff-erc_seq`). The top is
placed on the partitions' views and globally routed, but its route still overflows on 4,556
gcell edges at the banks' pin fields by the crossing, so it has no detailed route, GDS or
sign-off run yet (`runs/r05_top_route.rst`). The flush-epoch ECO has not been started. Our own
scan shift simulation and four-state simulation pass on the partitions' final netlists and the
top's placed one. Flat timing (`make flat-timing`) has run only on a stand-in for the top, written
from its global route. Open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records and table.

| target | specification | bank | sequencer | top | run |
|---|---|---|---|---|---|
| core clock at SS | 800 MHz, setup slack >= 0 | +6.1 ps (sign-off) | +5.3 ps (sign-off) | +79.3 ps (global route estimate) | sign-off at `abc6041`, r05 |
| hold | >= 0 at every corner | +3.5 ps (sign-off) | +3.2 ps (sign-off) | +5.1 ps (global route estimate) | sign-off at `abc6041`, r05 |
| utilization | bank 50%, sequencer 54% | 46.5% | 50.6% | channels 11.88 um (<= 12) | r03, r05 |
| SLVT share | <= 35% of cells | 7.2% | 10.1% | 2.0% (synthesis) | r03, r01 |
| routing layers | partitions M1-M6; top to M7, a third of M7 reserved | M2-M6 | M2-M6 | 33.4% of M7 blocked | r03 |
| static IR drop | 3% a rail (2.0% top, 1.0% a partition) | within 1.0% (sign-off ir check) | within 1.0% (sign-off ir check) | not measured | sign-off at `abc6041` |
| power (workload) | | 33.6 mW | 14.1 mW | not measured | sign-off at `abc6041` |
| throughput | one command a cycle (>= 999 per 1,000) | | | 1,000 per 1,000 | bench, test=workload |
| latency to first descriptor | <= 16 cycles | | | 13 | bench, test=workload |
| router DRC | none | 0 | 0 | not routed | sign-off at `abc6041` |
| cells | about 117,000 and 34 SRAMs | 12,597 x 4 (synthesis) | 24,897 (synthesis) | 12,602 (synthesis) | sign-off at `abc6041`, r01 |
| RTL coverage | >= 90% of lines and of branches over all bench runs | | | whole RTL: 100% of lines, 99.8% of branches (99.6% and 99.3% without the two exclusions) | `make coverage` at `dce998c` |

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
| `make layout-check-LEVEL` | our own check of utilization, keep-outs, pin sides, macro orientation, layers and scan chains |
| `make scan-shift-LEVEL` | our own scan shift simulation of every chain of `build/LEVEL/final/final.v` (or `NETLIST=`), report in `build/LEVEL/checks/scan_shift.rpt`; `make test-scan-shift` runs it on planted faults |
| `make signoff` | every level rebuilt to GDS, its layout check and a whole sign-off run |
| `make flat-timing` | the top timed flat on the partitions' routed netlists and SPEF, every mode and corner (see Flat timing in the layout flow's README); `make test-flat-timing` shows it failing on planted faults |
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
| `checks/` | our own layout check and scan shift simulation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs that our own checks must reject |
