======================
Ozieri-ERC integration
======================

These notes describe the 900 MHz grade of Ozieri-ERC and its hand-off in both
revisions. The grade runs ``core_clk`` at 1.111 ns at the slow corner in an
outline of 445.176 x 199.26 um, with each bank 181.764 x 93.69 um and the
sequencer 57.888 x 156.6 um, and every spare flop sits on a scan chain with D
tied. Run r32 lays out the base revision from commit ``a5c92d7``, whose RTL is
the grade's RTL freeze (commit ``9c3300c``) with the repairs of the AHB-Lite
slave since then, and signs off every level. Its partitions came out as in run
r31. It then lays the ECO revision on run r32's routed bank and top. Run r32 is
a working build, not a release run from a clean checkout. Release 1.3 (run
r21) remains the signed-off release, at 800 MHz, and section Release 1.3 keeps
what the grade does not supersede.

Ozieri-ERC is delivered as one hard block in ASAP7, in two revisions. The base
carries release 1.2's scrub and decode rules in its RTL (interface
specification: bad-parity scrub on every update, and the ERROR response on
words that the register map does not name). The ECO revision adds the EPOCH
register at 0x00C to the base's bank and top and keeps the base's sequencer.
Both revisions have the same outline, pins and power grid, and the same clock
tree with the same nets and sinks, and the ECO revision's clock arrives with
the base's (section Clock insertion delay). The chip's timing still takes each
revision's own views. Every figure below names the run it comes from.

Views
=====

``make handoff`` builds the base's views into ``build/handoff/base/LEVEL/``
and the ECO revision's into ``build/handoff/eco/LEVEL/`` (``make handoff-base``
and ``make handoff-eco`` build one), for the top (``ozieri_erc``) and for each partition (``erc_bank``,
``erc_seq``). Each folder has a ``manifest.tsv`` with the name, size and sha256
of every file in it. The hand-off of both revisions is built from the working
build of run r32.

=====================  ============================================================
File                   Content
=====================  ============================================================
LEVEL.gds              layout; the top's has its banks and sequencer merged in, with
                       the SRAMs and register files as empty cells
LEVEL.lef              outline, signal pins, power pins and routing obstructions:
                       the outline on every occupied layer, and each shape of the
                       supply grid that reaches beyond it (up to 23 nm, on M1 to
                       M5 and their cuts); the top's leaves the reserved M7 bands
                       open
LEVEL_CORNER.lib       timing model at each corner, with the level's own clock
                       insertion delay in every arc
LEVEL.v                gate-level netlist; the top's instantiates the partitions
LEVEL_CORNER.spef      parasitics at each corner
LEVEL_MODE.sdc         constraints of the functional (func) and shift modes
LEVEL.odb, LEVEL.def   final databases
=====================  ============================================================

Corners
-------

=======  =================  =========  ========  =========  ========
Corner   Library set        Top setup  Top hold  ECO setup  ECO hold
=======  =================  =========  ========  =========  ========
slow     SS, 0.63 V, 100 C  +43.9 ps   +24.5 ps  +43.8 ps   +24.5 ps
fast     FF, 0.77 V, 0 C    +233.6 ps  +8.8 ps   +233.5 ps  +8.8 ps
typical  TT, 0.70 V, 25 C   +168.9 ps  +15.1 ps  +168.8 ps  +15.1 ps
=======  =================  =========  ========  =========  ========

Slack is that of sign-off in the functional mode, for the base revision (run
r32, ``build/signoff/ozieri_erc/report.json``) and the ECO revision (run r32,
``build/signoff/ozieri_erc.eco/report.json``). The partitions of run r32 sign
off with +26.1 ps of setup at the slow corner and +9.2 ps of hold at the fast
corner (bank) and +36.9 and +7.2 ps (sequencer). The ECO bank of run r32 signs
off with +26.1 and +9.2 ps (``build/signoff/erc_bank.eco/report.json``).

Each timing model is written in a session of its own corner, because with
several corners loaded the fast model took the slow clock-to-output. The
models are written from the constraints without their driving cell, with
``scan_en`` and ``test_mode`` left free, so they hold the arcs of both modes.
The model writer leaves out exceptions given with ``-to``, which in the top are
the two clock crossings inside the block.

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
``erc_bank_MODE``,   block timing of the partition on its own    ``core_clk`` on ``clk`` (1,111 ps in func,
``erc_seq_MODE``     netlist and SPEF, and of its views          10 ns in shift), 40 ps setup and 10 ps hold
                                                                 uncertainty, the derates (0.95 early, 1.05
                                                                 late) and those of its own macro, the
                                                                 200 ps slew limit, the port budgets, a
                                                                 BUFx2 driver and 5 fF on every port, and
                                                                 the mode's case analysis
