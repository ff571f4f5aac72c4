set partition_master esc_codec
# Tapped rows of channel port buffers along the east and west die edges
set strip_width 16.0
# Plain channel between the south and north partitions, at most this high in whole rows
set row_channel 12.0
# The spine is at least this wide, and wider where its cells, counted as scan flops, would
# fill more than this share of it. Beside the tall partitions its cells alone would give 31 um,
# which leaves no room for the tree, the hold buffers of the scan inputs and the host streams'
# trunks to the north pair.
set spine_min_width 46.0
set spine_utilization 0.66
set signal_layers M2-M7
