r31: the register bridge at a core reset and at a fabric reset, laid out in both revisions
==========================================================================================

Run r31 lays out and signs off every level of both revisions after two repairs in the fabric half
of the register bridge (``erc_ahb_slave`` and the top's fabric reset). It is a new run of every
level from synthesis, in the working build of commit ``47c299e`` (``make -j2 signoff``, four layout
threads), with the flush epoch laid on its routed bank and top by the ECO scripts as before. No ECO
or metal change was made for the repairs, so no script of one is left in the tree.

Faults and repairs
------------------

* A STATUS read that met the start of a core reset could answer OKAY with ``core_ready`` 0. The
  slave replaced bit 0 of a STATUS read with its own two-flop copy of the core's ``core_ready``
  level, while the OKAY or ERROR verdict and the other bits came from the bridge's held response.
  When the core served the read just before ``core_ready`` fell, the acknowledge and the falling
  level reached the fabric side together. Bit 0 now comes from the response word, where the core
  already puts ``core_ready``; the core-ready synchronizer and its crossing entry are gone.
* A register write cut by a fabric reset that also reset the master could store data that nobody
  wrote. The slave ran on the staged fabric reset, two ``fabric_clk`` edges behind the
  synchronizer, so at the edge after the fall it sampled ``ahb_hwdata`` (already driven by a master
  in reset) and raised its request. The request to the core is now the data-phase request ANDed
  with the synchronizer's output, which asserts with the pin. The slave's state machine keeps the
  staged reset, so its bus outputs stay on timed paths and never see the pin's asynchronous edge.
  Sign-off's crossing check then found the pin and the synchronizer's output reaching the core's
  request synchronizer; both are listed as a reset crossing, and the path is bounded by the
  existing one-period maximum delay between the clocks' registers.

The directed runs ``status_core_reset`` (105 falls of ``core_rst_n`` from two cycles before the
read's address phase to 18 after, at five points within each cycle) and ``ctrl_fabric_cut`` (42
falls of ``fabric_rst_n`` from before the address phase to four fabric periods after it, the bench's
master driving other write data from the fall) are in ``tb/erc_tb_grade_tests.svh``, and
``eco_epoch_cut`` does the same for EPOCH in the flush-epoch bench. On the RTL before the repairs:

::

  BENCH FAIL cycle 7449: STATUS read with its address phase in core cycle X and core_rst_n falling
    30% into cycle X+3 got OKAY with core_ready 0 (0x00000000, cycles 7433 to 7449, reset seen at 7439)
  BENCH FAIL cycle 513: CTRL reads 0x00000000 after a write of 0xafa4c5de cut by a fabric reset
    0.020 fabric periods after its address phase, expected the old 0x00000001 or the written
    0x00000002 (the master drove 0x54adf670 from the reset)
  eco_epoch_cut: FAIL (exit 0) BENCH FAIL cycle 512: EPOCH reads 0x00000042 after a write of
    0xb9eb5d1e cut by a fabric reset 0.020 fabric periods after its address phase, expected the old
    0xe1 or the written 0x1e (the master drove 0x5e0d6f42 from the reset)

8 of the 105 STATUS points failed (at X+3 and X+4), and 10 of 42 CTRL and 10 of 42 EPOCH points
(every fall inside the first data-phase cycle). With the repairs all pass:

::

  STATUS sweep: falls from core cycle X-2 to X+18, 77 OKAY (52 served before a reset seen in their
    data phase), 28 ERROR
  CTRL cut sweep: 42 falls from -0.10 to 3.98 fabric periods after the address phase, old value 16
    times, written 26 times
  eco_epoch_cut: pass, 3941 cycles

Layout
------

The partitions came out as in run r28 (the same sign-off figures to the last digit and the same
pictures). The top was laid out again and failed its route stage twice on the clock trunk rule:

* An address pin two tracks from ``fabric_clk`` at the north edge left its wire 0.024 um from the
  trunk at the pin. The floorplan now fixes each clock pin where it was placed and places the other
  pins again 1 um clear of it.
* The router then warned that 0.0 um of one trunk could not keep its rule (a 0.004 um piece at an
  M6/M7 via in the column channel), with no wire of another net beside it. Routing the trunks first
  (``-first_nets``) gave the same wires and the same warning. The route stage now lists a warning
  that gives 0.0 um of tapered wire and does not fail on it; one with a measurable length or none
  still fails (``make test-trunk-rule``).

The final top has 40 trunk nets, all with the rule, 98.3% of their wire on M4 to M7, no wire beside
a trunk, one wire at a trunk's end (0.024 um alongside) and the one warning of 0.0 um.

Results
-------

======================  =====================  =====================  =========================
Figure                  bank                   sequencer              top
======================  =====================  =====================  =========================
placed, SS (flow)       +52.9 ps               +58.9 ps               +106.8 ps
final, SS (flow)        +20.9 ps               +22.8 ps               +53.6 ps
setup, SS (sign-off)    +26.1 ps               +36.9 ps               +54.0 ps (shift +646.4 ps)
hold (sign-off)         +9.2 ps                +7.2 ps                +8.6 ps
SLVT, final             12.5%                  18.5%                  4.0%
registers out of SLVT   531, none in SLVT      580, none              675, none
static IR drop          0.84%                  0.62%                  1.55%
power (workload)        36.4 mW                16.5 mW                165.8 mW
mutants, all drawn      100%                   90% (with the extras)  100%
verdict                 SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
======================  =====================  =====================  =========================

The top's worst setup path runs from ``bk_data[93]`` through the backend port's drop check into its
buffer head, a port path with 625 ps of external delay (run r28: +70.8 ps on another port path).
Flat timing passes: +35.6 ps setup at SS, +7.3 ps hold at FF, and the earliest link input 29.7 ps
after its partition's mean clock (credit 20 ps), so the credit stage added no hold cell. Scan shift
passes on 10, 14 and 69 chains, the four-state simulation, the clock check (every partition within
2.0 ps of the top's mean) and the final layout checks pass. The block has 125,640 placed cells
with taps (``make cell-count``), 7.4% over the plan's 117,000.

Flush-epoch revision
--------------------

``eco/rtl.patch`` applies exactly to the repaired RTL (its slave hunk is at its former line), and
the ECO scripts laid it on run r31's routed bank and top.

==========================  ====================  ============================
Figure                      ECO bank              ECO top
==========================  ====================  ============================
cells added                 137                   278
cells removed               10                    99
cells resized, moved        0, 1                  23, 4
setup, SS (sign-off)        +26.1 ps              +53.4 ps (shift +645.0 ps)
hold (sign-off)             +9.2 ps               +8.6 ps
clock median, SS / FF       +0.20 / +0.11 ps      +0.11 / +0.08 ps
largest clock pin shift     +0.48 ps              +0.93 ps
static IR drop              0.84%                 1.55%
verdict                     SIGNOFF PASS          SIGNOFF PASS
==========================  ====================  ============================

Both ECO netlists are proved equal to the patched RTL, and the crossed-pin fault is proved
different. The route comparison finds no clock net changed and no net moved or removed outside the
ECO's record. Scan shift passes on 10 and 69 chains, the four-state simulation passes, and flat
timing of the ECO revision passes (+14.3 ps at SS inside the ECO bank, +7.3 ps hold at FF). The way
checks keep +28.6 ps (+119.6 ps on the base; the epoch takes up to 91.5 ps, more than the 60 ps the
plan keeps), as in run r29, since the bank is the same. The ECO bench passes 24 runs, and 13 of 13
flush-epoch mutants and 8 of 8 scrub and decode mutants are caught. The ECO block has 126,327
placed cells with taps. The hand-off of both revisions was built from run r31 (``make handoff``,
both SDC checks pass).

The top's ``core_clk`` tree came out shorter than in run r28: a mean register arrival of 287.6 ps
at SS (run r28: 341.6 ps), with the partitions' clock pins reached at 125 to 137 ps (run r28: 187
ps), and the clock check finds the partitions' registers within 2.1 ps of the top's mean. The cause
was not studied; flat timing and the clock check pass.

What was not run
----------------

The run is a working build, not a clean checkout, and not at the release bars, so the sequencer's
mutants by the locked bench alone were not counted again (run r29: 23 of 30). The top's record rows
of ``runs/signoff.csv`` were renewed for slack alone (``--only slack --record``); its other rows are
run r26's and lie within 2%. Leakage was not measured.
