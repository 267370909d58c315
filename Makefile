# Fluorite-IBWT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-lane
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/checks.mk
include tools/flow.mk
include tools/four_state.mk
include tools/scan_shift.mk

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(addprefix $(LANE_DIR)/,synth stamps db logs reports views equiv)
clean-top:
	rm -rf $(addprefix $(TOP_DIR)/,synth stamps db logs reports views equiv)

# Verification and sign-off
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 6
# --record in SIGNOFF_FLAGS renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
LEVELS := ibwt_lane ibwt_top

.PHONY: test-model function-lane function-top early-lane early-top vt-share ci
test-model:
	python3 model/test_model.py

# Bench, coverage and mutants at each level; the lane is tested where it stands
function-lane:
	signoff run signoff/ibwt_lane.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_lane.function
function-top:
	signoff run signoff/ibwt_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_top.function

# Constraints and taps before routing
early-lane: $(LANE_DIR)/db/4_place.odb
	signoff run signoff/ibwt_lane.toml --early $(LANE_DIR)/db/4_place.def \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_lane.early
early-top: $(TOP_DIR)/db/4_place.odb views-lane
	signoff run signoff/ibwt_top.toml --early $(TOP_DIR)/db/4_place.def \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_top.early

# Vt mix of the placed levels
vt-share: $(LANE_DIR)/db/4_place.odb $(TOP_DIR)/db/4_place.odb
	python3 scripts/vt_share.py --max-slvt 17 $(LANE_DIR)/db/4_place.v
	python3 scripts/vt_share.py --max-slvt 17 $(TOP_DIR)/db/4_place.v

# Continuous integration: function at both levels, the lane and top flows
# through placement with their floorplan checks, equivalence of the placed lane,
# the early sign-off of both levels, the four-state reset check and the scan
# shift through the routed lane
ci: test-model function-lane function-top place-lane check-floorplan-lane equiv-lane \
    early-lane place-top check-floorplan-top early-top vt-share four-state scan-shift-lane

# Whole sign-off of every level from a clean checkout
# Each level is built to GDS and judged in turn. The steps run on after a
# failure, so that one call reports every miss, and the target fails at the end
# if any step failed.
SIGNOFF_STEPS := signoff-lane views-lane signoff-top views-top check-power-sources-top spef-lane spef-top flat-timing \
  scan-shift check-floorplan four-state
.PHONY: signoff
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
