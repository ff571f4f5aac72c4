# M6 pins at the edge sit too close to the M6 supply straps for the router to reach them.
set pin_layers {M4}
set pin_corner_keepout 2.0
