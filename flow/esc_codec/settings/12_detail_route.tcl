set route_threads 8
set route_iterations 64
set update_setup_margin 10
