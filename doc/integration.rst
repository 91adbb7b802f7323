======================
Ozieri-ERC integration
======================

Ozieri-ERC is delivered as one hard block in ASAP7, in two revisions. The base
revision has no flush epoch, and the ECO revision adds the EPOCH register at
0x00C. Both have the same outline, pins, power grid and clock tree, so either
drops into the same place in the chip.

Views
=====

Each revision is delivered with the following views, built by the Makefile from
a clean checkout.

=======  ========================================================================
View     Content
=======  ========================================================================
GDS      the top with its four banks and sequencer merged in
LEF      outline, signal pins, M9 power pins and routing obstructions, with the
         reserved M7 bands left open
Liberty  timing model of the block at the slow (SS, 0.63 V, 100 C) and fast
         corners
netlist  gate-level Verilog of the top, and of each partition
SPEF     parasitics of the top and of each partition
SDC      the functional and shift modes, with the port budgets below
=======  ========================================================================

Figures that rest on the SRAM views are estimates, because those views are
typical only.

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

Pins
====

The outline is rectangular, 446.96 x 204.12 um in the current layout, and is
fixed at RTL freeze.

=================================  =====  ==========================  ========  ==============
Ports                              Edge   Place                       Layers    Outside budget
=================================  =====  ==========================  ========  ==============
``cmd_*``                          west   north end                   M4, M6    500 ps
``desc_*``                         west   south end                   M4, M6    550 ps
``bk_*``                           east   middle                      M4, M6    625 ps
``ahb_*``                          north  west end                    M5, M7    1,100 ps
``fabric_clk``, resets             north  west end                    M5, M7
``core_clk``                       north  above the column channel    M5, M7
``scan_in``, ``scan_out`` 39:0     south  column channel mouth        M5, M7
``scan_en``, ``test_mode``         south  column channel mouth        M5, M7
other ``scan_in``, ``scan_out``    south  west end                    M5, M7
=================================  =====  ==========================  ========  ==============

Budgets hold in both directions of a port and count from the mean clock arrival
at the block's port registers. The constraints assume a BUFx2 driver and 5 fF
of load on every port. Every port is registered at its pins.

The AHB-Lite slave has no ``hburst``, ``hprot`` or ``hmastlock`` input. When
``ahb_hready`` comes from an interconnect, the block must not be selected
while its fabric side is in reset.

Reserved M7 and power
=====================

* A third of the M7 tracks is left free for chip buses crossing the block
  north to south, in four bands over the bank columns. The specification,
  section Reserved M7 and power, gives their positions. The block has no M7
  shape and no via in them.
* VDD and VSS are M9 straps at a 10.8 um pitch, which are the block's power
  pins. The chip's grid connects to them.
* The block's static IR-drop share, 3% of the rail, counts from its M9 pins.
  The macros are assumed at 1.5 mW per 256x128 (32 of them) and 0.8 mW per
  128x64 (2), 49.6 mW in all.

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
  Flush epoch.
