# B0 timing ECO round

# The round works at the B0 period on the A0 block that sign-off judged, timed with sign-off's own extraction of that block
# Run 016's routed round, which timed with the flow's own extraction, read 16.7 ps better than sign-off did.
B0_START_VARIANT ?= eco3
B0_PERIOD_PS = 870
B0_SETUP_MARGIN ?= 5
# The round's repair reads the A0 functional constraints at 870 ps and the B0 setup uncertainty, as sign-off's func mode does
B0_SDC_FILES = constraints/tso_func.sdc eco/tso_b0_func.sdc eco/tso_b0_flow.sdc
B0_RESULTS = $(FLOW_WORK_HOME)/results/asap7/tso/b0

.PHONY: b0 b0-route b0-config signoff-b0

b0-config:
	$(PYTHON) scripts/b0_config.py --start build/flow/results/asap7/tso/$(B0_START_VARIANT)/6_final.odb

# B0 is one round on the A0 block, routed by default (B0_ROUTED = 1), in two steps, each timed with sign-off's own extraction of the block that it starts from:
# - threshold swaps chosen on the A0 block (flow/eco_vt.tcl) and made ahead of the repair, then a repair at the B0 period that only swaps thresholds and sizes cells up (flow/eco.tcl), then the incremental route (flow/eco_route.tcl): the step's block is b0r;
# - threshold swaps on that routed block, which need no route (flow/eco_vt.tcl and flow/eco_vt_apply.tcl), and the slower twin for the clock buffer of the registers on the last setup misses, where every register behind it and every port path keep their setup and hold margins and the tree stays within the specification's clock limits, each trial timed with the constraints read again (ECO_USEFUL_SKEW): the round's block is b0, the one that sign-off judges.
# Threshold swaps alone took run 018's A0 block from -28.6 to -8.1 ps at 870 ps, where the last paths need larger drivers or split loads. The routed repair alone stalled at -14.3 ps on u_unpack/s2_hdr[224] (run 019), which the swaps take to +19.9 ps, so the round swaps first. The last step reads the routed block's extraction, in which the resized cells' nets have their new wires.
# B0_ROUTED = 0 makes the round the threshold swaps alone, on the A0 block, with no route.
B0_ROUTED ?= 1
B0_ROUTED_SETUP_MARGIN ?= 10
B0_ROUTED_HOLD_MARGIN ?= 8
# The routed repair only swaps thresholds and sizes cells up: a resized cell keeps its nets and their extracted parasitics, where a buffer, a clone or a pin swap changes a net, which the repair then times without its wire (EST-0027: wire load models)
# Run 019's routed step read +7.6 ps in the flow and -10.5 ps in sign-off's extraction after its route with every move allowed, and +9.5 against -10.2 ps with threshold swaps, sizing and pin swaps. In both, one pin swap on u_unpack/_14714_ put the 121-pin net u_unpack/net23857 on the far input of that OA211x2: the repair then timed the whole net without its wire (its reading rose from -8.1 to -4.5 ps at that swap), and once routed the wire to that input read 68.6 ps and 209 ps of slew.
B0_SETUP_SEQUENCE ?= vt_swap,sizeup
# Hold slack (ps) that every register behind a slowed clock buffer keeps at FF. The last step reads sign-off's own extraction at both corners and changes no wire, so it reads hold as sign-off does.
B0_SKEW_HOLD_MARGIN ?= 5
B0_START_TARGET = $(if $(filter base,$(B0_START_VARIANT)),final,$(B0_START_VARIANT))
# The round's block, which sign-off judges
B0_ROUNDS = b0
# The block that each step of the round writes, in order, which scripts/b0_changes.py counts as steps of the one round
B0_STEPS = $(if $(filter 1,$(B0_ROUTED)),b0r) b0

b0-route: $(B0_START_TARGET)
	@$(MAKE) --no-print-directory eco-round \
	    ECO_SOURCE_RESULTS=$(FLOW_WORK_HOME)/results/asap7/tso/$(B0_START_VARIANT) \
	    ECO_VARIANT_NAME=b0r \
	    TSO_CLK_PERIOD=$(B0_PERIOD_PS) \
	    ECO_VT_FIRST=1 \
	    ECO_VT_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
	    ECO_SETUP_MARGIN=$(B0_ROUTED_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(B0_ROUTED_HOLD_MARGIN) \
	    ECO_SETUP_SEQUENCE=$(B0_SETUP_SEQUENCE) \
	    FLOW_SDC_FILE=$(abspath eco/tso_b0_flow.sdc) \
	    ECO_INPUTS='$(B0_SDC_FILES)'

b0: $(if $(filter 1,$(B0_ROUTED)),b0-route,$(B0_START_TARGET))
	@$(MAKE) --no-print-directory eco-vt-round \
	    ECO_SOURCE_VARIANT=$(if $(filter 1,$(B0_ROUTED)),b0r,$(B0_START_VARIANT)) \
	    ECO_VARIANT_NAME=b0 \
	    TSO_CLK_PERIOD=$(B0_PERIOD_PS) \
	    ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
	    ECO_USEFUL_SKEW=$(if $(filter 1,$(B0_ROUTED)),1,0) \
	    ECO_SKEW_HOLD_MARGIN=$(B0_SKEW_HOLD_MARGIN) \
	    FLOW_SDC_FILE=$(abspath eco/tso_b0_flow.sdc) \
	    ECO_INPUTS='$(B0_SDC_FILES)'

# B0 sign-off of the round's block, and the own checks on it
# The block is judged whole at 870 ps, with equivalence to the A0 netlist and the frozen A0 logic among the checks.
signoff-b0: b0 b0-config
	@status=0; \
	$(MAKE) --no-print-directory views-b0 || status=1; \
	for round in $(B0_ROUNDS); do \
	    $(SIGNOFF) run signoff/tso_b0.toml -D variant=$$round --out build/signoff/tso_b0-$$round $(SIGNOFF_ARGS) || status=1; \
	done; \
	scripts/vt_share.tcl $(B0_RESULTS)/6_final.odb 28 || status=1; \
	FLOW_RESULTS=$(B0_RESULTS) scripts/clock_tree.sh --work build/clock_tree_b0 || status=1; \
	$(PYTHON) scripts/scan_shift.py $(B0_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/b0_changes.py $(FLOW_WORK_HOME)/results/asap7/tso/$(B0_START_VARIANT)/6_final.odb $(foreach step,$(B0_STEPS),$(FLOW_WORK_HOME)/results/asap7/tso/$(step)/6_final.odb) || status=1; \
	exit $$status
