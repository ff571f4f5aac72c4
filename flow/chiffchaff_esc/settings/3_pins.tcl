set side_layers {M4 M6}
set south_layers {M5 M7}
set pin_corner_keepout 2.0
