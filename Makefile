# Bequia-TSO block build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# Extra arguments for the whole sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all ci cases bench signoff own-checks starting-utilization vt-share clock-tree turnaround scan-shift four-state proofs prove-pend-empty ring-reset-window slot-reuse views views-a0 views-b0

all: cases place

include model/cases.mk
include flow/flow.mk
include eco/b0.mk

# Sign-off function checks, while working
bench:
	$(SIGNOFF) run signoff/tso.toml --only lock,design,bench --out build/signoff-bench

# Continuous integration, run by .ci/run
ci:
	@echo "CI step: sign-off of the sources"
	$(SIGNOFF) run signoff/tso.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci
	@echo "CI step: flow through placement"
	$(MAKE) place
	@echo "CI step: early sign-off on the placed database"
	$(SIGNOFF) run signoff/tso.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early
	@echo "CI step: floorplan and scan targets"
	$(MAKE) check-floorplan

# Database that sign-off reads: eco3, the threshold swaps on the closing round, eco (or eco2), the routed rounds, or base, the flow's block
# The flow's block names some buffers after their output nets, which its netlist cannot hold, and the closing ECO renames those nets (run 014).
SIGNOFF_VARIANT ?= eco3
SIGNOFF_STAGE = $(if $(filter base,$(SIGNOFF_VARIANT)),final,$(SIGNOFF_VARIANT))
SIGNOFF_RESULTS = $(FLOW_WORK_HOME)/results/asap7/tso/$(SIGNOFF_VARIANT)

# Full rebuild and sign-off
# The sign-off run and every own check run even when an earlier one fails, and the target fails if any did.
# Each level's views are written before its sign-off run, whose rebuilt check compares them with the committed ones in views/.
signoff: $(SIGNOFF_STAGE)
	@status=0; \
	$(MAKE) --no-print-directory views-a0 || status=1; \
	$(SIGNOFF) run signoff/tso.toml -D variant=$(SIGNOFF_VARIANT) --out build/signoff/tso $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks signoff-b0 || status=1; \
	exit $$status

# Targets that signoff does not measure
own-checks: starting-utilization vt-share clock-tree turnaround scan-shift four-state proofs ring-reset-window slot-reuse

starting-utilization: check-floorplan

vt-share: $(SIGNOFF_STAGE)
	scripts/vt_share.tcl $(SIGNOFF_RESULTS)/6_final.odb 24

clock-tree: $(SIGNOFF_STAGE)
	FLOW_RESULTS=$(SIGNOFF_RESULTS) scripts/clock_tree.sh

turnaround:
	scripts/turnaround.sh

scan-shift: $(SIGNOFF_STAGE)
	$(PYTHON) scripts/scan_shift.py $(SIGNOFF_RESULTS)/6_final.odb

four-state:
	scripts/four_state.sh

# Record guarantees behind the segmenter's start, and a start that only the pend_empty guard holds back
prove-pend-empty:
	sh scripts/prove_pend_empty.sh

# Ring reset swept over every edge of a ring access
ring-reset-window:
	scripts/ring_reset_window.sh

# Slot reused after a record written as or after its frame was retired
slot-reuse:
	scripts/slot_reuse.sh

# Proofs of the bypass-stale guard, of the ring error flag, of the record guarantees and of the sum FIFO head, and the pend_empty guard's counterexample
proofs:
	sh scripts/prove_bypass_stale.sh
	sh scripts/prove_ring_error.sh
	sh scripts/prove_pend_empty.sh
	sh scripts/prove_sum_head.sh

# Hand-off views of A0 and B0, with the ECO scripts between them
views: views-a0 views-b0

views-a0: $(SIGNOFF_STAGE)
	scripts/write_views.sh --db $(SIGNOFF_RESULTS)/6_final.odb build/views/a0

views-b0: b0
	TSO_CLK_PERIOD=$(B0_PERIOD_PS) VIEWS_EXTRA_SDC=$(abspath eco/tso_b0_func.sdc) scripts/write_views.sh --db $(B0_RESULTS)/6_final.odb build/views/b0
	mkdir -p build/views/b0/eco
	cp eco/b0.mk eco/tso_b0_flow.sdc eco/tso_b0_func.sdc flow/eco.tcl flow/eco_route.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl build/views/b0/eco/
