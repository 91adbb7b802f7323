First synthesis and the ways per set
====================================

We synthesized every level at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT
cells and the SRAM views derated by 10%, using ``make synth-LEVEL`` on the RTL of commit
``869173d`` and its successors up to ``66b44ef``. The figures are synthesis's own layout
estimate.

========== ======= ========= ======= ============ ===============
level      cells   registers SLVT    slack (ps)   planned cells
========== ======= ========= ======= ============ ===============
erc_bank   12,202  2,972     3.6%    +2.3         22,000
erc_seq    24,899  4,885     14.3%   +9.4         18,000
ozieri_erc 13,712  5,238     2.0%    +12.2        11,000
========== ======= ========= ======= ============ ===============

Decision on ways per set
------------------------

The plan sets ``WAYS`` between 6 and 8 to come nearest 22,000 cells a bank. At 8 ways the
bank has 12,202 cells, and fewer ways only move it further away, so ``WAYS`` stays at 8 and
the bank carries its eight macros. The bank's outline is then set by its macros and by the
50% utilization target on the smaller cell area, not by the planned cell count.

The sequencer is 38% over its estimate. Most of it is the fill table (about 12,200 cells:
the 64-bit key compares of 24 entries and about 2,000 flops) and the trim stage's start-order
comparators. Its outline follows the measured area at 54%.

What was not checked
--------------------

These are estimates before placement. Timing at placement and after routing is in later
records.
