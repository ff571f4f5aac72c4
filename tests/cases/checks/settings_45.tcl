set target_utilization 0.45
set aspect_ratio 0.86
