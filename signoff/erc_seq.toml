# The partition is fed only at the top's M6-M7 via stacks on its strap pins. signoff/power_sources.py
# takes them from the routed top into erc_seq.sources.toml.
include = ["signoff/erc_seq.limits.toml", "signoff/erc_seq.sources.toml"]
design = "designs/erc_seq.json"

# The built level; -D layout=FOLDER judges a copy of it
[vars]
layout = "build/erc_seq"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench is the top's, so the other partition's macro needs its model too
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/erc_seq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_seq.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# RUNS OF THE SCRUB AND DECODE RULES
# The design's twelve runs fill sign-off's limit, so the two rules' runs are an extra bench.
[[extra_bench]]
top = "erc_tb"
files = ["rtl/common/erc_sync.sv", "rtl/common/erc_reset_sync.sv", "rtl/common/erc_sram_way.sv",
         "rtl/bank/erc_bank_beat.sv", "rtl/bank/erc_bank_check.sv", "rtl/bank/erc_bank_control.sv",
         "rtl/bank/erc_bank_fifo.sv", "rtl/bank/erc_bank_rank.sv", "rtl/bank/erc_bank_scatter.sv",
         "rtl/bank/erc_bank_way_check.sv", "rtl/bank/erc_bank.sv", "rtl/top/erc_ahb_slave.sv",
         "rtl/top/erc_backend_port.sv", "rtl/top/erc_beat_buffer.sv", "rtl/top/erc_bridge_core.sv",
         "rtl/top/erc_cmd_port.sv", "rtl/top/erc_counters.sv", "rtl/top/erc_credit_counter.sv",
         "rtl/top/erc_desc_port.sv", "rtl/top/erc_merge.sv", "rtl/top/erc_order_queue.sv",
         "rtl/top/erc_regs.sv", "rtl/top/erc_steer.sv", "rtl/ozieri_erc.sv", "tb/erc_tb_pkg.sv",
         "tb/erc_ref_model.sv", "tb/erc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=fix_scrub +seed=30", "+test=fix_decode +seed=31"]

# FORWARDING OF THE LAST CYCLE'S ALLOCATIONS
# The sequencer alone, with updates and command key matches in the cycles just after an allocation,
# which the top's runs seldom reach.
[[extra_bench]]
top = "erc_seq_forward_tb"
files = ["tests/bench/erc_seq_forward_tb.sv"]
plusargs = ["+test=forward", "+test=error_pairs"]

# DIRECTED RUNS ON THE PATCHED BENCH
# The key match after a split command, fill ends with bit 6 set, a core reset under an update,
# lookups with eight hits, a STATUS read across the start of a core reset and a CTRL write cut by a
# fabric reset run on the copy of the bench in build/bench/grade_tb, which make grade-bench patches
# with their names.
[[extra_bench]]
top = "erc_tb"
files = ["rtl/common/erc_sync.sv", "rtl/common/erc_reset_sync.sv", "rtl/common/erc_sram_way.sv",
         "rtl/bank/erc_bank_beat.sv", "rtl/bank/erc_bank_check.sv", "rtl/bank/erc_bank_control.sv",
         "rtl/bank/erc_bank_fifo.sv", "rtl/bank/erc_bank_rank.sv", "rtl/bank/erc_bank_scatter.sv",
         "rtl/bank/erc_bank_way_check.sv", "rtl/bank/erc_bank.sv", "rtl/top/erc_ahb_slave.sv",
         "rtl/top/erc_backend_port.sv", "rtl/top/erc_beat_buffer.sv", "rtl/top/erc_bridge_core.sv",
         "rtl/top/erc_cmd_port.sv", "rtl/top/erc_counters.sv", "rtl/top/erc_credit_counter.sv",
         "rtl/top/erc_desc_port.sv", "rtl/top/erc_merge.sv", "rtl/top/erc_order_queue.sv",
         "rtl/top/erc_regs.sv", "rtl/top/erc_steer.sv", "rtl/ozieri_erc.sv",
         "build/bench/grade_tb/tb/erc_tb_pkg.sv", "build/bench/grade_tb/tb/erc_ref_model.sv",
         "build/bench/grade_tb/tb/erc_tb.sv"]
inc = ["build/bench/grade_tb/tb"]
plusargs = ["+test=split_keys +seed=41", "+test=fill_end +seed=42", "+test=reset_update +seed=43",
            "+test=full_sets +seed=44", "+test=status_core_reset +seed=45", "+test=ctrl_fabric_cut +seed=46"]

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
