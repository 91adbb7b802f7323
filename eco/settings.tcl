# ROUTING
# The top's core clock trunks run on M5 to M7. New wires beside them on those layers made the ECO's clock
# 18 ps later at SS (run r16), so the top's ECO nets are routed below them. The bank keeps its signal
# layers: its patch is on the hit path, and its clock moved less than 3 ps.
set eco_layers [dict get {erc_bank M2-M6 ozieri_erc M2-M4} $level]
