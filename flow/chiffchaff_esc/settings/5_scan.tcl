set scan_chains 8
set scan_enable scan_en
# Chains are cut into strips of about this height, walked east and west in turn
set scan_strip 5.0
# Flops of one clock gate stay together within a strip (the spine's FIFO entries interleave).
set scan_clock_groups 1
# After the spine's own flops, chain k runs through chain k of each partition in this order,
# with a lockup latch in front of each partition.
set scan_partitions {u_codec0 u_codec1 u_codec2 u_codec3}
set lockup_master DLLx1_ASAP7_75t_R
