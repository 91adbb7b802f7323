include = ["signoff/erc_bank.limits.toml", "signoff/erc_bank.sources.toml"]
name = "erc_bank-fix"
design = "designs/erc_bank.fix.json"

# The fixed base of the bank, a metal fix on release 1.1's routed bank; -D layout=FOLDER judges a copy of it
[vars]
layout = "build/fix/erc_bank"
base = "build/erc_bank"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The bench is the top's, so the other partition's macro needs its model too
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/erc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_bank.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# FIX RUNS
# The design's twelve runs are the base revision's on the fixed bench; these exercise the two fixes.
[[extra_bench]]
top = "erc_tb"
files = ["build/fix/rtl/common/erc_sync.sv", "build/fix/rtl/common/erc_reset_sync.sv",
         "build/fix/rtl/common/erc_sram_lane.sv", "build/fix/rtl/seq/erc_seq_beat_queue.sv",
         "build/fix/rtl/seq/erc_seq_cmd_queue.sv", "build/fix/rtl/seq/erc_seq_desc_queue.sv",
         "build/fix/rtl/seq/erc_seq_fifo.sv", "build/fix/rtl/seq/erc_seq_fill_table.sv",
         "build/fix/rtl/seq/erc_seq_trim.sv", "build/fix/rtl/seq/erc_seq_trim_unit.sv", "build/fix/rtl/seq/erc_seq.sv",
         "build/fix/rtl/top/erc_ahb_slave.sv", "build/fix/rtl/top/erc_backend_port.sv",
         "build/fix/rtl/top/erc_beat_buffer.sv", "build/fix/rtl/top/erc_bridge_core.sv",
         "build/fix/rtl/top/erc_cmd_port.sv", "build/fix/rtl/top/erc_counters.sv",
         "build/fix/rtl/top/erc_credit_counter.sv", "build/fix/rtl/top/erc_desc_port.sv",
         "build/fix/rtl/top/erc_merge.sv", "build/fix/rtl/top/erc_order_queue.sv", "build/fix/rtl/top/erc_regs.sv",
         "build/fix/rtl/top/erc_steer.sv", "build/fix/rtl/ozieri_erc.sv",
         "build/fix/tb/erc_tb_pkg.sv", "build/fix/tb/erc_ref_model.sv", "build/fix/tb/erc_tb.sv"]
inc = ["build/fix/tb"]
plusargs = ["+test=fix_scrub +seed=30", "+test=fix_decode +seed=31"]

# FROZEN
# A metal-only fix: every cell, fill included, stays where release 1.1 placed it. The fix's nets are routed
# on M2 to M4 and reach spare pins on M1, so the masks of M1 to M4 and of V1 to V3 are cut again, and
# every layer above them is held here.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6"]
reason = "metal-only fix of release 1.1 on spare cells: every update also writes the free ways of its set (bad-parity scrub)"

# DISTURBANCE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
