======================
Ozieri-ERC integration
======================

Ozieri-ERC is delivered as one hard block in ASAP7, in two revisions. The base
revision has no flush epoch, and the ECO revision adds the EPOCH register at
0x00C. Both have the same outline, pins, power grid and clock tree, so either
drops into the same place in the chip. Every figure below names the run it
comes from. Run r08 is the base revision's layout that passed sign-off on the
larger outlines. The outlines then shrank to the goals at RTL freeze (run r12:
top 441.99 x 198.72 um, bank 181.764 x 93.42 um, sequencer 54.702 x 156.6 um),
and the pin positions, band positions and insertion delays below have not yet
been taken again from the r12 layouts.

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

=======  =================  ===============  ==============
Corner   Library set        Top setup (r08)  Top hold (r08)
=======  =================  ===============  ==============
slow     SS, 0.63 V, 100 C  +54.1 ps         +32.3 ps
fast     FF, 0.77 V, 0 C    +333.3 ps        +12.5 ps
typical  TT, 0.70 V, 25 C   +233.1 ps        +19.0 ps
=======  =================  ===============  ==============

Slack is that of the sign-off run in the functional mode. Each timing model is
written in a session of its own corner, because with several corners loaded
the fast model took the slow clock-to-output. The models are written from the
constraints without their driving cell, with ``scan_en`` and ``test_mode``
left free, so they hold the arcs of both modes. The model writer leaves out
exceptions given with ``-to``, which in the top are the two clock crossings
inside the block.

The SPEF of each corner is extracted in a session of its own. The kit has one
set of extraction rules, so the three files hold the same values, as in the
flow's own timing and in sign-off.

The SDC of each mode is the level's constraints with every value resolved, read
on the routed layout with all three corners and their SPEF loaded and written
out again, with no file sourced. Clocks are propagated, times are in ps and
capacitances in fF. Port budgets are input and output delays that count from
the clock pin of one register inside the level (``-reference_pin``), the one
nearest the mean clock arrival at all three corners, so the SDC serves timing
of the block from its netlist and SPEF. A fresh session that reads the file
alone gives every endpoint the same slack at every corner as the session that
wrote it (r08, both modes of all three levels). Sign-off picks the reference
register at each corner on its own, so the port paths read a few ps apart: the
top's worst setup at the slow corner is +44.4 ps with the hand-off SDC, +46.8
ps with the slow corner's own reference, and +54.1 ps at sign-off, whose
extraction is its own.

Estimates from the SRAM models
------------------------------

The SRAM (``fakeram_256x128``) and register file (``fakeregfile_128x64``) have
a typical view only (0.70 V, 25 C), which is read unchanged at every corner.
The constraints derate their delays by 10%, twice the cells' derate. The
following figures rest on those views and are estimates:

* the slack of paths into and out of the SRAMs and register files at the slow
  and fast corners,
* the macros' power, 30.3 mW of the bank's 33.5 mW and 10.5 mW of the
  sequencer's 14.1 mW, about 132 mW of the block's 151.4 mW (r08),
* the IR drop that follows from that power,
* the latest clock sink of the bank below, which is an SRAM clock pin.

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

The insertion delay of a level is the mean arrival at its registers from its
clock pin, with macros left out. The earliest and latest sinks follow in
brackets, the early ones derated by 0.95 and the late ones by 1.05. For the
top's ``core_clk`` the range includes the partitions' registers, each at its
clock pin's arrival plus its view's insertion delay. All figures are in ps,
from the views of run r08.

============  ==========  ======================  ======================  ======================
Level         Clock       Slow                    Fast                    Typical
============  ==========  ======================  ======================  ======================
erc_bank      clk         165.9 (139.5 to 199.4)  111.2 (90.4 to 130.6)   130.0 (107.3 to 154.6)
erc_seq       clk         150.9 (127.2 to 177.7)  99.1 (84.1 to 116.4)    117.1 (99.3 to 137.8)
ozieri_erc    core_clk    291.9 (258.2 to 352.0)  196.6 (173.4 to 252.7)  229.4 (202.4 to 287.2)
ozieri_erc    fabric_clk  44.3 (39.3 to 48.8)     30.3 (26.8 to 33.5)     35.0 (31.0 to 38.6)
============  ==========  ======================  ======================  ======================

