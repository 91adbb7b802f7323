Whole sign-off of the bank and the sequencer
============================================

We ran ``signoff run signoff/LEVEL.toml`` whole on both partitions, rebuilt from synthesis by
``make final-LEVEL gds-LEVEL views-LEVEL`` on commit ``5f9cbb0``, then once more with
``--record`` (commit ``abc6041`` holds the recorded figures in ``runs/signoff.csv``).

The first whole run of the bank failed rtl, structure, crossings, equiv, gatesim, power, ir,
parasitics, electrical and record. Its report named the causes::

    ERROR: Cannot add cell `\sram_clock_leaf_0' because a signal with the same name was already created
    fail SS: 8 of 16461 loaded nets have no or partial parasitics: sram_clock_leaf_0, ...
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1], ...

Fixes
-----

* The SRAM clock leaf buffers and their nets had the same name. The nets are now
  ``sram_clock_net_N``, which cleared every check that reads the final netlist and the eight
  unannotated nets.
* Every output port that a flop or gate drives straight gets a buffer after scan stitching, and
  placement and the final stage fail on a port without one.
* A hold cell on a slow SRAM write-data net broke its own slew limit (411 ps against 320). Design
  repair now runs again after the last hold repair, with hold repair padding only what that
  breaks.

=========== ======== ======== ======= ========== ============ =========
level       verdict  setup    hold    power      cell area    DRC
=========== ======== ======== ======= ========== ============ =========
erc_bank    PASS     +6.1 ps  +3.5 ps 33.6 mW    2,454.5 um2  0
erc_seq     PASS     +5.3 ps  +3.2 ps 14.1 mW    4,284.9 um2  0
=========== ======== ======== ======= ========== ============ =========

What is open
------------

The bank's SRAM write-data nets reach 400 to 490 ps of slew at the SRAM pins, beyond the
macro's Liberty tables (0.227 ns), so those SRAM timings are extrapolated; sign-off does not judge
it. These layouts were made before the merge with the top's flow changes of run r05, so the next
whole run on the merged flow must confirm the verdicts.
