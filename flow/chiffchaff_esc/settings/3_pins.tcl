# Channel pins on M4 alone, on every track: on M6 they can land between the edge strips' M6
# straps, where the router finds no way in, and every second M4 track opposite a partition's
# channel group leaves a slot too few.
set side_layers {M4}
set pin_track_step 1
set south_layers {M5 M7}
set pin_corner_keepout 2.0
