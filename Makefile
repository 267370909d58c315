# Fluorite-IBWT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-lane
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include eco/eco_1000.mk
include eco/eco1.mk
include eco/spare.mk
include eco/eco2.mk
include eco/request_stage.mk
include flow/rect.mk
include flow/handoff.mk
include tools/flow.mk
include tools/eco1.mk
include tools/eco2.mk
include tools/request_stage.mk
include tools/rect.mk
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

# Continuous integration: function at both levels and of the patched ECO 1
# top, the bench of the patched ECO 2 top (its mutants and coverage run in the
# sign-off only), the lane and top flows through placement with their
# floorplan checks, equivalence of the placed lane, the early sign-off of both
# levels, the four-state reset check, the scan shift through the routed lane,
# the design descriptions of the later revisions and the lane macro monitor
ci: test-model check-designs-850 check-designs-1000 check-designs-eco1 check-designs-eco2 function-lane function-top \
    function-top-eco1 bench-top-eco2 \
    place-lane check-floorplan-lane equiv-lane early-lane place-top check-floorplan-top early-top vt-share four-state \
    scan-shift-lane macro-watch

# Whole sign-off of the twelve configurations
# It comes in three parts, each of which can run alone on a clean checkout:
# signoff-release-1.2 takes the eight configurations of release 1.2 (the base
# lane and top, the 850 MHz lane, top and ECO 1 top, and the same four at
# 1 GHz), signoff-spare-eco2 the three of the spare-cell line (the spare lane
# and top, and the ECO 2 top), and signoff-rect the rectangular derivative
# with the spare lane's own sign-off before it. make signoff runs them in
# turn, since two top sign-offs at once do not fit this machine's memory.
.PHONY: signoff signoff-release-1.2 signoff-spare-eco2 signoff-rect
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-release-1.2 || failed="$$failed signoff-release-1.2"; \
	$(MAKE) --no-print-directory signoff-spare-eco2 || failed="$$failed signoff-spare-eco2"; \
	$(MAKE) --no-print-directory signoff-rect || failed="$$failed signoff-rect"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
	@echo "make signoff: all three parts passed every step"

# Release 1.2
# The 820 MHz levels are built to GDS first, with the patched copies of the
# ECO 1 sources and their synthesis. The base's sign-off runs, the 850 MHz
# revision and the 1 GHz revision (ECO rounds, views and their sign-off runs,
# then the ECO 1 change on that revision's routed top and its sign-off) then go
# side by side, and the project's own checks follow. The steps
# run on after a failure, so that one call reports every miss, and the target
# fails at the end if any step failed.
SIGNOFF_BUILD_STEPS := gds-lane views-lane gds-top views-top eco1-sources synth-eco1
SIGNOFF_BASE_STEPS := signoff-lane signoff-top
SIGNOFF_850_STEPS := eco-lane gds-lane-850 views-lane-850 eco-top gds-top-850 views-top-850 \
  signoff-lane-850 signoff-top-850 eco1-top-850 gds-top-850-eco1 views-top-850-eco1 signoff-top-850-eco1
SIGNOFF_1000_STEPS := eco-1000-lane gds-lane-1000 views-lane-1000 signoff-lane-1000 eco-1000-top gds-top-1000 \
  views-top-1000 signoff-top-1000 eco1-top-1000 gds-top-1000-eco1 views-top-1000-eco1 signoff-top-1000-eco1
SIGNOFF_CHECK_STEPS := check-power-sources-top spef-lane spef-top spef-lane-850 spef-top-850 \
  spef-lane-1000 spef-top-1000 flat-timing flat-timing-850 flat-timing-1000 check-eco equiv-eco equiv-eco-1000 \
  check-designs-850 check-designs-1000 analyse-1000 flat-classes-1000 scan-shift check-floorplan four-state \
  macro-watch spef-top-850-eco1 spef-top-1000-eco1 flat-timing-850-eco1 flat-timing-1000-eco1 equiv-eco1 \
  scan-shift-eco1 check-designs-eco1 check-eco1 equiv-request-stage equiv-request-stage-unchanged
