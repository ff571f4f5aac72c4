# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps where the top has rows: spine, row channel and edge strips. M7
# straps cross the whole die, partitions included, and M8 and M9 carry the supply from the
# bumps above.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_args $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_args $m7_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[strap_args $m8_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[strap_args $m9_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITIONS
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# DIE SUPPLY PINS
# The bumps land on the M9 straps, so these are the die's supply pins over their whole length.
strap_pins M9

report_summary
