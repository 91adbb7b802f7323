# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
lassign [strap_offset] m6_offset m6_first
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with $m6_first
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset \
  -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $strap_pitch -offset $m6_offset \
  -spacing [expr {$strap_pitch / 2.0 - $m6_strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The lane queues' supply pins are M4 rails across the macro. With the core grid's straps, each rail
# of a lane queue reached M6 through one or two M5 straps, and the lane queue's current crowded into
# them (1.62% of VDD at the west lane, run r12). The macro grid lays its own M5 straps over the lane
# queue, each rail every macro_m5_pitch, joined to the M4 rails below and the M6 straps above.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -pitch $macro_m5_pitch -offset $macro_m5_offset \
  -spacing [expr {$macro_m5_pitch / 2.0 - $m5_strap_width}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
