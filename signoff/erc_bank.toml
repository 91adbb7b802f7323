include = "signoff/erc_bank.limits.toml"
design = "designs/erc_bank.json"

[files]
synth = "build/erc_bank/synth/synth.v"
def = "build/erc_bank/final/final.def"
gds = "build/erc_bank/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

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
