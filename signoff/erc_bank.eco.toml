# The partition is fed only at the top's M6-M7 via stacks on its strap pins. signoff/power_sources.py
# takes them from the routed top into erc_bank.sources.toml.
include = ["signoff/erc_bank.limits.toml", "signoff/erc_bank.sources.toml"]
name = "erc_bank-eco"
design = "designs/erc_bank.eco.json"

# The flush-epoch revision of the bank, patched on the routed base; -D layout=FOLDER judges a copy of it
[vars]
layout = "build/eco/erc_bank"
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

# EPOCH RUNS
# The design's twelve runs are the base revision's on the patched bench; these exercise the epoch and
# the scrub and decode rules, which the revision carries.
[[extra_bench]]
top = "erc_tb"
files = ["build/eco/rtl/common/erc_sync.sv", "build/eco/rtl/common/erc_reset_sync.sv",
         "build/eco/rtl/common/erc_sram_lane.sv", "build/eco/rtl/seq/erc_seq_beat_queue.sv",
         "build/eco/rtl/seq/erc_seq_cmd_queue.sv", "build/eco/rtl/seq/erc_seq_desc_queue.sv",
         "build/eco/rtl/seq/erc_seq_fifo.sv", "build/eco/rtl/seq/erc_seq_fill_table.sv",
         "build/eco/rtl/seq/erc_seq_trim.sv", "build/eco/rtl/seq/erc_seq_trim_unit.sv", "build/eco/rtl/seq/erc_seq.sv",
         "build/eco/rtl/top/erc_ahb_slave.sv", "build/eco/rtl/top/erc_backend_port.sv",
         "build/eco/rtl/top/erc_beat_buffer.sv", "build/eco/rtl/top/erc_bridge_core.sv",
         "build/eco/rtl/top/erc_cmd_port.sv", "build/eco/rtl/top/erc_counters.sv",
         "build/eco/rtl/top/erc_credit_counter.sv", "build/eco/rtl/top/erc_desc_port.sv",
         "build/eco/rtl/top/erc_merge.sv", "build/eco/rtl/top/erc_order_queue.sv", "build/eco/rtl/top/erc_regs.sv",
         "build/eco/rtl/top/erc_steer.sv", "build/eco/rtl/ozieri_erc.sv",
         "build/eco/tb/erc_tb_pkg.sv", "build/eco/tb/erc_ref_model.sv", "build/eco/tb/erc_tb.sv"]
inc = ["build/eco/tb"]
plusargs = ["+test=eco_registers +seed=20", "+test=eco_hit +seed=21", "+test=eco_stale +seed=22",
            "+test=eco_install +seed=23", "+test=eco_core_reset +seed=24", "+test=eco_fabric_reset +seed=25",
            "+test=eco_procedure +seed=26", "+test=eco_d11 +seed=27", "+test=eco_s4 +seed=28",
            "+test=eco_epoch_cut +seed=29", "+test=fix_scrub +seed=30", "+test=fix_decode +seed=31"]

# FROZEN
# Pins, pin order, outline and clock tree are the routed base's. Placement is not held: the ECO removes
# the gates of the old hit, whose names follow synthesis, and fill is placed again round the new cells.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "flush-epoch ECO on the routed bank: the epoch compare of each way joins the hit qualification"

# DISTURBANCE
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# PORT BUDGETS
# Every partition port is registered next to its pin, so the partition keeps 200 ps of the usable
# 1,071 ps. The other 871 ps include the far partition's own 200 ps, which leaves 671 ps of top wire
# on a link between two partitions. Scan ports follow the tester's share of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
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
input_ns = [0.02, 0.871]
output_ns = [0.0, 0.871]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 9.76]
output_ns = [0.0, 9.76]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
