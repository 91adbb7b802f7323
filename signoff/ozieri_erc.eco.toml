# The top is fed at the chip's bumps over it, which signoff/power_sources.py lays onto the M9 straps
# of the routed top in ozieri_erc.sources.toml. The ECO stage lists the spare flops that it took in
# $layout/eco/frozen.toml.
include = ["signoff/ozieri_erc.limits.toml", "signoff/ozieri_erc.sources.toml", "$layout/eco/frozen.toml"]
name = "ozieri_erc-eco"
design = "designs/ozieri_erc.eco.json"
patience = 3

# The flush-epoch revision of the top, patched on the routed base, with the patched bank's views
# and the base sequencer's; -D bank_report=FILE takes the bank's run from another folder.
[vars]
layout = "build/eco/ozieri_erc"
base = "build/ozieri_erc"
bank = "build/eco/erc_bank"
bank_report = "build/signoff/erc_bank.eco/report.json"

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

# EPOCH RUNS
# The design's twelve runs are the base revision's on the patched bench; these exercise the epoch and
# the scrub and decode rules, which the revision carries.
[[extra_bench]]
top = "erc_tb"
files = ["build/eco/tb/erc_tb_pkg.sv", "build/eco/tb/erc_ref_model.sv", "build/eco/tb/erc_tb.sv"]
inc = ["build/eco/tb"]
plusargs = ["+test=eco_registers +seed=20", "+test=eco_hit +seed=21", "+test=eco_stale +seed=22",
            "+test=eco_install +seed=23", "+test=eco_core_reset +seed=24", "+test=eco_fabric_reset +seed=25",
            "+test=eco_procedure +seed=26", "+test=eco_d11 +seed=27", "+test=eco_s4 +seed=28",
            "+test=eco_epoch_cut +seed=29", "+test=fix_scrub +seed=30", "+test=fix_decode +seed=31"]

# FROZEN
# Pins, pin order, outline and clock tree are the routed base's. The EPOCH flops take the places of
# spare flops, which hang on leaves of the core clock already, so the tree keeps its nets and sinks but
# for their names. Placement is not held: the ECO removes the banks' epoch tie cells and the old
# read-back gates, whose names follow synthesis, and fill is placed again round the new cells. Only the
# spare flops that the ECO took and their registers are exempt (the included frozen.toml), and every
# other spare flop stays held.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "flush-epoch ECO on the routed top: the EPOCH register joins the core registers on eight spare flops of the core clock and drives the banks' epoch pins"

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

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The resets assert asynchronously and carry a one-period bound in place of a budget. The tester
# drives scan and test controls with 40% of the period on each side, 444 ps in the functional mode.
# In shift mode the functional ports keep their absolute budgets, which the slow shift clock covers
# many times over.
[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.444]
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
from = ["u_ahb_slave.request_raised", "u_bridge_core.acknowledge"]
reason = "request and acknowledge levels of the bridge's handshake, each into a two-flop synchronizer"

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

# The fabric reset synchronizer's output lowers the bridge request from the pin's fall, so its
# asynchronous assertion reaches the core's request synchronizer.
[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "u_fabric_reset_sync.held"]
to = ["u_bridge_core.u_request_sync.meta"]
reason = "the fabric reset lowers the bridge request at once; the core takes the request only through its two-flop synchronizer"

# In shift the pins still reach the synchronizers' first stages as in the functional mode, now that
# scan_en is left free there and the search reaches them.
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
