# the drift revision's own utilization target in the base's core, for the floorplan check
set target_utilization 0.55
