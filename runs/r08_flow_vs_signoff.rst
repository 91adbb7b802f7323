Flow timing against sign-off
============================

The r08 layouts passed sign-off with slack that differs from the flow's own final reports by up to
8.1 ps, in both directions. We timed each level's final database again with ``make correlate-LEVEL``
(Layout flow, Correlation with sign-off), on the same layouts that sign-off judged (the final DEF
files are identical), taking one thing at a time from sign-off's run until what was left was the
difference between the two timers. The hold and setup margins proposed below are derived from the
terms this gave. Slack is in ps, setup at the slow corner (SS) and hold at the fast one (FF),
functional mode at sign-off.

Flow against sign-off
---------------------

========== =========== ======= ======== ====== ===============================================
level      check       flow    sign-off diff.  main cause
========== =========== ======= ======== ====== ===============================================
erc_bank   setup, SS   +2.9    +10.7    +7.8   reference register +4.5 and extraction +2.8
                                               at ``update_data_q[54]``; the flow's own worst
                                               (``cfg_epoch_q[1]``) ends at +16.4
erc_bank   hold, FF    +6.7    +4.6     -2.1   input ports (+7.3 at ``update_data_q[75]``):
                                               extraction -2.3, reference register -0.4; the
                                               flow's worst is a shift path, +6.7 in both
erc_seq    setup, SS   +8.0    +16.1    +8.1   the flow's worst is an output, which the layout
                                               tool times 22.6 ps harder; input ports +13.3 to
                                               +16.1, reference register +2.6
erc_seq    hold, FF    +9.2    +8.3     -0.9   input ports (+12.4 at ``beat_data_q[2]``):
                                               reference register -4.2, extraction +0.5,
                                               timer -0.4; the shift path +9.2 to +8.9
ozieri_erc setup, SS   +50.5   +54.1    +3.6   extraction +7.1, reference register -6.4,
                                               timer +3.0 at ``u_desc_port.desc_data[8]``
ozieri_erc hold, FF    +12.5   +12.5    0.0    the same shift path in both, moved by no term
========== =========== ======= ======== ====== ===============================================

Causes
------

Three things move the slack. Everything else that differs between the two was timed and moved no
endpoint near critical.

* **Extraction.** Both time every corner on one extraction from the kit's one rules file, so no
  term depends on the corner. The layout tool's extractor gives 6 to 10% more wire capacitance than
  the OpenROAD extractor that sign-off runs, and sign-off adds the kit's via resistances, which the
  flow's extraction does not take from the layers (setting them changed nothing). Totals over the
  same nets, with OpenROAD's extraction of the bank without vias for comparison::

      bank   flow 30.052 pF 6.33 MOhm   sign-off 28.128 pF 6.44 MOhm   OpenROAD, no vias 28.128 pF 3.64 MOhm
      seq    flow 36.400 pF             sign-off 33.138 pF
      top    flow 50.537 pF             sign-off 47.739 pF

  The flow is slower on wires. At endpoints near critical this mostly costs it setup (up to 21 ps,
  +7.1 at the top's worst) and grants it up to 5.2 ps of hold that sign-off does not (worst under
  30 ps: bank -3.6, sequencer -2.4, top -5.2).

* **Reference register of the port budgets.** The budgets count from the register nearest the mean
  clock arrival (``at_mean_arrival``). The flow reads its constraints before any parasitics, in one
  session for both corners, so it picks one register on unloaded wires. Sign-off reads its SPEF
  first and times one corner a session, so it picks on the extracted wires, a register for each
  corner::

      bank  flow  u_check.update_free[1]$_DFF_P_/CLK                  both corners
            SS    u_check.g_entry[1].slot_q[62]$_DFF_P_/CLK           FF  u_check.g_entry[0].slot_q[14]$_DFF_P_/CLK

  Every input and output budget moves with that register's arrival, by the same amount for all the
  ports of a clock. On r08 the move at input ports was +4.5 / -0.4 (setup / hold) at the bank,
  +2.6 / -4.2 at the sequencer and -6.4 / -0.2 at the top. It is a draw, which the next layout will
  make again. Picking on the extracted wires in the flow's two-corner session ("loaded" in the
  summary) already brought the input ports within 1.0 ps of sign-off at the partitions and 1.8 ps
  at the top.

* **Timers.** After every other step, sign-off is within 1.2 ps of the layout tool where sign-off is
  the lower, at every endpoint of every level. Where sign-off is higher the layout tool is
  pessimistic, by three things. It counts an output's budget from the reference register's early
  arrival for setup (late for hold) and grants reconvergence, where OpenROAD takes the late arrival
  for setup and the early for hold without it (``beat_data[83]`` at the bank, SS)::

      layout tool  1418.8 ^ u_check.g_entry[1].slot_q[62]$_DFF_P_/CLK   11.2 reconvergence   330.0 required   13.4 slack
      OpenROAD     1448.8 ^ u_check.g_entry[1].slot_q[62]$_DFF_P_/CLK    0.0 reconvergence   348.8 required   32.2 slack

  so outputs are 6 to 34 ps harder in the flow. Some cells with several arcs between two pins are
  slower in it (``u_desc_port._1798_``, OA332x1, 61.6 against 54.1 ps), up to 53 ps on deep
  arithmetic paths far from critical. At the top the port-budget helper picks another register in
  each timer (``u_beat_buffer0.held_beat[0]`` at 338.0 ps against ``u_counters.values[52]`` at
  335.4 ps), worth +2.6 ps to sign-off on the top's input ports.