``ozieri_erc_MODE``  the top on the partitions' views (block     both clocks (``core_clk`` 1,111 ps and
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
  from its own netlist and SPEF. Section Port timing gives them.

The reference registers of the hand-off are the following, named in both
modes' SDC (both revisions of run r32). The partitions' are the same in both
revisions.

==========  ===========  ===========================================================
Level       Clock        Reference register
==========  ===========  ===========================================================
erc_bank    core_clk     ``u_rank.out_slot[30]``
erc_seq     core_clk     ``u_fill_table.g_entry[2].region[15]``
ozieri_erc  core_clk     ``u_merge.beat_data[5]`` (ECO revision
                         ``u_merge.beat_data[28]``)
ozieri_erc  fabric_clk   ``u_ahb_slave.request_word[6]`` (ECO revision
                         ``u_ahb_slave.ahb_hrdata[8]``)
==========  ===========  ===========================================================

A fresh session that reads the file alone gives every endpoint the same slack
at every corner as the session that wrote it, in both modes of all three levels
and in both revisions (run r32,
``build/handoff/REVISION/checks/LEVEL_MODE.rpt``). Sign-off picks its
reference register on its own and extracts on its own, so port paths read a few
ps apart between the hand-off SDC and sign-off.

Port timing
-----------

Every port is registered at its pin, so the budgets of the partitions are wire
budgets. A partition keeps 200 ps of each port path inside, for the wire to its
port register and that register's offset from the mean clock. Of the 1,111 ps
period less 40 ps of setup uncertainty, 871 ps are then left outside one
partition, and a link between two partitions, with 200 ps inside each end,
leaves 671 ps of top wire. The top's own port budgets are those of the pins
table (section Pins), and scan ports get 40% of the period on each side. Every
minimum delay is 0 but on the partitions' link inputs (section Link input hold
credit). The specification, section Timing budgets, gives the figures.

Sign-off gives these worst slacks per port group in the functional mode (run
r32, over the endpoints of ``build/signoff/LEVEL/timing/func/CORNER/sta.tsv``
whose worst path starts or ends at a port of the group, and the worst of all in
``report.json``). Setup is worst at the slow corner and hold at the fast corner
in every group. A partition's input hold includes its 20 ps of credit. The ECO
bank's rows are those of run r32 (``build/signoff/erc_bank.eco/``). The ECO
top's port slacks are within 3.3 ps of the base's (``ahb_*`` input setup), but
for the scan inputs' setup, +163.2 ps (run r32,
``build/signoff/ozieri_erc.eco/``).

==========  =====================  ===========  ==========  ============  ===========
Level       Ports                  Input setup  Input hold  Output setup  Output hold
==========  =====================  ===========  ==========  ============  ===========
ozieri_erc  ``cmd_*``              +43.9        +11.8       +377.3        +82.0
ozieri_erc  ``desc_*``             +109.9       +22.4       +276.8        +55.4
ozieri_erc  ``bk_*``               +48.4        +11.4       +275.3        +55.3
ozieri_erc  ``ahb_*``              +1,015.5     +13.1       +1,139.1      +46.5
ozieri_erc  scan                   +169.9       +22.5       +132.4        +61.2
erc_bank    link                   +26.1        +14.7       +48.0         +34.3
erc_bank    scan                   +293.2       +16.7       +280.5        +59.6
ECO bank    link                   +26.1        +15.0       +29.2         +34.1
ECO bank    scan                   +285.9       +20.7       +280.2        +59.1
erc_seq     link                   +36.9        +13.3       +50.0         +35.9
erc_seq     scan                   +400.4       +20.6       +370.1        +41.9
==========  =====================  ===========  ==========  ============  ===========

All figures are in ps. The bank's tightest link ports are ``update_data`` and
``lookup_data`` (inputs) and ``beat_data`` (outputs) in both revisions, the
sequencer's ``update_data`` and ``cmd_info_data`` (inputs) and ``fill_count``
and ``verdict_data`` (outputs).

