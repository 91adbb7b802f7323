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
# A metal-only fix: every cell, fill included, stays where release 1.1 placed it. The new nets are routed
# on M2 to M4, and a touched net with wires on M5 or M6 keeps them, with only the stubs to its lost pins
# cut and a branch routed to its new pins, so V4 and above stay as they were.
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

# PORT BUDGETS
# Every partition port is registered next to its pin, so the partition keeps 150 ps of the usable
# 1,210 ps and the rest is the top's wire. Scan ports follow the tester's share of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 1.06]
output_ns = [0.0, 1.06]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 9.81]
output_ns = [0.0, 9.81]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
