# FLOORPLAN
set target_utilization 0.54
# Placed over synthesized cell area of the frozen netlist (run r10: 4,255 to 4,272 um2 on three widths),
# for scan, repair, taps and the tree
set area_growth        [expr {4260.0 / 3602.7}]
# The sequencer column's height, 156.6 um, an even number of rows
set column_rows        580
set macro_master       fakeregfile_128x64
set macro_halo         1.0
set lane_channel       10.0

# PINS
set south_pins  {desc_valid* desc_data* desc_credit}
set south_layer M5
set east_layers {M4 M6}
# Pins two tracks apart left the router's escapes from neighbouring pins shorted at the die edge. At
# three, the M6 straps take a share of the east edge's slots, so that edge gets the longer span.
set pin_tracks   3
set south_spread 1.7
set east_spread  3.6
set south_clearance 0.06
set east_clearance  0.25

# POWER
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# SCAN
set scan_chains      {core_clk SEQ_CHAINS 0}
set scan_exclude     {}
set sync_first_stage {}
set max_chain_length 400
set scan_band        10.0

# PLACEMENT
set place_density    0.65
set signal_layers    M2-M6
set clock_layers     M4-M6
set layer_adjustment 0.25
# Input ports leave a window of about 20 ps between setup and hold. Hold repair keeps this margin of
# setup too, since in run r10 it left an input port 0.2 ps short at sign-off.
set setup_margin   5

# Flow against sign-off on the r08 layouts: extraction and the timers cost 2.2 ps of hold at the inputs,
# once the constraints are read on the routes.
set hold_margin      4