SIGNOFF_STREAM_LOG := $(SIGNOFF_DIR)/revision_850.log
# A top's sign-off peaks near 20 GB. With three at once a clean run lost the
# 1 GHz one to the kernel's out-of-memory killer. Two at once would leave too
# little of this machine's 47 GB for the lane runs beside them, so the five
# top sign-offs take one lock in turn.
TOP_SIGNOFF_LOCK := $(SIGNOFF_DIR)/top_signoff.lock
SIGNOFF_STREAM_1000_LOG := $(SIGNOFF_DIR)/revision_1000.log
# Once built, the 820 MHz databases and the ECO 1 sources and synthesis are
# taken as they are, so that the three streams never check the same stages or
# stamps at once.
SIGNOFF_BUILT := $(addprefix -o ,$(LANE_DIR)/db/final.odb $(TOP_DIR)/db/7_route.odb $(TOP_DIR)/db/final.def \
  $(ECO1_REGS) $(ECO1_BENCH) $(ECO1_NETLIST))
# $(1) revision, $(2) steps, $(3) log: a stream that runs its steps one after
# another in the background and ends its log with the steps that failed
define signoff_stream
( revision_failed=""; for step in $(2); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_BUILT) $$step || revision_failed="$$revision_failed $$step"; done; \
	  echo "$(1) steps failed:$$revision_failed" ) > $(3) 2>&1
endef
# $(1) revision, $(3) log: its verdicts, and the failed steps that it names
define signoff_stream_end
grep -E '^(SIGNOFF|PASS|FAIL|OPEN)|^$(1) steps' $(2); \
	test -n "$$(grep '^$(1) steps failed' $(2))" || failed="$$failed revision-$(1)"; \
	failed="$$failed$$(sed -n 's/^$(1) steps failed://p' $(2))"
