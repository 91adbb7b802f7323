======================
Ozieri-ERC integration
======================

These notes describe release 1.3, the signed-off release at 800 MHz. The
900 MHz grade on main is not handed off yet: its outline is 445.176 x
199.26 um (the sequencer column 2.808 um wider, each bank a row taller), its
core clock 1.111 ns, every spare flop on a scan chain with D tied, and
its partitions keep 200 ps of each port path inside (871 ps outside). The
figures below are release 1.3's until the grade's hand-off replaces them.

Ozieri-ERC is delivered as one hard block in ASAP7, in two revisions. From
release 1.2 the base is the fixed base, a metal fix of release 1.1's bank and
top (interface specification: bad-parity scrub on every update, and the ERROR
response on words that the register map does not name), with release 1.1's
sequencer. The ECO revision adds the EPOCH register at 0x00C and is laid on
the fixed base. Both revisions have the same outline, pins and power grid, and
the same clock tree with the same nets and sinks. From release 1.3 the ECO
revision's clock also arrives with the fixed base's (section Clock insertion
delay); the chip's timing still takes each revision's own views. Every figure
below names the run it comes from. Run r14 is release 1.0 (commit f07deb0) and run r17 release 1.1 (commit
79f46b1, documents 8234ace), each rebuilt from a clean checkout and signed off
at sign-off's release bars. Run r16 is the working build of release 1.1, whose
layouts r17 repeated exactly; the fixed base keeps every cell of them. Run r18
is the working build of release 1.2 and run r19 its release run (commit
cd0157e over the code of 219e6ac). Run r20 is the working build of release
1.3, which lays the bank's fix on V1 to V3 and M2 to M4 and holds the ECO
revision's clock to the fixed base, and run r21 its release run. Release 1.1
added spare cells to every level, which widened the sequencer to 55.080 um and
the top to 442.368 um.

Views
=====

``make handoff`` builds the views of both revisions from a clean checkout into
``build/handoff/REVISION/LEVEL/``, for the top (``ozieri_erc``) and for each
partition (``erc_bank``, ``erc_seq``). Each folder has a ``manifest.tsv`` with
the name, size and sha256 of every file in it.

=====================  ============================================================
File                   Content
=====================  ============================================================
LEVEL.gds              layout; the top's has its banks and sequencer merged in, with
                       the SRAMs and register files as empty cells
LEVEL.lef              outline, signal pins, power pins and routing obstructions;
                       the top's leaves the reserved M7 bands open
LEVEL_CORNER.lib       timing model at each corner, with the level's own clock
                       insertion delay in every arc
LEVEL.v                gate-level netlist; the top's instantiates the partitions
LEVEL_CORNER.spef      parasitics at each corner
LEVEL_MODE.sdc         constraints of the functional (func) and shift modes
LEVEL.odb, LEVEL.def   final databases
=====================  ============================================================

Corners
-------

=======  =================  ==========  =========  ==========  =========
Corner   Library set        Top setup   Top hold   ECO setup   ECO hold
=======  =================  ==========  =========  ==========  =========
slow     SS, 0.63 V, 100 C  +94.5 ps    +37.2 ps   +92.2 ps    +37.9 ps
fast     FF, 0.77 V, 0 C    +339.7 ps   +11.6 ps   +337.2 ps   +6.1 ps
typical  TT, 0.70 V, 25 C   +255.2 ps   +22.3 ps   +253.5 ps   +19.8 ps
=======  =================  ==========  =========  ==========  =========

Slack is that of the sign-off run in the functional mode, for the base
revision and the ECO revision (run r16, the figures of
``build/signoff/ozieri_erc/report.json`` and ``ozieri_erc.eco/report.json``).
Each timing model is
written in a session of its own corner, because with several corners loaded
the fast model took the slow clock-to-output. The models are written from the
constraints without their driving cell, with ``scan_en`` and ``test_mode``
left free, so they hold the arcs of both modes. The model writer leaves out
exceptions given with ``-to``, which in the top are the two clock crossings
inside the block.

The SPEF of each corner is extracted in a session of its own. The kit has one
set of extraction rules, so the three files hold the same values, as in the
flow's own timing and in sign-off.

Constraints
-----------

The SDC of each mode is the level's constraints with every value resolved, read
on the routed layout with all three corners and their SPEF loaded and written
out again, with no file sourced. Clocks are propagated, times are in ps and
capacitances in fF. Each level's SDC is meant for one kind of timing run.

