set max_displacement 20
