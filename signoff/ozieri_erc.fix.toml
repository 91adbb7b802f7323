include = ["signoff/ozieri_erc.limits.toml", "signoff/ozieri_erc.sources.toml"]
name = "ozieri_erc-fix"
design = "designs/ozieri_erc.fix.json"
patience = 3

# The fixed base of the top, a metal fix on release 1.1's routed top, with the fixed bank's views and
# the base sequencer's; -D bank_report=FILE takes the bank's run from another folder.
[vars]
layout = "build/fix/ozieri_erc"
base = "build/ozieri_erc"
bank = "build/fix/erc_bank"
bank_report = "build/signoff/erc_bank.fix/report.json"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

[[macro]]
name = "erc_bank"
lef = "$bank/views/erc_bank.lef"
gds = "$bank/final/final.gds"
lib = { slow = "$bank/views/erc_bank_slow.lib", fast = "$bank/views/erc_bank_fast.lib", typical = "$bank/views/erc_bank_typical.lib" }
report = "$bank_report"

[[macro]]
name = "erc_seq"
lef = "build/erc_seq/views/erc_seq.lef"
gds = "build/erc_seq/final/final.gds"
lib = { slow = "build/erc_seq/views/erc_seq_slow.lib", fast = "build/erc_seq/views/erc_seq_fast.lib", typical = "build/erc_seq/views/erc_seq_typical.lib" }
report = "build/signoff/erc_seq/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ozieri_erc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ozieri_erc.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# FIX RUNS
# The design's twelve runs are the base revision's on the fixed bench; these exercise the two fixes.
[[extra_bench]]
top = "erc_tb"
files = ["build/fix/tb/erc_tb_pkg.sv", "build/fix/tb/erc_ref_model.sv", "build/fix/tb/erc_tb.sv"]
inc = ["build/fix/tb"]
plusargs = ["+test=fix_scrub +seed=30", "+test=fix_decode +seed=31"]

# FROZEN
# A metal-only fix: every cell, fill included, stays where release 1.1 placed it. The fix's nets are routed
# on M2 to M4 and reach spare pins on M1, so the masks of M1 to M4 and of V1 to V3 are cut again, and
# every layer above them is held here.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only fix of release 1.1 on spare cells: a transfer to a word that the register map does not name gets the error response"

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

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The resets assert asynchronously and carry a one-period bound in place of a budget. The tester
# drives scan and test controls with 40% of the period on each side. In shift mode the functional
# ports keep their absolute budgets, which the slow shift clock covers many times over.
[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"


# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "A transfer starts on htrans[1]; NONSEQ and SEQ are served alike (interface specification, AHB-Lite)"

# CLOCK CROSSINGS AND RESETS
# Core and fabric clocks are asynchronous; the bridge carries a request and an acknowledge level, each
# held until the other side answers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_bridge_core.acknowledge", "u_core_state.core_ready"]
reason = "request and acknowledge levels of the bridge's handshake, and the core-ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_data", "u_ahb_slave.request_write", "u_ahb_slave.request_word"]
reason = "request words held in the fabric domain until acknowledged, taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_error", "u_bridge_core.response_data"]
reason = "response words held in the core domain until the next request, taken in the fabric domain on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
reason = "core reset: asynchronous assertion, two-flop release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.held", "u_fabric_reset_sync.meta"]
reason = "fabric reset: asynchronous assertion, two-flop release"

# In shift the pins still reach the synchronizers' first stages, now that scan_en is left free there.
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
reason = "core reset in shift: asynchronous assertion, two-flop release"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.held", "u_fabric_reset_sync.meta"]
reason = "fabric reset in shift: asynchronous assertion, two-flop release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset_stage.stages", "u_fabric_reset_stage.stages"]
reason = "the pin reset reaches the first reset stage only through the synchronizer's scan bypass, which test_mode selects; test_mode is 0 in the functional mode"
