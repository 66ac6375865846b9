# Bequia-TSO block flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = tso_top
export DESIGN_NICKNAME = tso
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tso_*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tso_func.sdc

# SRAM macros from the kit, black boxes in synthesis
SRAM_MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners
# Synthesis maps at the slow corner. The macros have a typical view only, which serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT SLVT

# Synthesis
# The stock adder map and yosys's own ABC pass give slow arithmetic at this size, so both are left out.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC maps without wires, so at the clock period it trades placed slack for area: the first placed run showed 16-bit subtracts mapped as ripple chains 45 ps short. A 650 ps target keeps the faster structures, and the cell count fell by 1,300.
export ABC_CLOCK_PERIOD_IN_PS = 650

# Wire parasitics for every estimate, fitted to the extraction of a routed block
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Floorplan
# The outline is fixed at the one that the first synthesis and 54% utilization gave, for A0 and B0. Sized from CORE_UTILIZATION, it grew to 336.249 x 170.125 um (57,205 um2) with the RTL of the ring reset and record fixes, over the specification's 57,030 um2.
export DIE_AREA = 0 0 335.731 169.866
export CORE_AREA = 2.052 2.16 333.72 167.67
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io.tcl
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# The stock flow clears SETUP_SLACK_MARGIN in the placement steps, so the repair there reads its own copy.
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Clock tree
# The stock repair after the tree runs against port delays from before it, so it is skipped and done again in the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The stock flow clears SDC_FILE after synthesis, so the hook reads its own copy.
export FLOW_SDC_FILE = $(SDC_FILE)

# Routing
# Clock nets route on M6 and M7, which the tree's wire estimate assumes. Estimated on M5, the same tree took 47 ps more to its last register.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_setup.tcl

# GDS
# The kit's SRAM macros come with no layout, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# Timing repair
# The setup margin is the gap between the A0 and B0 periods, so that the B0 rounds start from positive slack.
export SETUP_SLACK_MARGIN = 40
# The hold margin is the allowance for flat timing at the chip, where hold inside a block reads a few ps worse than alone. At 15 ps, 5,600 of the 8,251 hold buffers after the tree went on scan shift paths, where a register drives its neighbour across less than 21 ps of skew (run 013).
export HOLD_SLACK_MARGIN = 6

# Run
export NUM_CORES = 8
# The stock metrics are skipped. After the tree the port delays use -reference_pin, and scan_en gates the clock ahead of that pin in every clock gate, where report_checks -from can run without end.
export SKIP_REPORT_METRICS = 1