No effect was found from:

* the mode: the functional mode's case analysis moved no level's worst slack and no endpoint under
  30 ps of hold; at most 7.5 ps elsewhere (sequencer, slow hold);
* derates and port constraints: the effective constraints of each corner are line for line the
  same as sign-off's but for the reference register, and for the flow's input drivers, which come
  from the slow library at both corners in its two-corner session (worth at most 0.4 ps). The
  ``[[timing.port]]`` budgets and drivers of the sign-off configuration equal the SDC's; sign-off
  checks the SDC against them and times with the SDC;
* the partitions' views at the top: both read the same files, and the 2,761 paths that end or start
  at a partition pin moved by 0.00 ps between one session for both corners and one a corner
  (setup), at most 0.8 ps (hold);
* sign-off's copies of the sequential libraries, whose clock-gate arcs lose their ``when``
  conditions: no endpoint moved.

Margins
-------

The margins must cover what sign-off takes away from the flow's own slack at the endpoints that
repair works on. We take the worst loss of each term at the endpoints within 30 ps of hold or 60 ps
of setup in the flow, by kind of path, and the worst reference draw seen at any level, since the
draw at the next layout is unknown:

========== ============= ========== =========== ====== =======================
level      path          extraction reference   timer  total on r08
========== ============= ========== =========== ====== =======================
erc_bank   inputs, hold  -3.6       -0.4        -0.1   -4.1
erc_bank   others, hold  -3.4                   -0.7   -4.1
erc_seq    inputs, hold  -1.8       -4.2        -0.4   -6.4 (-6.5 on ``scan_in[9]`` earlier)
erc_seq    others, hold  -2.4                   -0.7   -2.4
ozieri_erc inputs, hold  -3.6       -0.2        -0.4   -0.9
ozieri_erc others, hold  -5.2                   -0.1   -5.2
erc_bank   inputs, setup -0.9       +4.5        0.0    +3.7
erc_seq    inputs, setup -2.7       +2.6        +0.3   +0.2
ozieri_erc inputs, setup +4.4       -6.4        +2.6   +0.7
========== ============= ========== =========== ====== =======================

"Others" are internal and shift paths, which the reference register does not reach. Outputs are
left out: the layout tool times them 6 to 34 ps harder than sign-off. The worst draws seen are
-4.2 ps of hold and -6.4 ps of setup. Each margin is the worst sum of its level's terms with those
draws, rounded up to a whole ps:

========== ============ ============ =============================================================
level      hold margin  setup margin derivation
========== ============ ============ =============================================================
erc_bank   0 to **8**   5 to **8**   hold 3.6 + 4.2 + 0.1 = 7.9; setup 0.9 + 6.4 = 7.3
erc_seq    8, kept      5 to **10**  hold 1.8 + 4.2 + 0.4 = 6.4, and 6.5 seen on ``scan_in[9]``;
                                     setup 2.7 + 6.4 = 9.1
ozieri_erc 10, kept     20, kept     hold 3.6 + 4.2 + 0.4 = 8.2 at inputs, 5.3 inside; setup 6.4.
                                     Both margins are larger for their own reasons (partition views
                                     without their own variation, repair ahead of the last route)
========== ============ ============ =============================================================

The bank's narrowest input window in the flow is 16.8 ps (``cfg_epoch_q[1]``, setup +2.9 and hold
+13.9), so 8 + 8 ps leave 0.8 ps for repair to work in. We therefore propose to remove the draw
instead: in ``eco.tcl`` and ``final.tcl``, read the extracted parasitics before the constraints and
again after them, as the "loaded" step does. The margins then need cover only extraction, the
per-corner rest of the draw (no hold and at most 1.0 ps of setup at input ports) and the timer:
bank hold 5 (3.4 + 0.7 inside), sequencer hold 4 (2.4 + 0.7), top hold 6 (5.2 + 0.1, with 10
kept), and no setup margin beyond today's 5, 5 and 20. Neither change has been made.

Not checked
-----------

* The terms come from one set of layouts. The draw was seen three times, once a level, so its bound
  is an estimate.
* The typical corner (the flow has none) and the shift mode were not compared.
* The bank's inputs 8.8 ps short of setup at sign-off alone, before the ECO stage repaired setup,
  could not be timed again, as that layout is gone. On r08 sign-off grants those ports 3.7 to
  13.6 ps more setup than the flow.
* The flat timing's +6.7 ps of hold is the bank's shift path ``u_beat.beat_data[36]`` to
  ``[35]/SI`` inside ``u_bank0``, not its input ports, which have +30.8 ps there. The flat check
  times them from the top's registers, not from the budgets, so it does not stand in for
  sign-off's hold at the bank's inputs.
* Where the layout tool is the more pessimistic timer, cells were not traced one by one beyond
  OA332x1.
* The OpenROAD sessions that confirmed the output budgets and the extraction totals were run by
  hand on sign-off's database and are not part of the flow.
