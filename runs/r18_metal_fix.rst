r18: metal fix of release 1.1 and the ECO on the fixed base
============================================================

Working build of release 1.2. The bank and top of release 1.1 were fixed in metal alone
(``fix/fix.tcl``), the sequencer kept, and the flush-epoch revision laid again on the fixed base.
Every level was signed off with ``--record``, so that the release run (r19) compares against these
figures.

Start
-----

The release-1.1 layouts rebuilt in the working build equal run r17's: the final DEF of each level
has the same MD5 as r17's, and the digests in ``fix/start/`` were written from r17's DEFs. Each fix
stage writes the database it reads as DEF and checks it against the digest first::

  def_digest: PASS build/fix/erc_bank/fix/start.def is the layout of erc_bank/final/final.def of
    run r17, release 1.1 (6 VIAS, 1 NONDEFAULTRULES, 37058 COMPONENTS, 344 PINS, 2 SPECIALNETS, 17525 NETS)

``make test-fix-start`` moves the bank's first logic cell one site in a copy and the check names it::

  COMPONENTS: cell _14120_ differs from the release, now '- _14120_ INVx8_ASAP7_75t_SL + PLACED ( 102492 5940 ) N'

Spares used and cells reused
----------------------------

Bank (``build/fix/erc_bank/fix/spares_used.txt``), for each way W: a NAND2 (role ``scrub_W``) of the
old enable's low net and ``update_free[W]``'s low output, an INV beside it (``scrub_low_W``), and a
BUF by the SRAM pins (``scrub_drive_W``). The BUF drives the inverter that already fed the write
term's AO21 (``_14230_`` for way 0) and the enable term's AOI21 (``_14269_``), both reused.

========  ===================================  =========================================
Way       NAND2, INV, BUF                      Reused cells (inverter, AOI21)
========  ===================================  =========================================
0         spare_nand2_8, inv_9, buf_5          _14230_, _14269_
1         spare_nand2_6, inv_4, buf_4          _14466_, _14468_
2         spare_nand2_22, inv_23, buf_14       _14477_, _14479_
3         spare_nand2_23, inv_20, buf_15       _14485_, _14487_
4         spare_nand2_1, inv_0, buf_12         _14494_, _14496_
5         spare_nand2_2, inv_3, buf_13         _14502_, _14504_
6         spare_nand2_0, inv_2, buf_1          _14510_, _14512_
7         spare_nand2_3, inv_1, buf_0          _14519_, _14521_
========  ===================================  =========================================

Top (``fix/ozieri_erc.patch``): 15 spares decode the registered word (``request_word``, its low
outputs ``u_ahb_slave._072_`` to ``_081_`` and the inverters after them) and OR it into
``misaligned``: spare_nand2_15 (words 8 and 9), nand2_12 (6, 7), nor2_15, nor2_12 (4, 5), nand2_14
(any of words 4 to 9 set), nor2_13 and oai21_6 (words 13 to 15), nor2_14, nor2_37 and nand2_37
(word 3), nand2_36, nor2_36 and inv_36 (unmapped), nor2_38 and inv_39 (refused and its low). The
three data-phase gates that read ``misaligned`` (``u_ahb_slave._247_``, ``_263_``, ``_405_``) take
the refusal instead; ``misaligned``'s own hold term keeps the register. No spare flop is used.

A first bank patch put the NAND2 between its inputs and left ``update_free[5]``'s weak scan flop
230.7 ps of slew (limit 200), and a second put the INV by the SRAM pins and left the NAND2 206 ps on
the long wire. The gate and inverter now stand by the register, and a BUF repeats the long wire.

Nets routed again and masks
---------------------------

========  ============================  ======================  ==========================
Level     Nets routed again             New and patched nets     Masks cut again
          (sign-off / script)
========  ============================  ======================  ==========================
bank      46 / 46                       24 new, 22 patched       M1 to M6, V1 to V5
top       33 / 33                       15 new, 18 patched       M1 to M4, V1 to V3
========  ============================  ======================  ==========================

The patched nets are the old enables, ``update_free``'s outputs, the six tie nets whose spares
were taken (``spare_low_0``, 1, 2, 5, 6, 7 in the bank, 3 and 9 at the top) and the rewired pins'
nets. Sign-off's count and the script's agree, since the held route freed no net. The route
comparison (``make fix-route-check-LEVEL``) finds no clock net and no other net changed.

