r26: third pass of the 900 MHz grade, spare flops on the chains
=================================================================

Run r26 lays every level out with the flow that the grade's spares and clock trunks call for, and
signs each one off: the trunk rule and the spare groups with a strong buffer of commit ``7c8ab66``,
every spare flop on a scan chain of its clock with only D tied, and the bank at the specification's
347 rows (181.764 x 93.69 um), whose placed cells release 1.3's 346 rows no longer held within a
row. The RTL is the grade's RTL freeze (``9c3300c``); the netlists of run r24 are reused.

* Layouts: commit ``b573e4e`` (``make final-LEVEL``, bank and sequencer side by side at 7 threads,
  then the top at 8).
* The top's ECO and final stages again at commit ``0b0ca59`` (``make -o build/ozieri_erc/route.odb
  build/ozieri_erc/final.odb``), after flat timing on the first top found a link input 0.4 ps short of
  the partitions' hold credit (below). The partitions' layouts are unchanged by that commit, which
  adds procedures that only the top's ECO stage calls.
* Sign-off: ``signoff run signoff/LEVEL.toml --record`` on each level, then the bank and the
  sequencer again without ``--record`` once ``tb/pending`` no longer listed ``*:record``; the first
  runs failed only on that row, which nothing failed under once the record was renewed.
* Our checks: ``make own-checks`` (flat timing, scan shift, four-state, clock check, final layout
  check, cell count), flat timing, scan shift, the four-state simulation and the clock check again on
  the second top, and ``make leakage``, also with ``BUILD_DIR`` on release 1.3's build.

Results
-------

======================  =====================  =====================  =========================
Figure                  bank                   sequencer              top
======================  =====================  =====================  =========================
placed, SS (flow)       +64.9 ps               +52.0 ps               +92.0 ps
final, SS (flow)        +10.0 ps               +25.0 ps               +68.2 ps
setup, SS (sign-off)    +13.3 ps               +31.9 ps               +68.9 ps (shift +601 ps)
hold (sign-off)         +7.4 ps                +6.2 ps                +8.5 ps
utilization, placed     50.4% (-0.8 rows)      54.0% (+0.1 rows)      channels 11.90 um
SLVT, final             9.1%                   19.9%                  6.7%
router DRC, deck DRC    0, pass                0, pass                0, pass
static IR drop          0.84%                  0.67%                  1.54%
power (workload)        36.3 mW                16.6 mW                165.2 mW
leakage at SS           1.194 mW               0.818 mW               0.229 mW (own cells)
trunk nets, ruled       28 of 28               117 of 117             33 of 33
trunk wire on M5/M6     97.5%                  92.2%                  66.2% (top routes M4 to M7)
spare flops on chains   16 on 10 chains        26 on 14 chains        22 on 15 chains
outline                 181.764 x 93.69 um     57.888 x 156.6 um      445.176 x 199.26 um
placed cells            16,431                 30,635                 16,691
verdict                 SIGNOFF PASS           SIGNOFF OPEN           SIGNOFF OPEN
======================  =====================  =====================  =========================

Slack, hold, IR drop, power, placed cells and the verdicts are sign-off's (``report.json``); the
placed and final slack the flow's own reports; SLVT, utilization and the spare flops our layout
check; the trunks the route stage's report; leakage ``make leakage``. The block has 129,117 placed
cells with taps (``make cell-count``), 10.4% over the plan's 117,000, where run r24 had 122,758.

* The bank is signed off at 1.111 ns: SIGNOFF PASS with nothing pending. The sequencer is open on
  its die-area goal alone (9,065 um2 against 8,760), and the top on its die-area goal (88,706 um2
  against 88,410) and on ``levels``, which the sequencer's open verdict leaves open. Every other
  check passes at all three.
* ``runs/signoff.csv`` now holds the grade's figures of this run (``--record``), so ``record`` is
  no longer open.
* Setup is lower at the bank than in run r24 (+13.3 against +36.2 ps) with the trunk rule and the
  strong-buffer spares; run r25 read +14.1 ps in the flow with the same flow on 346 rows.
* Spare flops: each level's flops stand on its chains, and the final layout check and the scan
  shift simulation (10 of 10, 14 of 14 and 69 of 69 chains) pass with them. Repair sized one of the
  sequencer's spare flops and three of the top's to SDFHx2 as chain stages; the first final layout
  check failed on that, and the check now takes any drive of SDFH for a spare flop.
* Flat timing on the first top failed: u_bank2's earliest link input came 19.6 ps after the bank's
  mean clock, where the bank's constraints take 20 ps of hold credit (flat hold slack was +4.1 ps
  there). The top's ECO stage now puts hold cells in front of link inputs that its fast-corner
  estimate brings earlier than the credit and 2 ps; it put 97 HB1xp67 cells there. Its estimate of
  the banks' mean clock lies 3.4 ps later than flat timing's (238.2 against 234.8 ps at u_bank2), so
  it errs towards more cells. On the second top flat timing passes in both modes at both corners:
  earliest link input 25.5 ps after its mean clock (credit 20), flat hold +3.6 ps and setup +32.8 ps.
  The top's sign-off figures above are of the second top.
* Leakage at SS, release 1.3's build read the same way: bank 1.222 mW, sequencer 0.686 mW, top
  0.175 mW, so the block's 4 x 1.194 + 0.818 + 0.229 = 5.823 mW against 5.749 mW (+1.3%).

Report lines
------------

::

    SIGNOFF PASS erc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN erc_seq (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ozieri_erc (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    INPUT HOLD CREDIT (ps), func_fast, first top:
    u_bank2   erc_bank        234.8      254.4     19.6  u_bank2/lookup_data[38] (u_steer._0982_/Y), 8 pins constant
    INPUT HOLD CREDIT (ps), func_fast, second top:
    u_bank0   erc_bank        233.9      259.4     25.5  u_bank0/lookup_data[35] (u_steer._0833_/Y), 8 pins constant
    flat        all modes                                      fast      222.5      3.6
    eco: u_bank2 link inputs: 50 short of 20.0 + 2.0 ps at the fast corner, earliest now 22.5 ps after a mean clock of 238.2
    eco: 97 hold cells in front of link inputs
    block total 129,117 cells against the planned 117,000 (+10.4%), 34 SRAMs

Not run
-------

The hand-off, the flush-epoch layout on the grade's routed base (its ECO scripts now keep a chained
spare flop's scan pins, which no layout has exercised yet), ``make cycle`` and a run from a clean
checkout with ``make signoff``.
