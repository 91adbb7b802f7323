Runs
====

One row a run that decided something. Slack is in ps at the slow corner for setup and the fast
corner for hold, from the flow's own report unless the stage says sign-off. Overflow counts
global-route gcell edges. Area is the placed standard-cell area or the utilization by the plan's
definition.

===== ========== ============ ================= ========= ========== ======= ========== ===== ==============
run   commit     level        stage reached     WNS       TNS        hold    overflow   DRC   area
===== ========== ============ ================= ========= ========== ======= ========== ===== ==============
r01   66b44ef    erc_bank     synthesis         +2.3                                          12,202 cells
r01   66b44ef    erc_seq      synthesis         +9.4                                          24,899 cells
r01   66b44ef    ozieri_erc   synthesis         +12.2                                         13,712 cells
r02   af91881    erc_bank     placement         +9.0      0          -11.7   9                38.2%
r02   af91881    erc_seq      placement         +15.6     0                  9                52.7%
r02   af91881    ozieri_erc   placement         +35.8     0          +2.8    96% M4                22.7%
r03   bdead31    erc_bank     final, GDS        -2.1      -8.5       -7.8    4          0     46.5%
r03   bdead31    erc_seq      final, GDS        -1.2      -5.3       -7.4    11         0     50.6%
r03   bdead31    ozieri_erc   global route      -320      -29,563    -69.6   50,191
r04   72895d2    erc_bank     final, GDS        +2.1      0          -3.5    0          0
r04   72895d2    erc_seq      final, GDS        -5.2      -5.6       -2.0    0          0
r04   72895d2    ozieri_erc   clock tree        +6.3      0          +10.0   10,633 pl
r04   72895d2    ozieri_erc   global route      -3,583    -1.9e6     -1,810  307,941
r05   1b02840    ozieri_erc   global route      +79.3     0          +5.1    4,556
r06   abc6041    erc_bank     sign-off PASS     +6.1      0          +3.5    0          0     2,454.5 um2
r06   abc6041    erc_seq      sign-off PASS     +5.3      0          +3.2    0          0     4,284.9 um2
r07   f0540de    ozieri_erc   global route      +119.6    0          +19.3   2
r07   f0540de    ozieri_erc   final, GDS        +50.5     0          +12.5   0          0     3,171.2 um2
r08   dd54b16    erc_bank     sign-off PASS     +10.7     0          +4.6    0          0     2,457.6 um2
r08   dd54b16    erc_seq      sign-off PASS     +16.1     0          +8.3    0          0     4,356.8 um2
r08   dd54b16    ozieri_erc   sign-off PASS     +54.1     0          +12.5   0          0     3,171.2 um2
r09   8194c18    erc_bank     sign-off timing   +10.7                +4.6
r09   8194c18    erc_seq      sign-off timing   +16.1                +8.3
r09   8194c18    ozieri_erc   sign-off timing   -3,605               +12.5
r10   1ba090a    erc_bank     final, GDS        +0.3      0          +7.7    0          0     50.2%
r10   1ba090a    erc_seq      final, GDS        +2.9      0          +6.2    0          0     53.9%
r10   1ba090a    ozieri_erc   final, GDS        +74.9     0          +8.6    0          0     1,790 hold cells
r11   d9e92e4    erc_bank     sign-off PASS     +1.8      0          +5.2    0          0     50.1%
r11   d9e92e4    erc_seq      sign-off PASS     +7.5      0          +5.9    0          0     54.0%
r11   d9e92e4    ozieri_erc   sign-off OPEN     -3,530               +7.4    0          0     shift scan_en open
r12   30ecf7b    erc_bank     sign-off PASS     +3.9      0          +4.2    0          0     50.1%
r12   30ecf7b    erc_seq      sign-off PASS     +1.5      0          +5.2    0          0     54.0%
r12   30ecf7b    ozieri_erc   sign-off OPEN     +147.3    0          +8.5    0          0     1,359 hold cells
r12   fdf171b    erc_bank     IR at stacks                                                    1.06%
r12   fdf171b    erc_seq      IR at stacks                                                    1.62%
r12   abae5a5    bank, ECO    sign-off OPEN     +3.9      0          +3.5    0          0     107 cells added
r13   a261125    erc_bank     sign-off PASS     +3.9      0          +4.2    0          0     IR 0.77%
r13   a261125    erc_seq      sign-off PASS     +11.9     0          +6.4    0          0     IR 0.76%
r13   a261125    ozieri_erc   sign-off PASS     +84.7     0          +8.6    0          0     1,522 hold cells
r13   a261125    bank, ECO    sign-off PASS     +3.9      0          +3.5    0          0     107 cells added
r13   a261125    top, ECO     sign-off PASS     +85.3     0          +8.4    0          0     257 added, moved
r14   f07deb0    all five     release PASS      as r13               as r13  0          0     release 1.0
r15   2f83c7d    bank, ECO    final, held route +2.0      0          +4.9    0          0     223 nets routed again
r15   2f83c7d    top, ECO     final, held route +68.3     0          +9.7    0          0     589 nets routed again
r16   2f83c7d    erc_bank     sign-off PASS     +3.8      0          +8.1    0          0     176 spares
r16   2f83c7d    erc_seq      sign-off PASS     +8.3      0          +6.0    0          0     286 spares
r16   2f83c7d    ozieri_erc   sign-off PASS     +94.5     0          +11.6   0          0     242 spares
r16   2f83c7d    bank, ECO    sign-off PASS     +4.4      0          +8.1    0          0     123 cells added
r16   2f83c7d    top, ECO     sign-off PASS     +92.2     0          +6.1    0          0     544 nets routed again
r17   79f46b1    all five     release PASS      as r16               as r16  0          0     release 1.1
r18   f98afd4    bank, fixed  sign-off PASS     +4.5      0          +8.1    0          0     24 spares used
r18   f98afd4    top, fixed   sign-off PASS     +93.3     0          +11.6   0          0     15 spares used
r18   f98afd4    bank, ECO    sign-off PASS     +5.3      0          +8.1    0          0     174 cells added
r18   f98afd4    top, ECO     sign-off PASS     +77.0     0          +4.8    0          0     661 nets routed again
r19   219e6ac    all five     release PASS      as r18               as r18  0          0     release 1.2
r20   27253f2    bank, fixed  patch, pre-route  +2.4      0          +8.1    0          0     V4 to M6 kept
r20   5856f7a    bank, ECO    final, GDS        +2.1      0          +8.1    0          0     clock +0.50 ps
r20   5856f7a    top, ECO     final, GDS        +69.4     0          +8.1    0          0     clock +0.19 ps
r20   37eaa69    bank, ECO    final, GDS                                     0          0     clock +0.52 ps
r20   37eaa69    top, ECO     final, GDS                                     0          0     clock -0.12 ps
r21   27253f2    all five     sign-off PASS                                  0          0     ECO bank route check failed
r21   37eaa69    all five     release PASS      +3.7 to              +6.0 to 0          0     release 1.3
                                                +93.9                +11.6                    
