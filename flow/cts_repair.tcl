# Timing repair on the built tree

set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints again with the tree built
# The port delays count from the mean clock arrival at the registers, which exists only now, and the SDC then propagates the clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Buffer the scan enable nets of the clock gate clones
# The clones join their gate's scan enable net, which placement buffered for the gate alone, and the functional SDC holds scan_en at 0, so the stock repair skips those nets (556 ps of slew against 320 ps in run 009). The case analysis is lifted for this repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Connect the supply pins of the tree and repair buffers
global_connect
