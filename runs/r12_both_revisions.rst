r12: both revisions on the frozen outlines
==========================================

Run r12 (commits d9e92e4 to abae5a5) rebuilt every level after the SRAM derates had changed the
synthesized bank (12,605 to 12,221 cells), judged each level by a whole sign-off run, and laid the
flush-epoch ECO onto the routed base. Figures are sign-off's unless marked.

Faults found and fixed
----------------------

* Equivalence and the gate-level bench failed on the bank of the first r11 build: 8 registers'
  next states differed from synthesis. The chain restitch had moved the input of a repair buffer
  that functional logic shared with the scan-out path. It now moves only SI pins.
* Scan shift then failed bank chains 0 and 8 (observed polarity true, expected inverted): the way
  to the scan-out port started on a shared repair inverter, and a new last member dropped one
  inversion. Each chain now keeps its last member last; all 10, 14 and 69 chains shift.
* The sequencer's routes left 3 violations in every round at ``u_lane1`` ``rdata_out[32]``, a 24 nm
  square pin level with the register file's M4 VSS rail 24 nm further in. An M4 blockage over the
  gap made 412 violations, vias kept inside the pins changed nothing, and letting wires leave the
  tracks (``-spread_off_track``) routed it clean.
* The bank signed off 1.8 ps short of setup at ``lookup_data[84]``, whose register the placer draws
  60 um from its south pin. Its setup margin went from 5 to 10 ps: +3.9 ps at sign-off.

Sign-off, base revision
-----------------------

=========  ========  ======  ==========  =========  ======================================
Level      Setup     Hold    IR          Power      Verdict
=========  ========  ======  ==========  =========  ======================================
bank       +3.9 ps   +4.2    1.06%       33.7 mW    OPEN, IR fed at the stacks (pending)
sequencer  +1.5 ps   +5.2    1.62%       14.2 mW    OPEN, IR fed at the stacks (pending)
top        +147.3    +8.5    within 2%   152.1 mW   OPEN, shift setup of scan_en (pending)
=========  ========  ======  ==========  =========  ======================================

With sign-off's default feed (along all supply pins) the partitions passed whole (28 checks each,
00:48 run); with the feed points of the supply entry they drop over their 1.0% share:

::

  fail drop/VDD: 1.0586 % (at most 1), 7.41 mV at g_way[1].u_sram.u_ram (37.08, 51.312)
  fail drop/VDD: 1.6223 % (at most 1), 11.4 mV at u_desc_queue.u_lane0.u_macro (4.18, 16.944)

ECO revision
------------

=========  ======  =======  =======  =====  ============  ======================
Level      Added   Removed  Resized  Moved  Nets routed   Sign-off
=========  ======  =======  =======  =====  ============  ======================
bank       107     10       0        0      201           +3.9 / +3.5 ps, OPEN on
                                                          the base's IR row
top        239     72       24       5      367           28 checks pass; slack
                                                          open as the base's
=========  ======  =======  =======  =====  ============  ======================

The ECO top's run failed its levels check, which read the partitions' runs that had ended FAIL on
IR before the IR rows were pending:

::

  fail erc_bank: build/signoff/erc_bank.eco/report.json says FAIL
  fail erc_seq: build/signoff/erc_seq/report.json says FAIL

Both ECO netlists are proved equal to the patched RTL (``make eco-checks``), the proof fails on a
copy with two register pins crossed, every chain shifts, and the four-state, final layout and
clock checks pass (``make eco-own-checks``). Flat timing of the revision misses only the shift-mode
scan enable, as the base does.

Not run
-------

``make signoff`` on a clean checkout of these commits; the ECO top again after the partitions; the
fixes proposed for the partitions' IR (M7 pairs beside the reserved bands, more M5 straps over the
register files).
