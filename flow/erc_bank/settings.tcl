# FLOORPLAN
set target_utilization 0.50
# Standard-cell area at placement, taps included: the specification's 2,469 um2 of the frozen bank,
# which gives its outline of 347 rows (181.764 x 93.69 um). Run r25 placed 2,509 um2 with the spare
# groups' strong buffers, 0.8 rows above that height and so within the layout check's row; 348 rows
# would pass the specification's 17,030 um2.
set placed_cell_area   2469.0
set macro_master       fakeram_256x128
set macro_halo         1.0
set pin_channel        12.0
set least_band         8.0

# PINS
set south_pins  {lookup_valid lookup_data* lookup_credit}
set south_layer M5
# The banks stand mirrored in y at the top, where the M4 and M6 track grids (offsets 12 and 16 nm) can't
# both meet a mirrored pin row. The way macro at the east edge blocks M4, so that edge keeps to M6.
set east_layers {M6}
# Pins two tracks apart left the router's escapes from neighbouring pins shorted at the die edge.
set pin_tracks   3
set south_spread 2.0
set east_spread  2.1
set south_clearance 0.06
set east_clearance  0.2

# POWER
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# PLACEMENT
set place_density  0.62
set signal_layers  M2-M6
# The router holds to this range the clock nets that reach no register, clock gate or macro: the trunks,
# but for those into clock gates. They keep to the layers of the trunk rule, and the leaves take the
# signal layers.
set clock_layers   M5-M6
set layer_adjustment 0.25
# Input ports leave a window of about 20 ps between setup and hold. Hold repair keeps this margin of
# setup too, since in run r10 it left an input port 0.2 ps short at sign-off. At 5 ps, run r12 still
# left the south lookup ports 1.8 ps short, whose registers the placer draws 60 um from their pins.
set setup_margin   10

# SPARE CELLS
# Enough groups for every point of the standard-cell area to lie within 50 um of one
set spare_groups 8

# SCAN
set scan_chains      {core_clk BANK_CHAINS 0}
set scan_exclude     {}
set sync_first_stage {}
set max_chain_length 400
set scan_band        10.0

# Flow against sign-off on the r08 layouts: extraction cost 3.6 ps of hold at the input ports, once the
# constraints are read on the routes.
set hold_margin      5
