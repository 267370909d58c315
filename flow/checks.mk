# Parasitics, flat timing and scan checks of the routed levels

CHECKS_DIR := build/checks

# Parasitics
# The databases are read only, never made here, so that no check can start a
# layout stage of the flow. Each target extracts afresh.
LANE_FINAL_DB := $(LANE_DIR)/db/final.odb
TOP_FINAL_DB := $(TOP_DIR)/db/7_route.odb

.PHONY: spef-lane spef-top
spef-lane:
	@test -s $(LANE_FINAL_DB) || { echo "spef-lane: $(LANE_FINAL_DB) is missing"; exit 1; }
	$(call layout,$(lane_env),flow/lane/spef.tcl,$(CHECKS_DIR)/logs/spef_lane.log)
	@for corner in slow fast; do spef=$(LANE_DIR)/views/ibwt_lane_$$corner.spef; \
	  test $$spef -nt $(LANE_FINAL_DB) || { echo "spef-lane: $$spef was not written"; exit 1; }; done
spef-top:
	@test -s $(TOP_FINAL_DB) || { echo "spef-top: $(TOP_FINAL_DB) is missing"; exit 1; }
	$(call layout,$(top_env),flow/top/spef.tcl,$(CHECKS_DIR)/logs/spef_top.log)
	@for corner in slow fast; do spef=$(TOP_DIR)/views/ibwt_top_$$corner.spef; \
	  test $$spef -nt $(TOP_FINAL_DB) || { echo "spef-top: $$spef was not written"; exit 1; }; done

# Flat timing
# The top and its four lanes are timed as one netlist, each lane copy with its own
# parasitics, in a session for each mode and corner.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
flat_env = $(top_env) FLOW_CHECK_DIR=$(FLAT_DIR) FLOW_LANE_BUILD=$(LANE_DIR) \
  FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@rm -f $(FLAT_DIR)/$*.log
	$(call layout,$(call flat_env,$*),flow/top/flat_timing.tcl,$(FLAT_DIR)/$*.log)
	@grep -q '^FLAT TIMING PASS' $(FLAT_DIR)/$*.log || { echo "flat-timing-$*: no pass line in $(FLAT_DIR)/$*.log"; exit 1; }

# Bump feed points
# The top's sign-off reads the feed points from a committed copy of what the
# power grid step writes. The copy is refreshed by hand after a grid change, and
# the check fails while it differs from the built grid.
TOP_POWER_SOURCES := $(TOP_DIR)/reports/power_sources.toml
.PHONY: power-sources-top check-power-sources-top
power-sources-top: $(TOP_DIR)/db/2_pdn.odb
	cp $(TOP_POWER_SOURCES) signoff/ibwt_top.power.toml
check-power-sources-top: $(TOP_DIR)/db/2_pdn.odb
	@test -s $(TOP_POWER_SOURCES) || { echo "check-power-sources-top: $(TOP_POWER_SOURCES) is missing"; exit 1; }
	@cmp -s $(TOP_POWER_SOURCES) signoff/ibwt_top.power.toml || \
	  { echo "check-power-sources-top: signoff/ibwt_top.power.toml differs from the built grid; run make power-sources-top"; exit 1; }
