set pin_layers {M4 M6}
set pin_corner_keepout 2.0
