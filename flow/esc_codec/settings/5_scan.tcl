set scan_chains 8
set scan_enable scan_en
# Chains are cut into strips of about this height, walked east and west in turn
set scan_strip 5.0
set scan_partitions {}
set lockup_master {}
