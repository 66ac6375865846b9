# Timing repair on the built tree

set block [ord::get_db_block]
set db [ord::get_db]

# Balance the gated branches and hang the SRAM clocks
source [file join [file dirname [info script]] cts_balance.tcl]

# Read the constraints again with the tree built
# The port delays count from the mean clock arrival at the registers, which exists only now, and the SDC then propagates the clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Connect the supply pins of the tree and repair buffers
global_connect