===================  ==========================================  ===========================================
SDC                  Meant for                                   Carries
===================  ==========================================  ===========================================
``erc_bank_MODE``,   block timing of the partition on its own    ``core_clk`` on ``clk`` (1,250 ps in func,
``erc_seq_MODE``     netlist and SPEF, and of its views          10 ns in shift), 40 ps setup and 10 ps hold
                                                                 uncertainty, the derates (0.95 early, 1.05
                                                                 late) and those of its own macro, the
                                                                 200 ps slew limit, the port budgets, a
                                                                 BUFx2 driver and 5 fF on every port, and
                                                                 the mode's case analysis
``ozieri_erc_MODE``  the top on the partitions' views (block     both clocks (``core_clk`` 1,250 ps and
                     timing), and flat timing on the netlists    ``fabric_clk`` 2,500 ps in func, both 10 ns
                     and SPEF of all three levels                in shift), their uncertainty (40 and 75 ps
                                                                 setup, 10 ps hold), one core period and no
                                                                 hold check on the paths between the clocks
                                                                 and from the reset pins, the derates and
                                                                 the macro derates of both macro views, the
                                                                 port budgets, the driver and load, and the
                                                                 mode's case analysis
===================  ==========================================  ===========================================

* The modes are func (``scan_en`` and ``test_mode`` at 0) and shift
  (``test_mode`` at 1, ``scan_en`` timed as a port). Section Scan gives the
  shift timing.
* The macro derates are those of the typical-only views (section Estimates
  from the SRAM models): ``-cell_delay -early 0.66``, ``-cell_delay -late
  1.56`` and ``-cell_check -late 1.50`` on ``*/fakeram_256x128`` (bank) and
  ``*/fakeregfile_128x64`` (sequencer). In the top's SDC they match no cell
  when the partitions are their views, whose timing models were written with
  the partitions' own derates, and they apply to every macro when the top is
  timed flat on the partitions' netlists and SPEF.
* The slew limit is ``set_max_transition 200 [current_design]`` in both modes
  of each partition. It holds the inputs of the SRAMs and register files within
  their tables (last index 227 ps). The timer cannot set a limit on a macro
  pin, so it is set on the whole partition. The top's SDC carries none.
* Port budgets are input and output delays that count from the clock pin of one
  register inside the level (``-reference_pin``), the one nearest the mean
  clock arrival at all three corners, so the SDC serves timing of the level
  from its own netlist and SPEF. A partition's budgets are those of section
  Timing budgets of the specification, and the top's those of the pins table
  below.
* The partitions' SDC takes 20 ps of hold credit on the link inputs. The
  credit rests on flat timing of this top, in which the earliest link input
  reaches ``u_bank2`` 23.7 ps after the mean clock of its registers at the fast
  corner (run r16, table INPUT HOLD CREDIT of
  ``build/ozieri_erc/flat/func_fast.rpt``). Release 1.3 gives 23.7 ps in the
  fixed base and 23.5 ps in the ECO revision (run r21). Block timing of a
  partition used outside this top needs a credit measured there.
* Flat timing also compares each link-input endpoint's hold slack with the
  partition timed alone at the fast corner (``link_hold.rpt``). In neither
  revision of release 1.3 is an endpoint more optimistic alone (run r21). The
  closest is ``u_bank2/lookup_data_q[40]``, 0.9 ps more pessimistic alone in
  the fixed base and 0.7 ps in the ECO revision, and the smallest flat hold at
  a link input is +16.6 ps in the fixed base and +16.3 ps in the ECO revision,
  both at ``u_bank2/lookup_data_q[43]``.

The reference registers of run r17, the release run of release 1.1, are the
following (named in each SDC, functional mode).

==========  ===========  ===========================================================
Level       Clock        Reference register (base revision)
==========  ===========  ===========================================================
erc_bank    core_clk     ``u_scatter.hit_slot[205]`` (ECO revision ``hit_slot[4]``)
erc_seq     core_clk     ``u_beat_queue.u_fifo.g_entry[0].entry[51]``
ozieri_erc  core_clk     ``u_update_hub.bank_update_data[2]`` (ECO revision
                         ``u_cmd_port.u_buffer.spare_data[99]``)
ozieri_erc  fabric_clk   ``u_ahb_slave.request_word[8]`` (ECO revision
                         ``u_ahb_slave.u_sync.q[0]``)
