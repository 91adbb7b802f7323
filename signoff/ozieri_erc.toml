include = "signoff/ozieri_erc.limits.toml"
design = "designs/ozieri_erc.json"
patience = 3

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

[[macro]]
name = "erc_bank"
lef = "build/erc_bank/views/erc_bank.lef"
gds = "build/erc_bank/final/final.gds"
lib = { slow = "build/erc_bank/views/erc_bank_slow.lib", fast = "build/erc_bank/views/erc_bank_fast.lib", typical = "build/erc_bank/views/erc_bank_typical.lib" }
report = "build/signoff/erc_bank/report.json"

[[macro]]
name = "erc_seq"
lef = "build/erc_seq/views/erc_seq.lef"
gds = "build/erc_seq/final/final.gds"
lib = { slow = "build/erc_seq/views/erc_seq_slow.lib", fast = "build/erc_seq/views/erc_seq_fast.lib", typical = "build/erc_seq/views/erc_seq_typical.lib" }
report = "build/signoff/erc_seq/report.json"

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
