# Physical design flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/
FLOW_CONFIG ?= $(FLOW_HOOK_DIR)config.mk
FLOW_WORK_HOME ?= $(abspath $(FLOW_HOOK_DIR)../build/flow)
FLOW_VARIANT_NAME ?= base
FLOW_RESULTS = $(FLOW_WORK_HOME)/results/asap7/tso/$(FLOW_VARIANT_NAME)

# The platform sets its own list of cells not to use, so ours must come from the command line. DFFHQx4 and DFFLQx4 have no scan twin. Scan flops stay usable so that repair can size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT_NAME) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage results and the hooks that they read
FLOW_HOOKS = \
	2_1_floorplan:scan_replace.tcl \
	2_2_floorplan_macro:floorplan.tcl \
	2_4_floorplan_pdn:pdn.tcl \
	3_1_place_gp_skip_io:scan_stitch.tcl \
	3_1_place_gp_skip_io:wire_rc.tcl \
	3_2_place_iop:io.tcl \
	3_4_place_resized:place_repair.tcl \
	4_1_cts:cts_setup.tcl \
	4_1_cts:cts_tree.tcl \
	4_1_cts:cts_repair.tcl \
	4_1_cts:scan_restitch.tcl \
	5_1_grt:global_route_setup.tcl \
	5_1_grt:clock_rules.tcl \
	5_2_route:detail_route_setup.tcl \
	5_2_route:clock_rules.tcl

# Threads of the detailed router, in the full pass (and the stages after it) and in each routed round; every other stage runs on the NUM_CORES of flow/config.mk
# The router kept 7.7 of 8 threads busy through run 018's 2 h 6 min (14 h 27 min of CPU). In run 019 a routed B0 step on 14 threads took 13.4 min for its first iteration where 8 threads had taken 27 on a like step, 30 to 34 min in all against 52, at a peak of 41.4 GB against 38.4.
ROUTE_THREADS ?= 14

# The closing ECO on the routed database runs as a variant of its own
ECO_VARIANT_NAME ?= eco
ECO_RESULTS = $(FLOW_WORK_HOME)/results/asap7/tso/$(ECO_VARIANT_NAME)
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 8
# Clock drivers whose register pins read more slew than this are split. The split is left off, because on run 014 the one split it made joined a copy far out on a tree net and cost the tree 70 ps of insertion.
ECO_CLOCK_SLEW_PS ?= 1000
# 1 takes the wires off every signal net, so that the whole block is routed again on its guides
ECO_REROUTE_ALL ?= 0
# Each routing attempt that stops on DRT-1231 frees the named cells' nets for the next one
ECO_ROUTE_ATTEMPTS ?= 4
# 1 puts a repeater halfway to the load pins that stay within 3% of the slew limit after the slew repair
ECO_SLEW_REPEAT ?= 0
ECO_REPEATER_CELL ?= BUFx8_ASAP7_75t_SL
# A round for another period sets TSO_CLK_PERIOD (ps), which the SDC reads, and may name the repair's move sequence
TSO_CLK_PERIOD ?=
ECO_SETUP_SEQUENCE ?=
# 1 makes the round choose threshold swaps first (flow/eco_vt.tcl, to ECO_VT_SETUP_MARGIN) and make them ahead of its repair
ECO_VT_FIRST ?= 0
ECO_VT_SETUP_MARGIN ?= 5
# Further files whose content a round depends on, such as its own constraints
ECO_INPUTS ?=
ECO_LOGS = $(FLOW_WORK_HOME)/logs/asap7/tso/$(ECO_VARIANT_NAME)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK_HOME) \
	FLOW_VARIANT=$(ECO_VARIANT_NAME) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) \
	ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) \
	ECO_SETUP_SEQUENCE='$(ECO_SETUP_SEQUENCE)' \
	ECO_SLEW_REPEAT=$(ECO_SLEW_REPEAT) \
	ECO_REPEATER_CELL=$(ECO_REPEATER_CELL) \
	ECO_MAX_SLEW_PS=$(ECO_MAX_SLEW_PS) \
	$(if $(TSO_CLK_PERIOD),TSO_CLK_PERIOD=$(TSO_CLK_PERIOD))

.PHONY: synth floorplan place cts route final eco eco2 eco3 eco-round eco-vt-round check-floorplan flow-hooks

