# The top is fed at the chip's bumps over it, which signoff/power_sources.py lays onto the M9 straps
# of the routed top in ozieri_erc.sources.toml.
include = ["signoff/ozieri_erc.limits.toml", "signoff/ozieri_erc.$partitions.toml", "signoff/ozieri_erc.sources.toml"]
design = "designs/ozieri_erc.json"
patience = 3

# The partitions enter as their placed or routed views; -D partitions=rtl takes them as black boxes
# with the ports of their RTL, for an early run before their layout exists.
[vars]
partitions = "views"

[files]
synth = "build/ozieri_erc/synth/synth.v"
def = "build/ozieri_erc/final/final.def"
gds = "build/ozieri_erc/final/final.gds"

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

# RUNS OF THE SCRUB AND DECODE RULES
# The design's twelve runs fill sign-off's limit, so the two rules' runs are an extra bench.
[[extra_bench]]
top = "erc_tb"
files = ["tb/erc_tb_pkg.sv", "tb/erc_ref_model.sv", "tb/erc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=fix_scrub +seed=30", "+test=fix_decode +seed=31"]

# DIRECTED RUNS ON THE PATCHED BENCH
# The key match after a split command, fill ends with bit 6 set, a core reset under an update,
# lookups with eight hits, a STATUS read across the start of a core reset and a CTRL write cut by a
# fabric reset run on the copy of the bench in build/bench/grade_tb, which make grade-bench patches
# with their names.
[[extra_bench]]
top = "erc_tb"
files = ["build/bench/grade_tb/tb/erc_tb_pkg.sv", "build/bench/grade_tb/tb/erc_ref_model.sv",
         "build/bench/grade_tb/tb/erc_tb.sv"]
inc = ["build/bench/grade_tb/tb"]
plusargs = ["+test=split_keys +seed=41", "+test=fill_end +seed=42", "+test=reset_update +seed=43",
            "+test=full_sets +seed=44", "+test=status_core_reset +seed=45", "+test=ctrl_fabric_cut +seed=46"]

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