==========  ===========  ===========================================================

In release 1.0 (run r14) the partitions' SDCs lack the slew limit and the
top's SDCs lack the macro derates. Release 1.1 adds both.

A fresh session that reads the file alone gives every endpoint the same slack
at every corner as the session that wrote it (runs r14 and r17, both modes of
all three levels in both revisions, ``build/handoff/REVISION/checks/LEVEL_MODE.rpt``).
In r17 the partitions' SDCs carry ``set_max_transition 200`` and the top's the
macro derates.
Sign-off picks the reference register at each corner on its own and extracts
on its own, so the port paths read a few ps apart: in r14 the top's worst
setup at the slow corner is +76.4 ps with the hand-off SDC and +84.7 ps at
sign-off (ECO revision +75.7 and +85.3 ps).

Estimates from the SRAM models
------------------------------

The SRAM (``fakeram_256x128``) and register file (``fakeregfile_128x64``) have
a typical view only (0.70 V, 25 C). The constraints scale their delays to the
slow and fast corners by the ratios that the kit's own cells show between
those corners and typical, with the 5% OCV folded in: 1.56 on late and 0.66 on
early delays, and 1.50 on the setup check. The hold check keeps its typical value. The specification,
section Derates of the typical views, derives the factors. The following
figures rest on those views and are estimates:

* the slack of paths into and out of the SRAMs and register files at the slow
  and fast corners,
* the macros' power, 30.3 mW of the bank's 33.7 mW and 10.5 mW of the
  sequencer's 14.2 mW, about 132 mW of the block's 152.3 mW (r16),
* the IR drop that follows from that power,
* the clock sinks of the bank and the sequencer below that are SRAM or
  register file clock pins.

The timing models' port arcs pass no SRAM, because every port is registered at
its pins.

Clocks and resets
=================

* ``core_clk`` runs at 800 MHz and ``fabric_clk`` at 400 MHz. They are
  asynchronous, and the block needs no phase relation between them. In scan
  shift both run at 100 MHz.
* ``core_rst_n`` and ``fabric_rst_n`` are active low with asynchronous
  assertion and are synchronized inside. They need no order, and either may be
  asserted alone at any time. The interface specification, section Resets,
  gives what each does. In test mode the synchronizers pass the pins through.
* The chip drives ``core_rst_n`` to the backend as well, because the backend
  must know of every core reset (interface specification, section Rules for
  the backend).

Clock insertion delay
---------------------

The insertion delay of a level is the mean arrival of the rising edge at the
level's own registers from its clock pin, each register taken midway between
its early and late arrival, with macros, clock gates and (at the top) the
partitions left out. It is measured in the session that writes each timing
model, where the clock pin has no driving cell, so it is the delay that the
model carries. The earliest and latest clock sinks of the rising edge follow
in brackets, the earliest with the early derate (0.95) and the latest with the
late one (1.05), and these include the SRAM and register file clock pins. For
the top's ``core_clk`` the range includes the partitions' sinks, each at its
clock pin's arrival plus the shortest or longest clock path of its timing
model. All figures are in ps, from the views' clock reports of run r16
(``build/LEVEL/reports/views_CORNER_clock.rpt``).

============  ==========  ======================  ======================  ======================
Level         Clock       Slow                    Fast                    Typical
============  ==========  ======================  ======================  ======================
erc_bank      clk         184.0 (110.8 to 214.1)  121.4 (73.1 to 148.0)   143.1 (86.5 to 168.2)
erc_seq       clk         156.6 (133.4 to 186.7)  102.4 (86.2 to 120.5)   121.1 (102.6 to 143.6)
ozieri_erc    core_clk    281.8 (231.0 to 334.4)  188.6 (158.1 to 234.0)  220.7 (183.4 to 265.9)
ozieri_erc    fabric_clk  42.5 (38.4 to 46.5)     29.2 (26.3 to 32.1)     33.6 (30.4 to 36.9)
============  ==========  ======================  ======================  ======================

In release 1.3 the fixed base has the same insertion delays to 0.1 ps, and
the ECO revision's are within 0.6 ps of the fixed base's (run r21, the views'
clock reports of ``build/fix/LEVEL/`` and ``build/eco/LEVEL/``).

