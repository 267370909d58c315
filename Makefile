# Fluorite-IBWT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-lane
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include eco/eco_1000.mk
include flow/handoff.mk
include tools/flow.mk
include tools/four_state.mk
include tools/scan_shift.mk
include tools/macro_watch.mk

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
# the early sign-off of both levels, the four-state reset check, the scan
# shift through the routed lane, the 850 MHz design descriptions and the lane
# macro monitor
ci: test-model check-designs-850 function-lane function-top place-lane check-floorplan-lane equiv-lane \
    early-lane place-top check-floorplan-top early-top vt-share four-state scan-shift-lane macro-watch

# Whole sign-off of both revisions from a clean checkout
# The 820 MHz levels are built to GDS first. The base's sign-off runs and the
# 850 MHz revision (ECO rounds, views and its sign-off runs) then go side by
# side, and the project's own checks follow. The steps run on after a failure,
# so that one call reports every miss, and the target fails at the end if any
# step failed.
SIGNOFF_BUILD_STEPS := gds-lane views-lane gds-top views-top
SIGNOFF_BASE_STEPS := signoff-lane signoff-top
SIGNOFF_850_STEPS := eco-lane gds-lane-850 views-lane-850 eco-top gds-top-850 views-top-850 \
  signoff-lane-850 signoff-top-850
SIGNOFF_CHECK_STEPS := check-power-sources-top spef-lane spef-top spef-lane-850 spef-top-850 \
  flat-timing flat-timing-850 check-eco equiv-eco check-designs-850 scan-shift check-floorplan four-state \
  macro-watch
SIGNOFF_STREAM_LOG := $(SIGNOFF_DIR)/revision_850.log
# Once built, the 820 MHz databases are taken as they are, so that the two
# streams never check the same stages at once.
SIGNOFF_BUILT := $(addprefix -o ,$(LANE_DIR)/db/final.odb $(TOP_DIR)/db/7_route.odb $(TOP_DIR)/db/final.def)
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; for step in $(SIGNOFF_BUILD_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	( revision_failed=""; for step in $(SIGNOFF_850_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_BUILT) $$step || revision_failed="$$revision_failed $$step"; done; \
	  echo "850 MHz steps failed:$$revision_failed" ) > $(SIGNOFF_STREAM_LOG) 2>&1 & stream=$$!; \
	for step in $(SIGNOFF_BASE_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_BUILT) $$step || failed="$$failed $$step"; done; \
	wait $$stream || failed="$$failed revision-850"; \
	grep -E '^(SIGNOFF|PASS|FAIL|OPEN)|^850 MHz' $(SIGNOFF_STREAM_LOG); \
	streamed=$$(sed -n 's/^850 MHz steps failed://p' $(SIGNOFF_STREAM_LOG)); \
	test -n "$$(grep '^850 MHz steps failed' $(SIGNOFF_STREAM_LOG))" || failed="$$failed revision-850"; \
	failed="$$failed$$streamed"; \
	for step in $(SIGNOFF_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
	@echo "make signoff: every step passed"
