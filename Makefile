# Bequia-TSO block build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci cases bench signoff clean-build

all: cases place

include model/cases.mk
include flow/flow.mk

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

# Full rebuild and sign-off
signoff: final
	$(SIGNOFF) run signoff/tso.toml --out build/signoff/tso