==========  ==========  ===================  ===================
Level       Clock       Fixed base           ECO revision
==========  ==========  ===================  ===================
erc_bank    clk         184.0, 121.4, 143.1  184.6, 121.8, 143.6
ozieri_erc  core_clk    281.9, 188.6, 220.7  281.8, 188.5, 220.6
ozieri_erc  fabric_clk  42.5, 29.2, 33.6     42.5, 29.2, 33.7
==========  ==========  ===================  ===================

The figures are at the slow, fast and typical corners, in ps.

In r16 the bank's earliest sink is an SRAM clock pin at every corner, and so
is its latest at the fast and typical corners (a register at the slow corner).
The sequencer's latest is a register file clock pin, and the top's earliest is
a bank's.

Two other means of the top's ``core_clk`` at the slow corner are used
elsewhere, both taken with the constraints' BUFx2 driving the clock pin and
both over the top's own 4,417 ``core_clk`` registers (run r16).

* Our clock check takes 301.9 ps, the mean late arrival with the late derate
  divided out, on the layout flow's SPEF
  (``build/ozieri_erc/checks/clock_check.rpt``).
* Sign-off takes 306.9 ps, the mean of the midpoints between early and late
  arrival, on its own extraction (figure ``clock_arrival_core_clk_func_SS_ns``
  of ``build/signoff/ozieri_erc/report.json``, and 205.9 ps at the fast
  corner). Sign-off's port budgets count from the register nearest this mean.

The clock check on the routed top of r16 finds each bank's clock pin reached at
132.8 to 134.3 ps and the sequencer's at 141.9 ps. With their insertion delays
from the table above added, the banks' registers are clocked 14.9 to 16.4 ps
after the check's mean of 301.9 ps and the sequencer's 3.3 ps before it, within
the 40 ps of setup uncertainty (``build/ozieri_erc/checks/clock_check.rpt``).

Pins
====

The outline is rectangular, 442.368 x 198.72 um in release 1.1. Its height is
fixed at RTL freeze, and its width grew by 0.378 um with the sequencer's spare
cells. Positions are the pins' centres along their edge in r16, from the
south-west corner.

=================================  =====  ===========================  ========  ==============
Ports                              Edge   Position (um)                Layers    Outside budget
=================================  =====  ===========================  ========  ==============
``cmd_*`` (162)                    west   y 176.0 to 188.1             M4, M6    500 ps
``desc_*`` (131)                   west   y 8.3 to 17.8                M4, M6    550 ps
``bk_*`` (130)                     east   y 94.4 to 104.1              M4, M6    625 ps
``ahb_*`` (86)                     north  x 0.7 to 53.2                M5, M7    1,100 ps
``fabric_clk``, resets             north  x 39.0 to 52.9               M5, M7
``core_clk``                       north  x 250.8                      M5
``scan_in``, ``scan_out`` 39:0     south  x 250.8 to 258.6             M5, M7
``scan_en``, ``test_mode``         south  x 253.3                      M5, M7
other ``scan_in``, ``scan_out``    south  x 0.7 to 64.9                M5, M7
=================================  =====  ===========================  ========  ==============

The west pins lie above and below the sequencer (y 19.0 to 175.6), the east
pins in the central channel (y 93.5 to 105.3), and ``core_clk``, the test
controls and the bank chains at the column channel (x 248.7 to 260.6). Budgets
hold in both directions of a port and count from the mean clock arrival at the
block's port registers. The constraints assume a BUFx2 driver and 5 fF of load
on every port. Every port is registered at its pins.

VDD and VSS are the block's power pins, M9 straps 1.6 um wide over the full
height, each net's 10.8 um apart, with the first VSS strap centred at x 1.0 and
the first VDD strap at x 6.4 (41 of each in r16). The chip's grid connects to
them.

The AHB-Lite slave has no ``hburst``, ``hprot`` or ``hmastlock`` input. When
``ahb_hready`` comes from an interconnect, the block must not be selected
while its fabric side is in reset.

Reserved M7 bands
=================

A third of the M7 width is left free for chip buses crossing the block north to
south, in four bands over the bank columns, one at a quarter and one at three
quarters of each column's width. Each band is a whole number of M7 tracks wide
(577 at the 64 nm pitch in r16) and spans the full height.

======  ==================  ===========  ==================
Band    x (um)              Width (um)   Over
======  ==================  ===========  ==================
1       93.952 to 130.880   36.928       west bank column
2       184.832 to 221.760  36.928       west bank column
3       287.552 to 324.480  36.928       east bank column
4       378.432 to 415.360  36.928       east bank column
======  ==================  ===========  ==================