r22   37eaa69    erc_bank     final at 1.111    -68.5     -669.6                                    release 1.3's layout
r22   37eaa69    erc_seq      final at 1.111    -98.9     -62,277                                   release 1.3's layout
r22   37eaa69    ozieri_erc   flat at 1.111     -98.8     -65,271                                   release 1.3's layout
r23   799b19e    erc_bank     placement         +23.3     0          +7.9                          50.3%
r23   799b19e    erc_seq      placement         -24.4     -95.3      +0.3                          54.6%
r23   958e68e    ozieri_erc   placement         +100.3    0          +4.6                          11.88 um channels
r23   799b19e    erc_bank     sign-off FAIL     -0.4                 +5.1    0          0     11.6% SLVT
r23   799b19e    erc_seq      sign-off FAIL     +5.3                 +6.8    0          0     mutants 24 of 30
r23   958e68e    ozieri_erc   sign-off FAIL     +82.3                +8.0    0          0     seq view 1.119 ns
r24   b9fca14    erc_bank     sign-off FAIL     +36.2                +7.0    0          0     stale pending rows
r24   9c3300c    erc_seq      sign-off OPEN     +17.4                +6.3    0          0     9,065 um2 die
r24   9c3300c    ozieri_erc   sign-off OPEN     +55.4                +8.0    0          0     88,465 um2 die
r25   7c8ab66    erc_bank     final, GDS        +14.1     0          +8.7    0          0     trunk rule 33/33
r25   7c8ab66    erc_seq      final, GDS        +32.6     0          +6.2    0          0     trunk rule 125/125
r25   7c8ab66    ozieri_erc   final, GDS        +66.8     0          +8.3    0          0     trunk rule 36/36
r26   b573e4e    erc_bank     sign-off PASS     +13.3                +7.4    0          0     347 rows
r26   b573e4e    erc_seq      sign-off OPEN     +31.9                +6.2    0          0     9,065 um2 die
r26   0b0ca59    ozieri_erc   sign-off OPEN     +68.9                +8.5    0          0     88,706 um2 die
r26   c75f88e    erc_seq      sign-off PASS     +31.9                +6.2    0          0     grade's limits
r26   c75f88e    ozieri_erc   sign-off PASS     +68.9                +8.5    0          0     grade's limits
r27   9159eff    erc_bank     final, GDS        +20.9     0          +9.2    0          0     no SLVT port regs
r27   9159eff    erc_seq      final, GDS        +22.8     0          +7.3    0          0     no SLVT port regs
r27   9159eff    ozieri_erc   final, GDS        +73.6     0          +8.5    0          0     credit 22.1 ps
r28   4ba4aa6    erc_bank     sign-off PASS     +26.1                +9.2    0          0     trunk check
r28   4ba4aa6    erc_seq      sign-off PASS     +36.9                +7.2    0          0     trunk check
r28   d934fee    ozieri_erc   sign-off PASS     +70.8                +8.3    0          0     M4-M7 rule
r29   300d9be    erc_bank     ECO sign-off PASS +26.1                +9.2    0          0     137 added/moved
r29   300d9be    ozieri_erc   ECO sign-off PASS +68.3                +8.3    0          0     278 added/moved
r30   300d9be    erc_bank     release PASS      +26.1                +9.2    0          0     clean checkout
r30   300d9be    erc_seq      release FAIL      +36.9                +7.2    0          0     mutants 23/30
r30   300d9be    ozieri_erc   release FAIL      +70.8                +8.3    0          0     levels only
r30   300d9be    erc_bank     ECO release FAIL  +26.1                +9.2    0          0     record only
r30   300d9be    ozieri_erc   ECO release FAIL  +68.3                +8.3    0          0     levels, record
r31   47c299e    erc_bank     sign-off PASS     +26.1                +9.2    0          0     as r28
r31   47c299e    erc_seq      sign-off PASS     +36.9                +7.2    0          0     as r28
r31   47c299e    ozieri_erc   sign-off PASS     +54.0                +8.6    0          0     bridge repairs
r31   47c299e    erc_bank     ECO sign-off PASS +26.1                +9.2    0          0     137 added
r31   47c299e    ozieri_erc   ECO sign-off PASS +53.4                +8.6    0          0     278 added
r32   a5c92d7    erc_bank     sign-off PASS     +26.1                +9.2    0          0     as r31
r32   a5c92d7    erc_seq      sign-off PASS     +36.9                +7.2    0          0     as r31
r32   a5c92d7    ozieri_erc   sign-off PASS     +43.9                +8.8    0          0     full views
r32   a5c92d7    erc_bank     ECO sign-off PASS +26.1                +9.2    0          0     137 added
r32   a5c92d7    ozieri_erc   ECO sign-off PASS +43.8                +8.8    0          0     281 added
===== ========== ============ ================= ========= ========== ======= ========== ===== ==============