Our clock check on the routed top of r08 (slow corner) finds each bank's clock
pin reached at 126.8 to 128.3 ps and the sequencer's at 144.9 ps. With their
insertion delays added, the partitions' registers are clocked 13.8 to 16.8 ps
before the mean of the top's own registers, within the 40 ps of setup
uncertainty.

Pins
====

The outline is rectangular, 446.958 x 204.12 um, and is fixed at RTL freeze.
Positions are the pins' places along their edge in r08, from the south-west
corner.

=================================  =====  ===========================  ========  ==============
Ports                              Edge   Position (um)                Layers    Outside budget
=================================  =====  ===========================  ========  ==============
``cmd_*`` (162)                    west   y 175.6 to 187.8             M4, M6    500 ps
``desc_*`` (131)                   west   y 8.0 to 17.3                M4, M6    550 ps
``bk_*`` (130)                     east   y 97.0 to 106.7              M4, M6    625 ps
``ahb_*`` (86)                     north  x 0.7 to 58.3                M5, M7    1,100 ps
``fabric_clk``, resets             north  x 47.7 to 60.1               M5, M7
``core_clk``                       north  x 255.3                      M5
``scan_in``, ``scan_out`` 39:0     south  x 255.3 to 263.1             M5, M7
``scan_en``, ``test_mode``         south  x 257.9 to 258.0             M5, M7
other ``scan_in``, ``scan_out``    south  x 0.7 to 69.5                M5, M7
=================================  =====  ===========================  ========  ==============

The west pins lie above and below the sequencer (y 18.4 to 175.0), the east
pins in the central channel (y 96.2 to 108.0), and ``core_clk`` and the bank
chains at the column channel (x 253.3 to 265.2). Budgets hold in both
directions of a port and count from the mean clock arrival at the block's port
registers. The constraints assume a BUFx2 driver and 5 fF of load on every
port. Every port is registered at its pins.

VDD and VSS are the block's power pins, M9 straps 1.6 um wide over the full
height, each net's 10.8 um apart (41 of VDD and 42 of VSS). The chip's grid connects to them.

The AHB-Lite slave has no ``hburst``, ``hprot`` or ``hmastlock`` input. When
``ahb_hready`` comes from an interconnect, the block must not be selected
while its fabric side is in reset.

Reserved M7 bands
=================

A third of the M7 width is left free for chip buses crossing the block north to
south, in four bands over the bank columns, one at a quarter and one at three
quarters of each column's width. Each band is 37.312 um wide (a whole number of
M7 tracks) and spans the full height.

======  ==================  ==================
Band    x (um)              Over
======  ==================  ==================
1       98.304 to 135.616   west bank column
2       189.248 to 226.560  west bank column
3       291.968 to 329.280  east bank column
4       382.848 to 420.160  east bank column
======  ==================  ==================

The bands take 149.2 um of the 447.0 um width (33.4%). The r08 GDS holds no M7,
V6 or V7 shape in them and no pin, and the top's LEF blocks M7 only outside
them. The top's M8 and M9 straps pass above them. The specification, section
Reserved M7 and power, sets the share and the places.

Supply entry and IR drop
========================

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

Scan
====

The block has 69 chains of at most 400 flops, each on one clock, assigned to
``scan_in`` and ``scan_out`` bits as the interface specification, section
Ports, shows. Shift runs with ``scan_en`` and ``test_mode`` at 1, which opens
every clock gate and bypasses the reset synchronizers. In functional mode both
are 0.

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
before it miss. A core reset returns EPOCH to 0. In the base revision 0x00C
reads 0 and ignores writes with OKAY.

Software changes EPOCH only once commands have stopped and drained and the
backend has delivered every install it owes, with 256 ``core_clk`` cycles to
spare after that, and restarts commands once the write has answered OKAY. It
never reuses an EPOCH value while the index may hold entries written with it.
The interface specification, section Flush epoch (ECO revision), gives the
procedure step by step and why a zero fill count is not enough.

``make handoff-eco`` builds this revision's views under
``build/handoff/eco/``. It has no run yet, so no figure of it is given here.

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
