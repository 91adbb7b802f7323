[[macro]]
name = "erc_bank"

[[macro]]
name = "erc_seq"