The top's frozen check holds V4 to M9 unchanged. In the bank, 10 of the patched nets ran on M5 or
M6 in release 1.1, and the held route lays a touched net again whole on M2 to M4, so V4, M5, V5
and M6 change too (the frozen check with those layers held failed on them, for example ``_02760_
(VIA45 gone from 25.02 26.604)``). The bank's fix therefore cuts every signal mask. A route that
keeps a touched net's wires and adds only the new branch would hold them; it is not built.

Timing, power and clock
-----------------------

Sign-off, release 1.1 (r17) against the fixed base (r18):

==========  ===================  ===================  =================  ================
Level       Setup SS (ps)        Hold (ps)            Power (mW)         IR VDD / VSS
==========  ===================  ===================  =================  ================
bank        +3.8 / +4.5          +8.1 / +8.1          33.72 / 33.72      0.78% / 0.74%
top         +94.5 / +93.3        +11.6 / +11.6        152.29 / 152.32    1.27% / 1.40%
==========  ===================  ===================  =================  ================

The IR drop is unchanged to 0.01%. The patch paths keep at least +88 ps of setup at SS with the
macro derates and +31 ps of hold at FF in the flow (``fix/LEVEL/reports/fix_routed.rpt``).
Clock arrivals at every register clock pin (``make fix-clock-shift-LEVEL``): bank median +0.01 ps at
SS and FF, largest 0.11 ps; top median 0.00 ps, largest 0.26 ps.

The ECO on the fixed base
-------------------------

The flush-epoch patch now applies to the fixed RTL (it also names 0x00C in the decode), and the
ECO scripts lay it on the fixed base's databases. Its eight EPOCH flops take spare flops of
``core_clk`` (``spare_sdff_0``, 1, 10, 11, 14, 15, 16 and 18, renamed to the registers), so no clock
net is routed again: the route comparison against the fixed base finds no clock net and no other net
changed outside the routed and freed lists (bank 174 new, 149 patched, 28 freed; top 295 new, 183
patched, 87 freed). The spares of the fix that the ECO leaves without loads go with the dead logic
(the top's refusal gates, which the ECO's own decode replaces).

Four faults were met and fixed on the way:

* The top's ECO nets were first routed on M2 to M4 alone, below the trunks, and the global route
  stopped (``GRT-0029 Pin u_bank0/cfg_epoch[0] does not have geometries below the max routing layer
  (M4)``): the banks' epoch pins lie on M6.
* A clock-wire area that ran to the die's edge stopped the global route (``GRT-0067``); areas are
  now clipped to the die.
* One round of repair left misses that its own routes made: hold -25.9 ps at FF at the top, on an
  SI path that the ECO left alone, and seven slew misses up to 256 ps in the bank. Repair now keeps
  10% of slew and load in hand and runs up to four rounds, later rounds freeing only the nets of
  hold misses. Freeing the whole design in later rounds instead resized 260 cells of the bank and
  left -17.6 ps of setup, and was dropped.
* After the spare flops were renamed, the repair's list of touched nets took them for new cells
  and routed their clock leaves again; a renamed flop now counts under its new name.

The top's clock still arrives later than the fixed base's (``make eco-clock-shift-ozieri_erc``):

=====================================================  ==================  ==================
Attempt                                                Median shift, SS    Median shift, FF
=====================================================  ==================  ==================
release 1.1 (run r16), all layers                      +18.0 ps            +12.3 ps
M2 to M6, M5 and M6 at a tenth of their room           +13.2 ps            +8.0 ps
no room in the tiles of clock wires on M4 to M6        +13.2 ps            +9.0 ps
obstructed tracks beside the trunks                    no route            1,641 violations
final (tiles kept clear, four repair rounds)           +11.0 ps            +6.7 ps
=====================================================  ==================  ==================

The shift starts at the first stage (``clkbuf_1_0_0_core_clk``'s input slew 62.1 to 73.0 ps at SS)
and grows down the tree. New wires still run on the tracks next to the held trunks on M6 (about
420 um at one pitch), which neither the trunks' rule on the routed nets nor the global route's
tiles keep clear. The shift stands open in ``signoff/pending`` (``eco_clock_shift``), with the
input hold credit that follows from it: flat timing finds ``u_bank2``'s earliest link input 19.9 ps
after its mean clock at FF against the 20 ps that the bank's constraints claim
(``eco_input_credit``), while flat hold at those inputs is +11.8 ps. In the ECO revision 16
link-input endpoints are more optimistic alone than flat, by up to 3.5 ps
(``u_bank2/lookup_data_q[37]``, flat +15.6 ps); in the fixed base none is. The ECO bank's own clock
moved +4.9 ps at SS and +3.6 ps at FF (reported, no limit).
