# settings of the drift revision beyond the base's

# The rate field's six port registers, which the base ties off, join the 77 in the strip beside the
# time-tagger pins. A wider strip keeps each within reach of its pin after legalization.
set port_strip_width 80.0

# its own utilization target in the base's core, for the floorplan check
set target_utilization 0.55
