# ROUTING
# New wires on the tracks beside the held clock wires made the ECO's clock late (run r18: +11.0 ps at
# the top, +4.9 ps in the bank, at SS), so on M4 to M6, where the trunks run, the track beside each
# clock wire is obstructed wherever it is free. The top's ECO nets run on M2 to M6 (the banks' epoch
# pins lie on M6, M7 keeps its bands), and the bank's on its signal layers.
set eco_layers       [dict get {erc_bank M2-M6 ozieri_erc M2-M6} $level]
set eco_clock_layers [dict get {erc_bank {M4 M5 M6} ozieri_erc {M4 M5 M6}} $level]
