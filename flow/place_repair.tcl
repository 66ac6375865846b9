# Setup repair after placement

# Repair setup toward the flow's margin before legalization
# Every corner is loaded, so setup is judged at the slow one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_last_gasp -verbose
report_worst_slack -max

# Connect the supply pins of the cells that placement and repair added
# The stock flow runs global_connect only in its final report, so every database before it would have floating supplies.
global_connect