endef
signoff-release-1.2:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; for step in $(SIGNOFF_BUILD_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	$(call signoff_stream,850,$(SIGNOFF_850_STEPS),$(SIGNOFF_STREAM_LOG)) & stream_850=$$!; \
	$(call signoff_stream,1000,$(SIGNOFF_1000_STEPS),$(SIGNOFF_STREAM_1000_LOG)) & stream_1000=$$!; \
	for step in $(SIGNOFF_BASE_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_BUILT) $$step || failed="$$failed $$step"; done; \
	wait $$stream_850 || failed="$$failed revision-850"; \
	wait $$stream_1000 || failed="$$failed revision-1000"; \
	$(call signoff_stream_end,850,$(SIGNOFF_STREAM_LOG)); \
	$(call signoff_stream_end,1000,$(SIGNOFF_STREAM_1000_LOG)); \
	for step in $(SIGNOFF_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-release-1.2: failed:$$failed"; exit 1; fi
	@echo "make signoff-release-1.2: every step passed"

# Spare-cell line
# The 850 MHz line is built up to the routed ECO 1 top without its sign-off,
# then the spare lane and top and the ECO 2 top. Their three sign-off runs go
# in turn, the lane first, since both tops' levels checks read its verdict,
# while the project's own checks of the line run beside them.
SIGNOFF_SPARE_BUILD_STEPS := gds-lane views-lane gds-top views-top eco1-sources synth-eco1 eco-lane gds-lane-850 \
  views-lane-850 eco-top gds-top-850 views-top-850 eco1-top-850 gds-top-850-eco1 views-top-850-eco1 \
  spare-lane gds-lane-850-spare views-lane-850-spare spare-top gds-top-850-spare views-top-850-spare \
  eco2-sources synth-eco2 eco2-top gds-top-850-eco2 views-top-850-eco2
SIGNOFF_SPARE_STEPS := signoff-lane-850-spare signoff-top-850-spare signoff-top-850-eco2
SIGNOFF_SPARE_CHECK_STEPS := check-designs-eco2 spef-lane-850-spare spef-top-850-spare spef-top-850-eco2 \
  flat-timing-850-spare flat-timing-850-eco2 scan-shift-850-spare scan-shift-850-eco2 equiv-eco2 \
  equiv-eco2-unchanged eco2-mutants
SIGNOFF_SPARE_LOG := $(SIGNOFF_DIR)/spare_checks.log
# Once built, the line's databases and the ECO sources are taken as they are,
# so that the two streams never check the same stamps at once
SIGNOFF_SPARE_BUILT := $(addprefix -o ,$(addprefix $(LANE850_SPARE_DIR)/,db/final.odb db/final.def final.gds) \
  $(foreach dir,$(TOP850_SPARE_DIR) $(TOP850_ECO2_DIR),$(addprefix $(dir)/,db/7_route.odb db/final.def final.gds)) \
  $(LANE850_SPARE_VIEWS) $(ECO1_REGS) $(ECO1_BENCH) $(ECO1_NETLIST) $(ECO2_RTL) $(ECO2_BENCH) $(ECO2_NETLIST))
signoff-spare-eco2:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; for step in $(SIGNOFF_SPARE_BUILD_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	( checks_failed=""; for step in $(SIGNOFF_SPARE_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_SPARE_BUILT) $$step || checks_failed="$$checks_failed $$step"; done; \
	  echo "spare checks failed:$$checks_failed" ) > $(SIGNOFF_SPARE_LOG) 2>&1 & checks=$$!; \
	for step in $(SIGNOFF_SPARE_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_SPARE_BUILT) $$step || failed="$$failed $$step"; done; \
	wait $$checks || failed="$$failed spare-checks"; \
	grep '^spare checks failed' $(SIGNOFF_SPARE_LOG) || failed="$$failed spare-checks"; \
	failed="$$failed$$(sed -n 's/^spare checks failed://p' $(SIGNOFF_SPARE_LOG))"; \
	if [ -n "$$failed" ]; then echo "make signoff-spare-eco2: failed:$$failed"; exit 1; fi
	@echo "make signoff-spare-eco2: every step passed"

# Rectangular derivative
# The spare lane is built as the released flow builds it (the lane, the
# 850 MHz round, the spare stage) and checked against release 1.3's SHA-256
# before the derivative's top is built on it. The spare lane's sign-off runs
# before the derivative's, whose levels check reads its verdict, while the
# project's own checks of the derivative run beside them.
SIGNOFF_RECT_BUILD_STEPS := gds-lane views-lane eco-lane gds-lane-850 views-lane-850 spare-lane gds-lane-850-spare \
  views-lane-850-spare check-rect-lane eco1-sources eco2-sources synth-rect route-rect gds-rect views-rect
SIGNOFF_RECT_STEPS := signoff-lane-850-spare signoff-top-850-rect
SIGNOFF_RECT_CHECK_STEPS := check-floorplan-rect check-floorplan-rect-bad early-rect check-power-sources-rect spef-lane-850-spare \
  spef-rect flat-timing-850-rect scan-shift-850-rect equiv-rect four-state-rect picture-rect handoff-850-rect
SIGNOFF_RECT_LOG := $(SIGNOFF_DIR)/rect_checks.log
# Once built, the lane and the derivative are taken as they are, so that the
# two streams never check the same stamps at once
SIGNOFF_RECT_BUILT := $(addprefix -o ,$(addprefix $(LANE850_SPARE_DIR)/,db/final.odb db/final.def final.gds) \
  $(addprefix $(RECT_DIR)/,db/4_place.odb db/7_route.odb db/final.def final.gds) $(RECT_NETLIST) \
  $(LANE850_SPARE_VIEWS) $(RECT_VIEWS) $(ECO2_RTL) $(ECO2_BENCH))
signoff-rect:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; for step in $(SIGNOFF_RECT_BUILD_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	( checks_failed=""; for step in $(SIGNOFF_RECT_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_RECT_BUILT) $$step || checks_failed="$$checks_failed $$step"; done; \
	  echo "rect checks failed:$$checks_failed" ) > $(SIGNOFF_RECT_LOG) 2>&1 & checks=$$!; \
	for step in $(SIGNOFF_RECT_STEPS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_RECT_BUILT) $$step || failed="$$failed $$step"; done; \
	wait $$checks || failed="$$failed rect-checks"; \
	grep '^rect checks failed' $(SIGNOFF_RECT_LOG) || failed="$$failed rect-checks"; \
	failed="$$failed$$(sed -n 's/^rect checks failed://p' $(SIGNOFF_RECT_LOG))"; \
	if [ -n "$$failed" ]; then echo "make signoff-rect: failed:$$failed"; exit 1; fi
	@echo "make signoff-rect: every step passed"
