# B0 timing ECO rounds

# The round swaps thresholds at the B0 period on the A0 block that sign-off judged, timed with sign-off's own extraction of that block
# Threshold twins share their layout, so the round moves no cell and needs no route. Run 016's routed round, which also sized cells and swapped pins against the flow's own extraction, read 16.7 ps better than sign-off did.
B0_START_VARIANT ?= eco3
B0_PERIOD_PS = 870
B0_SETUP_MARGIN ?= 5
# The round's repair reads the A0 functional constraints at 870 ps and the B0 setup uncertainty, as sign-off's func mode does
B0_SDC_FILES = constraints/tso_func.sdc eco/tso_b0_func.sdc eco/tso_b0_flow.sdc
B0_RESULTS = $(FLOW_WORK_HOME)/results/asap7/tso/b0

.PHONY: b0 b0-route b0-config signoff-b0

b0-config:
	$(PYTHON) scripts/b0_config.py --start build/flow/results/asap7/tso/$(B0_START_VARIANT)/6_final.odb

# A routed round at the B0 period ahead of the threshold round: sizing and buffers, timed with sign-off's extraction of the A0 block
# Threshold swaps alone took run 018's A0 block from -28.6 to -8.1 ps at 870 ps, and run 017's to -24.6 ps, where the paths need larger drivers or buffers. B0_ROUTED = 0 leaves the routed round out.
B0_ROUTED ?= 1
B0_ROUTED_SETUP_MARGIN ?= 10
B0_ROUTED_HOLD_MARGIN ?= 8
B0_START_TARGET = $(if $(filter base,$(B0_START_VARIANT)),final,$(B0_START_VARIANT))
B0_VT_SOURCE = $(if $(filter 1,$(B0_ROUTED)),b0r,$(B0_START_VARIANT))
B0_ROUNDS = $(if $(filter 1,$(B0_ROUTED)),b0r) b0
b0-route: $(B0_START_TARGET)
	@$(MAKE) --no-print-directory eco-round \
	    ECO_SOURCE_RESULTS=$(FLOW_WORK_HOME)/results/asap7/tso/$(B0_START_VARIANT) \
	    ECO_VARIANT_NAME=b0r \
	    TSO_CLK_PERIOD=$(B0_PERIOD_PS) \
	    ECO_SETUP_MARGIN=$(B0_ROUTED_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(B0_ROUTED_HOLD_MARGIN) \
	    FLOW_SDC_FILE=$(abspath eco/tso_b0_flow.sdc) \
	    ECO_INPUTS='$(B0_SDC_FILES)'

# Threshold swaps on the A0 block, or on the routed round's block, timed with sign-off's extraction of it
b0: $(if $(filter 1,$(B0_ROUTED)),b0-route,$(B0_START_TARGET))
	@$(MAKE) --no-print-directory eco-vt-round \
	    ECO_SOURCE_VARIANT=$(B0_VT_SOURCE) \
	    ECO_VARIANT_NAME=b0 \
	    TSO_CLK_PERIOD=$(B0_PERIOD_PS) \
	    ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
	    FLOW_SDC_FILE=$(abspath eco/tso_b0_flow.sdc) \
	    ECO_INPUTS='$(B0_SDC_FILES)'

# B0 sign-off of each round, and the own checks on the last round's block
# Each round is judged whole at 870 ps, equivalence with the A0 netlist and the frozen A0 logic among it, not only the last.
signoff-b0: b0 b0-config
	@status=0; \
	for round in $(B0_ROUNDS); do \
	    $(SIGNOFF) run signoff/tso_b0.toml -D variant=$$round --out build/signoff/tso_b0-$$round $(SIGNOFF_ARGS) || status=1; \
	done; \
	scripts/vt_share.tcl $(B0_RESULTS)/6_final.odb 28 || status=1; \
	FLOW_RESULTS=$(B0_RESULTS) scripts/clock_tree.sh --work build/clock_tree_b0 || status=1; \
	$(PYTHON) scripts/scan_shift.py $(B0_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/b0_changes.py $(FLOW_WORK_HOME)/results/asap7/tso/$(B0_START_VARIANT)/6_final.odb $(B0_RESULTS)/6_final.odb || status=1; \
	exit $$status