The bands take 147.712 um of the 442.368 um width (33.4%) in r16. The r16 GDS
holds no M7, V6 or V7 shape in them and no pin, and the top's LEF blocks M7
only outside them. The top's M8 and M9 straps pass above them. Its M7 supply
straps stand only between the bands, with the outermost strap of each segment
0.5 um from the band or the die edge, and VDD and VSS change sides across each
band (VDD on its west side, VSS on its east). The specification, section
Reserved M7 and power, sets the share and the places.

Supply entry and IR drop
========================

VDD and VSS enter the block through the chip's flip-chip bumps on its M9
straps. The block was analysed with copper pillars on a 40 um square array over
it, the rails alternating like a chessboard, the first site 20 um in from the
block's south-west corner in both directions, and a 20 um pad on the M9 straps
of its rail (28 VDD and 27 VSS bumps, about 8 mA each). The specification,
section Supply entry, derives this array. A chip whose bumps over the block
are sparser, or placed otherwise, must analyse the block's drop again with its
own bump map.

The static IR-drop limit of 3% of the rail holds for VDD and VSS alike and is
counted from the bumps. Because the drops of the levels add, it is shared out
as follows.

=========  =====  ============================================================
Level      Share  Counted from, to
=========  =====  ============================================================
top        2.0%   the bumps, to the partitions' M6 strap pins and the top's
                  own cells
partition  1.0%   the top's M6-M7 via stacks on its strap pins, to its cells
                  and SRAMs
block      3.0%   the bumps, to any cell of a partition
=========  =====  ============================================================

The sign-off runs of r16 measure these worst static drops. The top is fed at
the bumps of the array above, and each partition at the top's via stacks on
its strap pins, where the routed top places them.

==========  ===============  ===============  =====
Level       VDD              VSS              Share
==========  ===============  ===============  =====
ozieri_erc  1.27% (8.88 mV)  1.40% (9.78 mV)  2.0%
erc_bank    0.78% (5.43 mV)  0.74% (5.16 mV)  1.0%
erc_seq     0.48% (3.35 mV)  0.76% (5.29 mV)  1.0%
==========  ===============  ===============  =====

The top's worst points lie over the two south banks, the bank's at its SRAMs,
and the sequencer's at a register file (VDD) and at the buffer beside it that
drives its clock (VSS). A partition cell therefore sees at most 2.04% on VDD
and 2.15% on VSS, the sums of the top's and the worse partition's unrounded
drops, within the block's 3.0%.

Scan
====

The block has 69 chains of at most 400 flops, each on one clock, assigned to
``scan_in`` and ``scan_out`` bits as the interface specification, section
Ports, shows. Shift runs with ``scan_en`` and ``test_mode`` at 1, which opens
every clock gate and bypasses the reset synchronizers. In functional mode both
are 0.

Shift timing
------------

The shift constraints take ``core_clk`` and ``fabric_clk`` as pulsed by the
tester together, at one edge every 10 ns, and ``scan_en`` as driven from that
edge. ``scan_en`` is timed as an input of ``core_clk`` into the registers of
both clocks at that common edge. Its delays count from the clock pin of the
top's reference register, the one nearest sign-off's mean ``core_clk`` arrival
(306.9 ps at the slow corner and 205.9 ps at the fast corner after the edge at
the pin, run r16, ``build/signoff/ozieri_erc/report.json``). The chip's
``scan_en`` driver must keep the following rules.

* Both clocks' shift edges reach the block's pins at the same time.
* ``scan_en`` changes only after that edge, no earlier than the reference
  register's clock (minimum input delay 0).
* ``scan_en`` is stable at its pin within 4,000 ps of the reference register's
  clock (40% of the shift period), and stays stable until the next edge has
  reached the registers.

