# ROUTING
# New wires beside the top's held clock wires made the ECO's clock 18 ps later at SS (run r16). The
# top's ECO nets therefore run on M2 to M6 (the banks' epoch pins lie on M6, M7 keeps its bands) and
# the global route leaves them no room in the tiles that a clock wire crosses on M4 to M6. The bank
# keeps its signal layers, since its patch is on the hit path and its clock moved less than 3 ps.
set eco_layers       [dict get {erc_bank M2-M6 ozieri_erc M2-M6} $level]
set eco_clock_layers [dict get {erc_bank {} ozieri_erc {M4 M5 M6}} $level]