Records
-------

* ``r01_first_synthesis.rst``: cell counts and the choice of eight ways.
* ``r02_first_placement.rst``: the top's west channel at 96%, and the move of steering to the hub.
* ``r03_partitions_to_gds.rst``: bank and sequencer to GDS, the bank's outline, pins at the edge,
  the first fenced top.
* ``r04_top_congestion.rst``: the hub's fence, buffers kept in their fences, partition clock pins.
* ``r05_top_route.rst``: fences released after placement, the clock entry above the column
  channel, timing-only repair on the routes; the overflow left at the banks' pin fields.
* ``r06_partition_signoff.rst``: whole sign-off of both partitions, SIGNOFF PASS.
* ``r07_top_detailed_route.rst``: the beat link moved to the column channel, partitions on the
  top's tracks, views cut to the outline, the ECO stage; the top routed clean.
* ``r08_first_full_signoff.rst``: whole sign-off of every level and the fixes it called for.
* ``congestion_notes.rst``: each congestion and pin access fix of runs r03 to r07, with its figures
  before and after.
* ``r08_flow_vs_signoff.rst``: the flow's final timing of r08 against sign-off's, term by term, and
  the hold and setup margins derived from it.
* ``r09_macro_derate_scan_enable.rst``: the SRAM derates from the kit's corner ratios and the scan
  enable timed in shift, judged on the layouts of r08; the fabric chain's enable misses the crossing
  bound.
