SRAM derates and the scan enable, timed on run r08
==================================================

Two constraint changes were judged on the routed layouts of run r08, unchanged, with
``signoff run --only timing``. The SRAM and register file views are now derated by the kit's own
corner ratios (late 1.56, early 0.66, setup check 1.50, derived under Memories in the
specification) in place of 0.90 and 1.10. Shift mode now holds ``test_mode`` alone by case
analysis and times ``scan_en`` with the scan ports' 40% of the 10 ns shift period outside, where
both had been held at 1 and the enable tree was timed in no mode.

======================  ===========  ===========  ===========  ===========
level, mode             setup SS     setup SS     hold FF      hold FF
                        before       after        before       after
======================  ===========  ===========  ===========  ===========
erc_bank func           +10.7        +10.7        +4.6         +4.6
erc_bank shift          +10.7        +10.7        +4.6         +4.6
erc_seq func            +16.1        +16.1        +8.3         +8.3
erc_seq shift           +16.1        +16.1        +8.3         +8.3
ozieri_erc func         +54.1        +54.1        +12.5        +12.5
ozieri_erc shift        +767.8       -3,605.1     +12.5        +12.5
======================  ===========  ===========  ===========  ===========

Slack is in ps. The partitions' worst paths stay on their link input ports. Shift mode now times
the functional paths as well, so it has as many endpoints as the functional mode (bank 14,302 to
17,274 in all, sequencer 20,220 to 25,105, top 20,928 to 25,416).

Macro paths
-----------

The worst paths through the macros, from a timer session on sign-off's own extraction:

===============================================  =========  =========
path                                             before     after
===============================================  =========  =========
bank SS setup, SRAM to way check slot register   +125.5     +25.2
bank SS setup, into an SRAM input (``ce_in``)    +365.2     +340.2
bank FF hold, SRAM to slot register              +186.2     +133.8
bank FF hold, into an SRAM input (``ce_in``)     +17.8      +17.8
sequencer SS setup, register file to desc_data   +813.2     +712.9
sequencer SS setup, into ``wdata_in``            +393.8     +368.8
sequencer FF hold, register file to desc_data    +188.4     +136.1
sequencer FF hold, into ``raddr_in``             +19.4      +19.4
===============================================  =========  =========

The bank's read path is ``g_way[5].u_sram.u_ram/rd_out[66]`` to
``u_check.g_entry[0].slot_q[153]``, with the SRAM's clock to output at 340 ps. The layout flow's
own extraction puts the same path (to ``slot_q[167]``) at +2.4 ps, so a rebuilt bank starts its
repair there. In that session the SRAM is clocked about 51 ps after the slot registers (214.6
against 163.3 ps at SS). The bank's slow view written again from the r08 database with the new
constraints differs from the old one only in the clock's minimum period, 1,214.8 ps to
1,247.6 ps. The top was judged on the views of run r08.

Scan enable
-----------

=======================  ===========  ===========  ===============================================
level                    setup SS     hold FF      worst endpoints (setup, hold)
=======================  ===========  ===========  ===============================================
erc_bank                 +5,427.5     +28.7        ``u_update_buffer.slots[0][81]/SE``,
                                                   ``u_check.g_entry[0].slot_q[181]/SE``
erc_seq                  +5,493.9     +34.6        ``desc_data[42]/SE``,
                                                   ``u_cmd_queue.u_fifo.g_entry[9].entry[94]/SE``
ozieri_erc, core chains  +4,939.0     +51.5        ``u_bank0`` (its ``scan_en`` pin),
                                                   ``u_beat_buffer3.g_entry[2].entry[21]/SE``
ozieri_erc, fabric       -3,605.1     not timed    ``u_ahb_slave.ahb_hrdata[2]/SE``
=======================  ===========  ===========  ===============================================

Slack is in ps, from a timer session on sign-off's extraction in shift mode; the top's fabric
figure is sign-off's own.

At the top, ``scan_en`` counts from ``core_clk``, and the 88 flops of the fabric chain are clocked
by ``fabric_clk``. The crossing bound of one core period then applies to the enable's 4,000 ps
tester budget::

    scan_en (in) -> input398 (BUFx12f) -> load_slew2136 ... load_slew2167 (BUFx3)
      -> u_ahb_slave.ahb_hrdata[2]$_DFFE_PP_/SE     arrival 4.778 ns, max_delay 1.25 ns, -3.6051 ns

All 88 miss at every corner (-3.28 ns at FF). Two ways out were tried and neither passes:

* A second input delay on ``fabric_clk`` with the cross-clock launches as false paths met
  timing (+5.39 ns setup, +0.21 ns hold into the fabric chain), but sign-off's constrained check
  then found the core-to-fabric crossing unbounded on those 88 flops and 4,400 of the other way,
  and its exception check found the false paths matching no path.
* Timing the two clocks as one in shift (the crossing exceptions in the functional mode alone)
  met the enable, but left the bridge's crossings short of hold: ``u_ahb_slave.request`` to
  ``u_bridge_core.u_request_sync.meta`` at -202.4 ps (SS) and -161.6 ps (FF).

A set_max_delay as long as the shift period would exceed the specification's 1.25 ns limit on
set_max_delay. The miss stands as an open item of the top's sign-off.

Not checked
-----------

Flat timing of the top, the whole sign-off of every level and a layout rebuilt under the new
derates were not run. The top was not timed on partition views written with the new derates.
