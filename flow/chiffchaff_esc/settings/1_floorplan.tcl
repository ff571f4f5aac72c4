set partition_master esc_codec
# Tapped rows of channel port buffers along the east and west die edges
set strip_width 16.0
# Plain channel between the south and north partitions, at most this high in whole rows
set row_channel 12.0
# Pitch of the M8 supply bands, half the partition's supply pin pitch
set m8_pitch 5.4
# The spine is at least this wide, and wider where its cells, counted as scan flops, would
# fill more than this share of it. The floor dates from the taller 45% partitions, where the
# cells alone gave 31 um and left no room for the tree, the hold buffers of the scan inputs and
# the host streams' trunks to the north pair. Beside the 66% partitions a 66% spine (49.7 um)
# needed 40% more cells in repair and spilled into the row channel, so it is sized at 52%.
set spine_min_width 46.0
set spine_utilization 0.52
set signal_layers M2-M7
