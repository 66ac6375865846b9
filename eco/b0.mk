# B0 timing ECO rounds

# Each round repairs setup at the B0 period on the routed database of the one before, starting from the A0 block that sign-off judged
B0_START_VARIANT ?= eco2
B0_PERIOD_PS = 870
# Threshold swaps need no new wires, so they come before sizing and pin swaps
# Rebuffering stops the round (RSZ-0074), because it builds its trees from global routes that the incremental router of a routed block does not hold for every net.
B0_SETUP_SEQUENCE ?= vt_swap,sizeup,swap
# The round's reading from the flow's own SPEF came out 16.7 ps better than sign-off's after the resizing of run 016 (-13.1 against -29.8 ps), so the margin covers that gap
B0_SETUP_MARGIN ?= 25
# The round's repair reads the A0 functional constraints at 870 ps and the B0 setup uncertainty, as sign-off's func mode does
B0_SDC_FILES = constraints/tso_func.sdc eco/tso_b0_func.sdc eco/tso_b0_flow.sdc
B0_RESULTS = $(FLOW_WORK_HOME)/results/asap7/tso/b0

.PHONY: b0 b0-config signoff-b0

b0-config:
	$(PYTHON) scripts/b0_config.py --start build/flow/results/asap7/tso/$(B0_START_VARIANT)/6_final.odb

b0: $(if $(filter base,$(B0_START_VARIANT)),final,$(B0_START_VARIANT))
	@$(MAKE) --no-print-directory eco-round \
	    ECO_SOURCE_RESULTS=$(FLOW_WORK_HOME)/results/asap7/tso/$(B0_START_VARIANT) \
	    ECO_VARIANT_NAME=b0 \
	    TSO_CLK_PERIOD=$(B0_PERIOD_PS) \
	    ECO_SETUP_SEQUENCE=$(B0_SETUP_SEQUENCE) \
	    ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
	    FLOW_SDC_FILE=$(abspath eco/tso_b0_flow.sdc) \
	    ECO_INPUTS='$(B0_SDC_FILES)'

# B0 sign-off and the own checks on its block
signoff-b0: b0 b0-config
	@status=0; \
	$(SIGNOFF) run signoff/tso_b0.toml --out build/signoff/tso_b0 $(SIGNOFF_ARGS) || status=1; \
	scripts/vt_share.tcl $(B0_RESULTS)/6_final.odb 28 || status=1; \
	FLOW_RESULTS=$(B0_RESULTS) scripts/clock_tree.sh --work build/clock_tree_b0 || status=1; \
	$(PYTHON) scripts/scan_shift.py $(B0_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/b0_changes.py $(FLOW_WORK_HOME)/results/asap7/tso/$(B0_START_VARIANT)/6_final.odb $(B0_RESULTS)/6_final.odb || status=1; \
	exit $$status
