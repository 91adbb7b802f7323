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