Link input hold credit
----------------------

The partitions' SDC gives their link inputs a minimum input delay of 20 ps, a
hold credit that rests on flat timing of this top at the fast corner. The top's
credit stage runs in a session of the fast corner alone and puts hold cells in
front of any link input that comes earlier than the credit and 2 ps, and flat
timing fails where one comes earlier than the credit. In run r32 the stage
added no hold cell, and flat timing measures the earliest link input of each
instance after the mean clock of its registers as follows (table INPUT HOLD
CREDIT of ``build/ozieri_erc/flat/func_fast.rpt``, and of
``build/eco/ozieri_erc/flat/func_fast.rpt`` for the ECO revision of run r32,
which keeps the base's link cells).

=========  ===========================  ===========================
Instance   Base (run r32)               ECO revision (run r32)
=========  ===========================  ===========================
u_bank0    38.7 ps after 187.9 ps       38.7 ps after 188.1 ps
u_bank1    40.1 ps after 187.9 ps       40.1 ps after 188.1 ps
u_bank2    36.8 ps after 189.1 ps       36.7 ps after 189.3 ps
u_bank3    32.9 ps after 189.1 ps       32.8 ps after 189.3 ps
u_seq      54.2 ps after 189.4 ps       54.2 ps after 189.5 ps
=========  ===========================  ===========================

Flat timing also compares each link-input endpoint's hold slack with the
partition timed alone at the fast corner (run r32, ``link_hold.rpt`` in the
same folders). None of the base's 1,149 endpoints and none of the ECO
revision's 1,181 is more optimistic alone. Alone, each has at least 10.2 ps
less hold slack than flat in the base and 10.5 ps less in the ECO revision,
both at ``u_bank3/lookup_data_q[40]``. The smallest flat hold at a link input
is +32.1 ps in the base and +31.9 ps in the ECO revision, both at
``u_bank2/lookup_data_q[34]``. Block timing of a partition used outside this
top needs a credit measured there.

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
* the macros' power, 32.4 mW of the bank's 36.4 mW and 11.5 mW of the
  sequencer's 16.5 mW, about 141 mW of the block's 165.8 mW (run r32),
* the IR drop that follows from that power,
* the clock sinks of the bank and the sequencer below that are SRAM or
  register file clock pins.

The timing models' port arcs pass no SRAM, because every port is registered at
its pins.

Clocks and resets
=================

* ``core_clk`` runs at 900 MHz (1.111 ns) and ``fabric_clk`` at 400 MHz. They
  are asynchronous, and the block needs no phase relation between them. In scan
  shift both run at 100 MHz.
* ``core_rst_n`` and ``fabric_rst_n`` are active low with asynchronous
  assertion and are synchronized inside. They need no order, and either may be
  asserted alone at any time. The interface specification, section Resets,
  gives what each does. In test mode the synchronizers pass the pins through.
* The chip's AHB-Lite master may share ``fabric_rst_n`` with the block. From
  the pin's fall the slave sends no request to the core, so a write cut by the
  reset reaches the core only with write data driven before the fall, and
  takes effect before the next access or not at all.
* The chip drives ``core_rst_n`` to the backend as well, because the backend
  must know of every core reset (interface specification, section Rules for
  the backend).

Clock insertion delay
---------------------

The insertion delay of a level is the mean arrival of the rising edge at the
level's own registers from its clock pin, each register taken midway between
its early and late arrival, with macros, clock gates and (at the top) the
partitions left out. The table gives it on the final layout with the
constraints' BUFx2 driving the clock pin, at the slow and fast corners
(``build/LEVEL/reports/final_clock.rpt``, run r32). The earliest and latest
clock sinks of the rising edge follow in brackets, the earliest with the early
derate (0.95) and the latest with the late one (1.05), and these include the
SRAM and register file clock pins. For the top's ``core_clk`` the range
includes the partitions' sinks, each at its clock pin's arrival plus the
shortest or longest clock path of its timing model. The timing models are
written with no driving cell on the clock pin, so the delay that every arc
carries is the smaller one of the last column (slow, fast and typical, from
the views' clock reports ``views_CORNER_clock.rpt`` of the same folder). All
figures are in ps.

============  ==========  ======================  ======================  ===================
Level         Clock       Slow                    Fast                    Timing model
============  ==========  ======================  ======================  ===================
erc_bank      clk         191.0 (167.2 to 240.1)  123.6 (107.4 to 154.3)  171.1, 114.3, 133.9
erc_seq       clk         169.8 (141.3 to 199.9)  111.6 (92.5 to 132.4)   157.5, 105.5, 123.3
ozieri_erc    core_clk    298.3 (261.9 to 352.3)  203.1 (175.3 to 251.4)  287.1, 197.4, 228.0
ozieri_erc    fabric_clk  53.6 (47.9 to 59.6)     34.8 (31.0 to 38.7)     41.8, 28.8, 33.1
============  ==========  ======================  ======================  ===================

The ECO revision's insertion delays are within 0.3 ps of the base's (run r32,
``build/eco/LEVEL/reports/final_clock.rpt`` and ``views_CORNER_clock.rpt``).
Its sequencer is the base's.

==========  ==========  ============  ============  ===================
Level       Clock       Slow          Fast          Timing model
==========  ==========  ============  ============  ===================
erc_bank    clk         191.3         123.7         171.3, 114.4, 134.0
ozieri_erc  core_clk    298.6         203.2         287.3, 197.5, 228.1
ozieri_erc  fabric_clk  53.6          34.8          41.8, 28.9, 33.2
==========  ==========  ============  ============  ===================

In run r32 the bank's earliest sink is a register and its latest an SRAM clock
pin at both corners. The sequencer's latest is a register file clock pin at
the slow corner. The top's latest is one of its spare flops (``spare_sdff_6``)
at both corners.

Two other means of the top's ``core_clk`` at the slow corner are used
elsewhere, both taken with the constraints' BUFx2 driving the clock pin and
both over the top's own 4,417 ``core_clk`` registers.

* Our clock check takes 305.6 ps in the ECO revision (run r32), the mean late
  arrival with the late derate divided out, on the layout flow's SPEF
  (``build/eco/ozieri_erc/checks/clock_check.rpt``).
* Sign-off takes 309.0 ps in the base (run r32), the mean of the midpoints
  between early and late arrival, on its own extraction (figure
  ``clock_arrival_core_clk_func_SS_ns`` of
  ``build/signoff/ozieri_erc/report.json``, and 212.8 ps at the fast corner).
  Sign-off's port budgets count from the register nearest this mean.

The clock check on the routed ECO top of run r32 finds each bank's clock pin
reached at 126.1 to 127.4 ps and the sequencer's at 137.0 ps. With the
insertion delays of the partitions' timing models added, the banks' registers
are clocked 6.9 to 8.2 ps before the check's mean of 305.6 ps and the
sequencer's 11.1 ps before it, within the 40 ps of setup uncertainty. The base
passes the same check in run r32.

Pins
====

The outline is rectangular, 445.176 x 199.26 um, 2.808 um wider than release
1.3's (the sequencer column) and 0.54 um taller (a row in each bank). Positions
are the pins' centres along their edge in run r32, from the south-west corner.

=================================  =====  ===========================  ========  ==============
Ports                              Edge   Position (um)                Layers    Outside budget
=================================  =====  ===========================  ========  ==============
``cmd_*`` (162)                    west   y 176.1 to 188.4             M4, M6    500 ps
``desc_*`` (131)                   west   y 8.5 to 18.1                M4, M6    550 ps
``bk_*`` (130)                     east   y 94.8 to 104.4              M4, M6    625 ps
``ahb_*`` (86)                     north  x 0.7 to 56.0                M5, M7    1,100 ps
``fabric_clk``, resets             north  x 42.2 to 56.8               M5, M7
``core_clk``                       north  x 253.6                      M5
``scan_in``, ``scan_out`` 39:0     south  x 253.6 to 261.4             M5, M7
``scan_en``, ``test_mode``         south  x 256.1 to 256.2             M5
other ``scan_in``, ``scan_out``    south  x 0.7 to 67.5                M5, M7
=================================  =====  ===========================  ========  ==============

The west pins lie above and below the sequencer (y 19.2 to 175.8), the east
pins in the central channel (y 93.7 to 105.5), and ``core_clk``, the test
controls and the bank chains at the column channel (x 251.6 to 263.4). Budgets
hold in both directions of a port and count from the mean clock arrival at the
block's port registers. The constraints assume a BUFx2 driver and 5 fF of load
on every port. Every port is registered at its pins.

VDD and VSS are the block's power pins, M9 straps 1.6 um wide over the full
height, each net's 10.8 um apart, with the first VSS strap centred at x 1.0 and
the first VDD strap at x 6.4 (41 VDD and 42 VSS straps in run r32). The chip's
grid connects to them.

The AHB-Lite slave has no ``hburst``, ``hprot`` or ``hmastlock`` input. When
``ahb_hready`` comes from an interconnect, the block must not be selected
while its fabric side is in reset.

Reserved M7 bands
=================

A third of the M7 width is left free for chip buses crossing the block north to
south, in four bands over the bank columns, one at a quarter and one at three
quarters of each column's width. Each band is a whole number of M7 tracks wide
(580 at the 64 nm pitch in run r32) and spans the full height.

======  ==================  ===========  ==================
Band    x (um)              Width (um)   Over
======  ==================  ===========  ==================
1       96.640 to 133.760   37.120       west bank column
2       187.520 to 224.640  37.120       west bank column
3       290.304 to 327.424  37.120       east bank column
4       381.184 to 418.304  37.120       east bank column
======  ==================  ===========  ==================

The bands take 148.48 um of the 445.176 um width (33.4%) in run r32, and our
final layout check finds all of it open in the layout and in the top's LEF. The
top's M8 and M9 straps pass above them. Its M7 supply straps stand only between
the bands, with the outermost strap of each segment 0.5 um from the band or the
die edge, and VDD and VSS change sides across each band (VDD on its west side,
VSS on its east). The specification, section Reserved M7 and power, sets the
share and the places.

Supply entry and IR drop
========================

VDD and VSS enter the block through the chip's flip-chip bumps on its M9
straps. The block was analysed with copper pillars on a 40 um square array over
it, the rails alternating like a chessboard, the first site 20 um in from the
block's south-west corner in both directions, and a 20 um pad on the M9 straps
of its rail (28 VDD and 27 VSS bumps, about 8.5 mA each at the grade's power).
The specification, section Supply entry, derives this array. A chip whose bumps
over the block are sparser, or placed otherwise, must analyse the block's drop
again with its own bump map.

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

The sign-off runs of run r32 measure these worst static drops
(``build/signoff/LEVEL/report.json``).

==========  ================  ================  =====
Level       VDD               VSS               Share
==========  ================  ================  =====
ozieri_erc  1.37% (9.57 mV)   1.55% (10.8 mV)   2.0%
erc_bank    0.84% (5.85 mV)   0.80% (5.58 mV)   1.0%
erc_seq     0.53% (3.69 mV)   0.62% (4.31 mV)   1.0%
==========  ================  ================  =====

The top's worst points lie over the banks (``u_bank0`` for VDD, ``u_bank3``
for VSS), the bank's at its SRAMs, and the sequencer's at its register files.
A partition cell therefore sees at most 2.20% on VDD and 2.35% on VSS, the sums
of the top's and the worse partition's unrounded drops, within the block's
3.0%.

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
(309.0 ps at the slow corner and 212.8 ps at the fast corner after the edge at
the pin, run r32, ``build/signoff/ozieri_erc/report.json``). The chip's
``scan_en`` driver must keep the following rules.

* Both clocks' shift edges reach the block's pins at the same time.
* ``scan_en`` changes only after that edge, no earlier than the reference
  register's clock (minimum input delay 0).
* ``scan_en`` is stable at its pin within 4,000 ps of the reference register's
  clock (40% of the shift period), and stays stable until the next edge has
  reached the registers.

Sign-off's shift timing of the top gives these margins on the paths from
``scan_en`` (run r32, worst slack over the endpoints of each group in
``build/signoff/ozieri_erc/timing/shift/CORNER/sta.tsv``, with the worst paths
in ``setup.rpt`` of the same folder). The ECO revision's figures differ by at
most 6.2 ps (the ``fabric_clk`` registers' setup at the slow corner, run
r32).

===============================  ==========  ==========  ========  ========
``scan_en`` into                 Setup SS    Setup FF    Hold SS   Hold FF
===============================  ==========  ==========  ========  ========
top's ``core_clk`` registers     +5,155.1    +5,534.6    +92.0     +46.1
partitions' ``scan_en`` pins     +5,099.2    +5,455.9    +344.5    +188.5
``fabric_clk`` registers         +5,038.4    +5,378.4    +549.5    +353.4
===============================  ==========  ==========  ========  ========

All figures are in ps. At the partitions' pins sign-off times the partitions
by their timing models. Our flat timing of run r32, on the partitions'
netlists and SPEF, gives +5,095.6 ps of setup from ``scan_en`` into a bank
register at the slow corner and +5,461.9 ps at the fast corner
(``build/ozieri_erc/flat/summary.rpt``). It lists no hold figure for
``scan_en`` alone, but every path across a partition boundary keeps at least
+32.1 ps of hold at the fast corner.

The hold slack is what a tester that does not pulse the clocks together has to
spend. A ``fabric_clk`` edge that reaches the pin after the ``core_clk`` edge
takes its lag from the hold of the ``fabric_clk`` registers (+353.4 ps at the
fast corner), and a ``scan_en`` change ahead of the reference register's clock
takes its lead from the hold of the top's registers (+46.1 ps at the fast
corner). A ``fabric_clk`` edge ahead of the ``core_clk`` edge takes its lead
from the setup of the ``fabric_clk`` registers at the next edge (+5,038.4 ps at
the slow corner).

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
access to 0x00C gets one wait state and then the two-cycle ERROR response, and
does nothing (from release 1.2; in releases 1.0 and 1.1 it read 0 and ignored
writes with OKAY).

Software changes EPOCH only once commands have stopped and drained and the
backend has delivered every install it owes, with 256 ``core_clk`` cycles to
spare after that, and restarts commands once the write has answered OKAY. It
never reuses an EPOCH value while the index may hold entries written with it.
The interface specification, section Flush epoch (ECO revision), gives the
procedure step by step and why a zero fill count is not enough.

The ECO bank is signed off on its own, and the ECO top is timed on its views.
The sequencer's files in ``build/handoff/eco/erc_seq/`` are the base's.

The ECO's eight EPOCH flops take the places of spare flops of ``core_clk``,
which hang on leaves of the tree already, so the tree keeps every net and sink
of the base but for their names, and the ECO's hold repair keeps every
register on its cell. The ECO's held route obstructs the track next to each
side of every clock wire on M4, M5 and M6 wherever at least two pitches of it
are free, so the ECO top's and the ECO bank's registers are clocked within
0.3 ps of the base's (section Clock insertion delay, run r32). The epoch
compare costs the bank setup slack. Flat timing of run r32 gives +14.3 ps at
the slow corner inside the ECO bank, where the base has +59.2 ps, and +32.0 ps
on the paths from the top's ``cfg_epoch`` registers into the banks
(``build/eco/ozieri_erc/flat/summary.rpt``).

Release 1.3
===========

Release 1.3 remains the signed-off release. It runs ``core_clk`` at 800 MHz
(1,250 ps) in an outline of 442.368 x 198.72 um. Its base is the fixed base, a
metal fix of release 1.1's bank and top with release 1.1's sequencer, and its
ECO revision is laid on the fixed base with its clock held to the fixed base's.
Run r20 is its working build and run r21 its release run, which built the
hand-off of both revisions into ``build/handoff/fixed/`` and
``build/handoff/eco/`` and signed both off. In
run r21 the earliest link input reached a bank 23.7 ps after the mean clock of
its registers in the fixed base and 23.5 ps in the ECO revision, and no
link-input endpoint was more optimistic with the partition timed alone. The
release runs of releases 1.0, 1.1 and 1.2 are runs r14, r17 and r19.

Rules for the backend and software
==================================

The block's correctness depends on rules kept outside it. The interface
specification states them.

* The backend answers every tagged miss with exactly one exactly matching
  install, never repeats it, and never installs data of untagged misses or of
  misses from before the end of a core reset (section Rules for the backend).
* The block gives no completion for an invalidate, so the host completes a
  storage write only after a fixed window from the invalidate's transfer
  (section Rules for the host).
* The user of the descriptors keeps fill completions until a tag is reused,
  and drops outstanding commands and forgets every tag at a core reset (section
  Rules for the descriptor user).
* Software gets ERROR on every register access during a core reset and the
  clear after it, and polls until an access answers OKAY (section Registers).
  The clear ends at the edge where ``cmd_ready`` and ``bk_ready`` rise.
* In the ECO revision, software changes EPOCH only by the procedure in section
  Flush epoch (ECO revision).