* ``r10_outlines_and_hold.rst``: every level on the frozen outlines, the SRAM input slew limit, and
  the top's hold cells from 6,580 to 1,790 (hold on the extracted routes, chains restitched by
  leaf, partition clock pins at the mean).
* ``r12_both_revisions.rst``: the chain restitch's polarity fault, the bank's setup margin, the
  sequencer's register-file pins, the feed points at the via stacks, and the ECO revision on the
  base of r12.
* ``r13_grid_and_scan_enable.rst``: the top's M7 straps beside the reserved bands and the lane
  queues' own M5 straps (partition IR within 1.0%), the crossing bound on registers (shift-mode
  scan enable met), every level of both revisions signed off in the working build.
* ``r14_release.rst``: release 1.0, both revisions signed off at the release bars from a clean
  checkout, and the hand-off of both.
* ``r15_eco_reroute.rst``: the ECO's repair margins, the nets that its router moved, and the held
  route, on the release-1.0 layouts.
* ``r16_spares_and_handoff.rst``: spare cells in every level, the constraints of the hand-off
  review, the input hold credit from flat timing, both revisions signed off in the working build.
* ``r17_release.rst``: release 1.1, both revisions signed off at the release bars from a clean
  checkout, its reports set against r16's, and the hand-off of both.
* ``r18_metal_fix.rst``: the metal fix of release 1.1 on its spare cells, the ECO laid on the fixed
  base, and the attempts at the ECO top's clock shift.
* ``r19_release.rst``: release 1.2 from a clean checkout.
* ``r20_mask_and_clock.rst``: the bank's fix on V1 to V3 and M2 to M4 with the touched nets' upper
  wires kept, the ECO clock's load measured, and the free tracks beside the clock wires.
* ``r21_release.rst``: release 1.3 from a clean checkout.
* ``r22_cycle_at_1111.rst``: release 1.3's layouts timed at 1.111 ns, where the cycle goes.
* ``r23_first_pass_1111.rst``: the grade's first full pass at 1.111 ns.
* ``r24_second_pass_1111.rst``: the grade's second pass, its RTL freeze, and run r25 with the trunk rule.
* ``r26_third_pass_1111.rst``: the grade's third pass, spare flops on the chains, the bank at 347
  rows, the link inputs' hold credit kept by the top's ECO stage, the record renewed.
* ``r28_fourth_pass_1111.rst``: the grade's fourth pass, with run r27: registers kept out of SLVT, the
  link hold cells from flat timing's mean clock, the trunk rule enforced at routing, every level
  signed off in the working build.
* ``r29_eco_and_own_bench_1111.rst``: the design's own bench at the release bars before and after the
  bench patch, and the flush epoch laid on run r28's base and signed off in the working build.
* ``r30_release_rehearsal_1111.rst``: the grade's release rehearsal from a clean checkout.
* ``r31_bridge_reset_1111.rst``: the register bridge's repairs at a core and a fabric reset, laid
  out in both revisions and signed off in the working build.
* ``r32_metal_gaps_1111.rst``: a top wire 16 nm from a bank's supply pad, the partitions' views with
  their supply grid beyond the outline, the top laid out again with the trunk repair, and the metal
  gaps of every level measured.
