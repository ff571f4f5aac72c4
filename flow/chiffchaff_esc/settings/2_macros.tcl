# Partition instances, their corner of the die and orientation. Mirrored partitions keep the
# spine side against the spine and the channel side against the die edge.
set partitions {
    u_codec0 south east R0
    u_codec1 south west MY
    u_codec2 north east R0
    u_codec3 north west MY
}
set partition_pin_layer M4
set partition_halo 1.0
set shortest_row 14.0
