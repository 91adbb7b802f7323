include = "signoff/erc_seq.limits.toml"
design = "designs/erc_seq.json"

[files]
synth = "build/erc_seq/synth/synth.v"
def = "build/erc_seq/final/final.def"
gds = "build/erc_seq/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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
