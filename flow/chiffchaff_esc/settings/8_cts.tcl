# The partitions' clock pins are sinks whose insertion delay comes from their timing views, so
# the top's registers are balanced against the partitions' own registers.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 30
