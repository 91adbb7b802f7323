# ROUTING
# A fix on a taped-out base routes its nets below the supply straps, the top's M7 bands and most of the
# clock trunks, so that only the masks of M1 to M4 and their vias are cut again.
set fix_layers M2-M4
