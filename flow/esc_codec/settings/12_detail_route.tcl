set route_threads 8
set route_iterations 64
