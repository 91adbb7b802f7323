# FLOORPLAN
set target_utilization 0.54
# Scan, repair, the tree and hold buffers took the cell area 22% over the netlist on the first route.
set area_growth        1.25
set aspect_ratio       [expr {118.0 / 45.0}]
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
set setup_margin   5

# CLOCK TREE AND REPAIR
# Sign-off found a scan input 6 ps short of hold at the fast corner where the flow's own timing had
# 0.6 ps in hand, so repair keeps 8 ps.
set hold_margin      8