Sign-off's shift timing of the top gives these margins on the paths from
``scan_en`` (run r16, worst slack over the endpoints of each group in
``build/signoff/ozieri_erc/timing/shift/CORNER/sta.tsv``, with the worst paths
in ``setup.rpt`` of the same folder). The ECO revision's figures differ by at
most 15.1 ps (the ``fabric_clk`` chain's setup at the slow corner).

===============================  ==========  ==========  ========  ========
``scan_en`` into                 Setup SS    Setup FF    Hold SS   Hold FF
===============================  ==========  ==========  ========  ========
top's ``core_clk`` registers     +5,091.6    +5,509.6    +84.6     +38.5
partitions' ``scan_en`` pins     +5,011.1    +5,447.0    +300.9    +155.1
``fabric_clk`` chain             +5,142.8    +5,412.2    +492.8    +335.8
===============================  ==========  ==========  ========  ========

All figures are in ps. At the partitions' pins sign-off times the partitions
by their timing models. Our flat timing of run r16, on the partitions'
netlists and SPEF, gives +4,997.2 ps of setup from ``scan_en`` into a bank
register at the slow corner and +5,435.6 ps at the fast corner
(``build/ozieri_erc/flat/shift_slow.rpt`` and ``shift_fast.rpt``). It lists
no hold figure for ``scan_en`` alone, but every path across a partition
boundary keeps at least +16.6 ps of hold at the fast corner.

The hold slack is what a tester that does not pulse the clocks together has to
spend. A ``fabric_clk`` edge that reaches the pin after the ``core_clk`` edge
takes its lag from the hold of the fabric chain (+335.8 ps at the fast
corner), and a ``scan_en`` change ahead of the reference register's clock takes
its lead from the hold of the top's registers (+38.5 ps at the fast corner).
A ``fabric_clk`` edge ahead of the ``core_clk`` edge takes its lead from the
fabric chain's setup at the next edge (+5,142.8 ps at the slow corner).

ECO revision
============

The ECO revision adds one register and changes no port.

=======  ======  ======  =====  ===============
Offset   Name    Access  Reset  Fields
=======  ======  ======  =====  ===============
0x00C    EPOCH   RW      0x0    bits 7:0 epoch
=======  ======  ======  =====  ===============

Every install writes the current EPOCH into its entry, and a way hits only
while its epoch equals EPOCH, so a change of EPOCH makes every entry written
before it miss. A core reset returns EPOCH to 0. In the base revision an
access to 0x00C gets the ERROR response and does nothing (release 1.2; in
releases 1.0 and 1.1 it read 0 and ignored writes with OKAY).

Software changes EPOCH only once commands have stopped and drained and the
backend has delivered every install it owes, with 256 ``core_clk`` cycles to
spare after that, and restarts commands once the write has answered OKAY. It
never reuses an EPOCH value while the index may hold entries written with it.
The interface specification, section Flush epoch (ECO revision), gives the
procedure step by step and why a zero fill count is not enough.

``make handoff`` builds the fixed base's views under ``build/handoff/fixed/``
and this revision's under ``build/handoff/eco/``, with the same files. The ECO
bank is signed off on its own, and the ECO top is timed on its views; the
sequencer's files are release 1.1's. Releases 1.0 and 1.1 built both
revisions' hand-off from a clean checkout (runs r14 and r17), and releases 1.2
and 1.3 build the fixed base's and the ECO revision's (runs r19 and r21).

The ECO's eight EPOCH flops take the places of spare flops of ``core_clk``,
which hang on leaves of the tree already, so the tree keeps every net and sink
of the fixed base but for their names. The ECO's held route obstructs the
track next to each side of every clock wire on M4, M5 and M6 wherever at least
two pitches of it are free, so the ECO top's and the ECO bank's registers are
clocked within a fraction of a ps of the fixed base's (section Clock insertion
delay). The clock vias, the clock wires on M3 and free stretches shorter than
two pitches are not guarded, and most of the remaining rise of clock load is
on the M3 leaves (run r20). In release 1.2 new wires beside the trunks had made
the ECO top's clock a median +11.0 ps late at SS (runs r19 and r20).

Rules for the backend and software
==================================

The block's correctness depends on rules kept outside it. The interface
specification states them.

* The backend answers every tagged miss with an exactly matching install and
  never installs data of untagged misses or of misses from before the end of a
  core reset (section Rules for the backend).
* The block gives no completion for an invalidate, so the host completes a
  storage write only after a fixed window from the invalidate's transfer
  (section Rules for the host).
* The user of the descriptors keeps fill completions until a tag is reused,
  and drops outstanding commands and forgets every tag at a core reset (section
  Rules for the descriptor user).
* Software gets ERROR on every register access during a core reset and the
  clear after it, and polls until an access answers OKAY (section Registers).
* In the ECO revision, software changes EPOCH only by the procedure in section
  Flush epoch (ECO revision).
