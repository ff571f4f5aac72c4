# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps up and M6 straps across. The M6 straps are the
# block's supply pins, which the top reaches from above.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args $m5_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}[strap_args $m6_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# Denser M5 straps cross the SRAMs' M4 supply bars, and meet the core's M6 straps. The grid's
# halo stays inside the rows' halo, so the core straps still reach the first rail beside a bank.
define_pdn_grid -name sram -macro -cells [list $bank_master $table_master] -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 {*}[strap_args $sram_m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BLOCK SUPPLY PINS
# The router makes supply pins only where straps meet the die edge. The top lands its vias all
# over the block, so each M6 strap becomes a pin over its whole length.
strap_pins M6

report_summary
