# Named reference register within 4 ps of the mean, on a leaf within 30 um
set reference_bar 4.0
set reference_radius 30.0
set reference_wire_ps 0.1