# Drop each stage result whose hook has changed in content since the stage last ran, so that make redoes that stage and every later one
# Contents are compared rather than dates, because a fresh checkout dates every file anew.
flow-hooks:
	@mkdir -p $(FLOW_RESULTS)
	@for pair in $(FLOW_HOOKS); do \
	    stage=$${pair%%:*}; \
	    hook=$(FLOW_HOOK_DIR)$${pair#*:}; \
	    stamp=$(FLOW_RESULTS)/$$stage.$${pair#*:}.md5; \
	    sum=$$(md5sum < $$hook | cut -d' ' -f1); \
	    if [ -f $(FLOW_RESULTS)/$$stage.odb ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	        echo "flow: $$hook changed, redoing $$stage"; \
	        rm -f $(FLOW_RESULTS)/$$stage.odb; \
	    fi; \
	    echo $$sum > $$stamp; \
	done

synth:
	$(ORFS) synth

floorplan: flow-hooks
	$(ORFS) floorplan

place: flow-hooks
	$(ORFS) place

cts: flow-hooks
	$(ORFS) cts

route: flow-hooks
	$(ORFS) route

final: flow-hooks
	$(ORFS) grt
	$(ORFS) finish NUM_CORES=$(ROUTE_THREADS)

# Closing ECO on the flow's routed block
eco: final
	@$(MAKE) --no-print-directory eco-round ECO_SOURCE_RESULTS=$(FLOW_RESULTS)

# Second closing round on the first round's routed block
# The repair of a round sees the nets that it changes without wires (EST-0027: wire load models), so the first round left a BUFx2 driving 36 fF and missed setup by 12.4 ps (run 014). The second round reads the first round's extraction, in which those nets have their routed parasitics, and repairs to wider margins for the few nets that it changes itself.
ECO2_SETUP_MARGIN ?= 10
ECO2_HOLD_MARGIN ?= 5
eco2: eco
	@$(MAKE) --no-print-directory eco-round ECO_SOURCE_RESULTS=$(ECO_RESULTS) ECO_VARIANT_NAME=eco2 \
	    ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO_SLEW_REPEAT=1

# The routed rounds' repair reads sign-off's own extraction of the block that it starts from (1), or the flow's (0)
ECO_SIGNOFF_SPEF ?= 1
ECO_ROUND_PARASITICS = $(abspath $(FLOW_HOOK_DIR)../build/signoff-parasitics-$(notdir $(ECO_SOURCE_RESULTS)))

# One ECO round from a routed database, redone when that database, the ECO scripts or the settings change in content
eco-round:
	@mkdir -p $(ECO_RESULTS)
	@sum=$$( (cat $(FLOW_HOOK_DIR)eco.tcl $(FLOW_HOOK_DIR)eco_route.tcl $(FLOW_HOOK_DIR)clock_rules.tcl $(if $(filter 1,$(ECO_VT_FIRST)),$(FLOW_HOOK_DIR)eco_vt.tcl) $(ECO_SOURCE_RESULTS)/6_final.odb $(ECO_INPUTS); echo $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW_PS) $(ECO_REROUTE_ALL) $(TSO_CLK_PERIOD) $(ECO_SETUP_SEQUENCE) $(ECO_SIGNOFF_SPEF) $(ECO_SLEW_REPEAT) $(ECO_REPEATER_CELL) $(ROUTE_THREADS) $(ECO_VT_FIRST) $(ECO_VT_SETUP_MARGIN) $(ECO_MAX_SLEW_PS)) | md5sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.md5 2>/dev/null)" = "$$sum" ]; then \
	    echo "eco: $(ECO_VARIANT_NAME) up to date"; \
	else \
	    rm -f $(ECO_RESULTS)/eco.md5 $(ECO_RESULTS)/6_*; \
	    $(if $(filter 1,$(ECO_SIGNOFF_SPEF)),$(SIGNOFF) run signoff/tso.toml -D variant=$(notdir $(ECO_SOURCE_RESULTS)) --only parasitics --out $(ECO_ROUND_PARASITICS) &&) \
	    cp $(ECO_SOURCE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb && \
	    cp $(ECO_SOURCE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc && \
	    cp $(ECO_SOURCE_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_base.spef && \
	    cp $(ECO_SOURCE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v && \
	    mkdir -p $(subst /results/,/reports/,$(ECO_RESULTS)) && \
	    cp $(subst /results/,/reports/,$(ECO_SOURCE_RESULTS))/scan_chains.txt $(subst /results/,/reports/,$(ECO_RESULTS))/scan_chains.txt && \
	    $(if $(filter 1,$(ECO_VT_FIRST)),$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_HOOK_DIR)eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	        ECO_SIGNOFF_SPEF_SLOW=$(ECO_ROUND_PARASITICS)/parasitics/SS.spef ECO_SIGNOFF_SPEF_FAST=$(ECO_ROUND_PARASITICS)/parasitics/FF.spef \
	        ECO_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) && \
	    test -f $(ECO_RESULTS)/6_0_eco_vt_swaps.txt &&) \
	    $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_HOOK_DIR)eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_VT_FIRST=$(ECO_VT_FIRST) \
	        $(if $(filter 1,$(ECO_SIGNOFF_SPEF)),ECO_SIGNOFF_SPEF_SLOW=$(ECO_ROUND_PARASITICS)/parasitics/SS.spef ECO_SIGNOFF_SPEF_FAST=$(ECO_ROUND_PARASITICS)/parasitics/FF.spef) && \
	    test -f $(ECO_RESULTS)/6_0_eco_repaired.odb && \
	    for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	        echo "eco: $(ECO_VARIANT_NAME) route attempt $$attempt"; \
	        $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_HOOK_DIR)eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route NUM_CORES=$(ROUTE_THREADS); \
	        cp $(ECO_LOGS)/6_0_eco_route.log $(ECO_LOGS)/6_0_eco_route_$$attempt.log; \
	        test -f $(ECO_RESULTS)/6_1_fill.odb && break; \
	        grep -q 'FLW-0954' $(ECO_LOGS)/6_0_eco_route.log || break; \
	    done && \
	    test -f $(ECO_RESULTS)/6_1_fill.odb && \
	    $(ORFS_ECO) do-6_report do-gds && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    echo $$sum > $(ECO_RESULTS)/eco.md5; \
	fi
	@test -f $(ECO_RESULTS)/eco.md5

# Threshold swaps on the routed round's block, timed with sign-off's extraction
# The second round's repair read its block 40 ps better than sign-off did on u_pack/rot_q[148] to the u_fields_gate clone's enable (run 017), and its hold buffers and rerouting cost an hour a round. Threshold twins share their layout, so this round needs no route.
# The routed rounds read sign-off's extraction since run 018. The second routed round puts repeaters on the nets whose wires keep their load pins near the slew limit (run 018), and ECO3_SOURCE = eco takes the threshold round straight to the first.
ECO3_SOURCE ?= eco2
ECO3_SETUP_MARGIN ?= 5
eco3: $(ECO3_SOURCE)
	@$(MAKE) --no-print-directory eco-vt-round ECO_SOURCE_VARIANT=$(ECO3_SOURCE) ECO_VARIANT_NAME=eco3 ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN)

# One threshold-swap round from a routed database, redone when that database, the script or the settings change in content
ECO_SOURCE_VARIANT ?= eco2
ECO_MAX_SLEW_PS ?= 320
# 1 makes a threshold round also give the clock buffer of the registers on its last setup misses its slower twin, where every register behind the buffer keeps ECO_SETUP_MARGIN of setup and ECO_SKEW_HOLD_MARGIN (ps) of hold slack
ECO_USEFUL_SKEW ?= 0
ECO_SKEW_HOLD_MARGIN ?= 8
ECO_PARASITICS = $(abspath $(FLOW_HOOK_DIR)../build/signoff-parasitics-$(ECO_SOURCE_VARIANT))
ECO_SOURCE_VT = $(FLOW_WORK_HOME)/results/asap7/tso/$(ECO_SOURCE_VARIANT)
eco-vt-round:
	@mkdir -p $(ECO_RESULTS)
	@src=$(ECO_SOURCE_VT); \
	sum=$$( (cat $(FLOW_HOOK_DIR)eco_vt.tcl $(FLOW_HOOK_DIR)eco_vt_apply.tcl $$src/6_final.odb $(ECO_INPUTS); echo $(ECO_SETUP_MARGIN) $(ECO_MAX_SLEW_PS) $(TSO_CLK_PERIOD) $(ECO_USEFUL_SKEW) $(ECO_SKEW_HOLD_MARGIN)) | md5sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.md5 2>/dev/null)" = "$$sum" ]; then \
	    echo "eco: $(ECO_VARIANT_NAME) up to date"; \
	else \
	    rm -f $(ECO_RESULTS)/eco.md5 $(ECO_RESULTS)/6_*; \
	    $(SIGNOFF) run signoff/tso.toml -D variant=$(ECO_SOURCE_VARIANT) --only parasitics --out $(ECO_PARASITICS) && \
	    cp $$src/6_final.odb $(ECO_RESULTS)/6_0_base.odb && \
	    cp $$src/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc && \
	    cp $$src/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v && \
	    mkdir -p $(subst /results/,/reports/,$(ECO_RESULTS)) && \
	    cp $(subst /results/,/reports/,$(ECO_SOURCE_VT))/scan_chains.txt $(subst /results/,/reports/,$(ECO_RESULTS))/scan_chains.txt && \
	    $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_HOOK_DIR)eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	        ECO_SIGNOFF_SPEF_SLOW=$(ECO_PARASITICS)/parasitics/SS.spef ECO_SIGNOFF_SPEF_FAST=$(ECO_PARASITICS)/parasitics/FF.spef \
	        ECO_MAX_SLEW_PS=$(ECO_MAX_SLEW_PS) ECO_USEFUL_SKEW=$(ECO_USEFUL_SKEW) ECO_SKEW_HOLD_MARGIN=$(ECO_SKEW_HOLD_MARGIN) && \
	    $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_HOOK_DIR)eco_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_apply && \
	    test -f $(ECO_RESULTS)/6_1_fill.odb && \
	    $(ORFS_ECO) do-6_report do-gds && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    echo $$sum > $(ECO_RESULTS)/eco.md5; \
	fi
	@test -f $(ECO_RESULTS)/eco.md5

# Floorplan and scan targets on the placed database
check-floorplan: place
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init -threads 4 $(FLOW_HOOK_DIR)../scripts/check_floorplan.tcl
