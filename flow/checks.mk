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
