# Repair after placement

# Buffer the scan enable
# The functional SDC holds scan_en at 0, so the stock repair skips it and leaves one net on every scan flop and clock gate.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup toward the flow's margin before legalization
# Every corner is loaded, so setup is judged at the slow one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_last_gasp -verbose
report_worst_slack -max

# Connect the supply pins of the cells that placement and repair added
# The stock flow runs global_connect only in its final report, so every database before it would have floating supplies.
global_connect
