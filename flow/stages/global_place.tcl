# FIRST PLACEMENT
seed_units $unit_seeds
global_placement -skip_initial_place -density $place_density {*}$place_flags

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_strip $build_dir/scan_chains.txt $scan_partitions $lockup_master

# TIMED PLACEMENT
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $place_density {*}$place_flags

report_units $unit_seeds
report_summary
