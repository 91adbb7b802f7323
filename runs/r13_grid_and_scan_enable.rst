r13: partition IR and the shift-mode scan enable
================================================

Run r13 (commits 8ceb694 and a261125) closed the last two open items of r12, the partitions'
IR drop with the supply fed at the top's via stacks and the shift-mode setup of ``scan_en`` into
the fabric chain, rebuilt the sequencer and the top, and judged every level of both revisions by a
whole sign-off run in the working build. Figures are sign-off's unless marked.

Partition IR drop
-----------------

The bank's worst spots were SRAMs under the reserved M7 bands. Their rail current runs along the
0.288 um M6 pins to the nearest stack of the same net, and the top's M7 pattern, centred in each
segment between two bands, left a rail up to 56 um without a stack. The top's M7 straps are now
laid one by one: the outermost strap of each segment stands 0.5 um from the band or the die edge,
the nets swap sides across each band, and the series from the two ends meet in the middle with one
filling strap where they would leave a net a pitch and a half apart.

The sequencer's worst spot was the west lane queue itself. Each register file hung on one or two
core-grid M5 straps of each rail, and its whole current crowded into them. Its macro grid now lays
M5 straps of its own, four of each rail over the 8.36 um width, joined to the M4 rails below and the
M6 pins above, and the top's west segment starts with a VDD strap at the die edge.

=========  ====  ===========  ===========  ===============================================
Level      Rail  r12          r13          r13 worst spot
=========  ====  ===========  ===========  ===============================================
bank       VDD   1.06%        0.77%        ``g_way[6].u_sram.u_ram``
bank       VSS   1.04%        0.74%        ``g_way[5].u_sram.u_ram``
sequencer  VDD   1.62%        0.48%        ``u_desc_queue.u_lane0.u_macro``
sequencer  VSS   1.39%        0.76%        ``sram_clock_leaf_0`` beside the west lane queue
top        VDD   within 2%    1.26%        ``u_bank2``
top        VSS   within 2%    1.40%        ``u_bank3``
=========  ====  ===========  ===========  ===============================================

::

  PASS  ir           2 of 2 items passed, 566 s      (erc_bank)
  drop/VDD 0.77471 % (at most 1), 5.42 mV at g_way[6].u_sram.u_ram (144.68, 51.312)
  drop/VDD 0.47829 % (at most 1), 3.35 mV at u_desc_queue.u_lane0.u_macro (4.18, 16.944)

The bank is judged with the stacks over ``u_bank0``, which ``signoff/power_sources.py`` picks as
the copy with the fewest feed points (170 of each rail). The IR check alone with the stacks over
``u_bank1`` (187 VDD, 170 VSS) read 0.78% and 0.76%, so the copy picked is not the worst by 0.02%.

The new grid moved the sequencer's placement, and its eco stage left a clock gate's enable
(``u_fill_table.g_entry[18].u_gate.u_icg``) at -1.9 ps with the setup margin of 5 ps, and -4.6 ps
after the reroute. With 10 ps, as in the bank, the same stages end at +11.2 and +9.1 ps, and
placement is unchanged at 54.0% (+0.4 rows).

Scan enable in shift
--------------------

The two earlier attempts (run r09) were a second input delay on ``fabric_clk`` with false paths
for the cross-clock launches, which sign-off's constrained check read as an unbounded crossing,
and one clock for both in shift, which left the bridge's crossings 202 ps short of hold. The third
keeps both clocks and every register crossing bounded, but names the registers of each clock in
the bound rather than the clocks::

  set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $fabric_registers

A path from the tester's ``scan_en`` is then timed at the common 10 ns edge into each clock's
registers. Shift setup at the top went from -3.6 ns to +0.78 ns (SS, the worst path now
``core_rst_n`` into the first reset stage), and the constrained, exceptions and sdc checks pass.
Our flat timing reads +4,955.6 ps of setup from ``scan_en`` across the partition boundary.

Sign-off
--------

=============  ========  =======  ========  =============  ======================
Level          Setup     Hold     Power     Clock skew     Verdict
=============  ========  =======  ========  =============  ======================
bank           +3.9 ps   +4.2 ps  33.7 mW   33.7 ps        SIGNOFF PASS, 28 checks
sequencer      +11.9 ps  +6.4 ps  14.2 mW   33.7 ps        SIGNOFF PASS, 28 checks
top            +84.7 ps  +8.6 ps  152.2 mW  47.7 ps        SIGNOFF PASS, 29 checks
bank, ECO      +3.9 ps   +3.5 ps  33.7 mW   33.8 ps        SIGNOFF PASS, 29 checks
top, ECO       +85.3 ps  +8.4 ps  152.2 mW  47.7 ps        SIGNOFF PASS, 30 checks
=============  ========  =======  ========  =============  ======================

The ECO was laid again on the r13 base: the bank's is unchanged (107 cells added, 10 removed,
218 nets routed again by sign-off's count), and the top's has 253 cells added, 72 removed, 24
resized and 4 moved, with 759 nets routed again (the script counts 381, the nets whose pins it
changed). The sequencer passes the release bars too (``signoff run --release``, 29 checks).

The top's setup fell from +147.3 ps (r12) to +84.7 ps and its hold cells rose from 1,359 to
1,522 (largest groups: 332 on the sequencer's descriptor links, 185 at the backend port's inputs).
Two inputs of the top's layout changed at once, the M7 pattern and the hold check that ``scan_en``
now has into the fabric chain in the layout flow, and the run did not separate them. Our own checks on
the same layouts pass: flat timing in every mode and corner (func +52.5 ps setup and +6.6 ps hold
inside the partitions), scan shift through 10, 14 and 69 chains, the four-state simulation, the
final layout checks (bank 52.8%, sequencer 55.9% after the tree and repairs) and the clock check
(partitions' registers -5.8 to +2.7 ps from the top's mean of 342.7 ps at SS).

Hold cells
----------

==========  ======  ======  ======  ===================================================
Level       r08     r12     r13     largest groups at r13 (``final_hold_cells.rpt``)
==========  ======  ======  ======  ===================================================
bank        895     341     341     input buffers to other registers (66), to the rank (53)
sequencer   1,843   737     606     shift paths in the fill table (131) and the command
                                    queue (112)
top         6,580   1,359   1,522   sequencer to the descriptor port (332), input buffers
                                    to the backend port (185) and command port (192),
                                    input ports to their buffers (88), banks to their
                                    beat buffers (325)
==========  ======  ======  ======  ===================================================

The top's groups are those of run r10 and have its causes: partition outputs straight into top
registers with only the wire between, and input ports registered at the pin with a minimum input
delay of 0 from the mean clock. The bank is unchanged since r12.

SRAM input slew
---------------

Worst input slew at the macros, from the views' reports (``views_CORNER_macro_slew.rpt``), against
the tables' last index of 227 ps and the 200 ps limit set on the routed levels:

==========  ======================================  =======  =======  =======
Level       worst pin                               SS       TT       FF
==========  ======================================  =======  =======  =======
bank        ``g_way[0].u_sram.u_ram/wd_in[7]``      140.1    107.5    91.6
sequencer   ``u_desc_queue.u_lane0.u_macro``        139.5    86.5     59.0
            ``/waddr_in[5]``
==========  ======================================  =======  =======  =======

Not run
-------

``make signoff`` on a clean checkout of these commits at the time of this record.
