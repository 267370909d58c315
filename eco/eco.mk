# Timing ECO to 850 MHz
# Each round is a script on a copy of the routed 820 MHz databases. The 820 MHz
# builds under build/lane and build/top are only read here.

ECO_PERIOD := 1176
ECO_SDC := constraints/clk_core_850.sdc
LANE850_DIR := build/lane850
TOP850_DIR := build/top850
ECO_SCRIPTS := eco/common.tcl $(FLOW_LIB)

# Lane round 1
lane850_env = FLOW_DESIGN=ibwt_lane FLOW_BUILD=$(LANE850_DIR) FLOW_SDC=$(LANE_SDC) \
  FLOW_NETLIST=$(LANE_NETLIST) CLK_CORE_PERIOD=$(ECO_PERIOD)
$(eval $(call content_stamp,$(LANE850_DIR)/stamps/round1.sum,$(LANE_DIR)/db/final.odb $(ECO_SCRIPTS) flow/lane/setup.tcl eco/lane_round1.tcl $(LANE_SDC) constraints/ibwt_lane.shift.sdc $(ECO_SDC),$(ECO_PERIOD)))
$(LANE850_DIR)/db/final.odb: $(LANE850_DIR)/stamps/round1.sum
	$(call layout,$(lane850_env) ECO_START=$(LANE_DIR)/db/final.odb ECO_SDC=$(ECO_SDC),eco/lane_round1.tcl,$(LANE850_DIR)/logs/round1.log)

$(LANE850_DIR)/final.gds: $(LANE850_DIR)/db/final.odb flow/lib/merge_gds.py
	python3 flow/lib/merge_gds.py --def $(LANE850_DIR)/db/final.def --top ibwt_lane \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --black-box 'fake*' --out $@ 2>&1 | tee $(LANE850_DIR)/logs/gds.log

LANE850_VIEWS := $(LANE850_DIR)/views/ibwt_lane.lef $(addprefix $(LANE850_DIR)/views/ibwt_lane_,slow.lib typical.lib fast.lib)
$(LANE850_DIR)/views/ibwt_lane.lef $(LANE850_DIR)/views/ibwt_lane_slow.lib &: $(LANE850_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane850_env) FLOW_CORNER=slow,flow/lane/views.tcl,$(LANE850_DIR)/logs/views_slow.log)
$(LANE850_DIR)/views/ibwt_lane_typical.lib: $(LANE850_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane850_env) FLOW_CORNER=typical,flow/lane/views.tcl,$(LANE850_DIR)/logs/views_typical.log)
$(LANE850_DIR)/views/ibwt_lane_fast.lib: $(LANE850_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane850_env) FLOW_CORNER=fast,flow/lane/views.tcl,$(LANE850_DIR)/logs/views_fast.log)

# Top round 1, against the lane's 850 MHz views
top850_env = FLOW_DESIGN=ibwt_top FLOW_BUILD=$(TOP850_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_LANE_LEF=$(LANE850_DIR)/views/ibwt_lane.lef \
  FLOW_LANE_LIB=$(LANE850_DIR)/views/ibwt_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(LANE850_DIR)/views/ibwt_lane_fast.lib CLK_CORE_PERIOD=$(ECO_PERIOD)
$(eval $(call content_stamp,$(TOP850_DIR)/stamps/round1.sum,$(TOP_DIR)/db/7_route.odb $(LANE850_VIEWS) $(ECO_SCRIPTS) flow/top/setup.tcl eco/top_round1.tcl $(TOP_SDC) constraints/ibwt_top.shift.sdc $(ECO_SDC),$(ECO_PERIOD)))
$(TOP850_DIR)/db/7_route.odb $(TOP850_DIR)/db/final.def &: $(TOP850_DIR)/stamps/round1.sum
	$(call layout,$(top850_env) ECO_START=$(TOP_DIR)/db/7_route.odb ECO_SDC=$(ECO_SDC),eco/top_round1.tcl,$(TOP850_DIR)/logs/round1.log)

$(TOP850_DIR)/final.gds: $(TOP850_DIR)/db/final.def $(LANE850_DIR)/final.gds $(LANE850_DIR)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $(TOP850_DIR)/db/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE850_DIR)/views/ibwt_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS)) --lane-gds $(LANE850_DIR)/final.gds --out $@ 2>&1 | tee $(TOP850_DIR)/logs/gds.log

TOP850_VIEWS := $(TOP850_DIR)/views/ibwt_top.lef $(addprefix $(TOP850_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$(TOP850_DIR)/views/ibwt_top.lef $(TOP850_DIR)/views/ibwt_top_slow.lib &: $(TOP850_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_env) FLOW_CORNER=slow,flow/top/views.tcl,$(TOP850_DIR)/logs/views_slow.log)
$(TOP850_DIR)/views/ibwt_top_typical.lib: $(TOP850_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_env) FLOW_CORNER=typical,flow/top/views.tcl,$(TOP850_DIR)/logs/views_typical.log)
$(TOP850_DIR)/views/ibwt_top_fast.lib: $(TOP850_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_env) FLOW_CORNER=fast,flow/top/views.tcl,$(TOP850_DIR)/logs/views_fast.log)

.PHONY: eco-lane eco-top gds-lane-850 gds-top-850 views-lane-850 views-top-850
eco-lane: $(LANE850_DIR)/db/final.odb
eco-top: $(TOP850_DIR)/db/7_route.odb
gds-lane-850: $(LANE850_DIR)/final.gds
gds-top-850: $(TOP850_DIR)/final.gds
views-lane-850: $(LANE850_VIEWS)
views-top-850: $(TOP850_VIEWS)

# Limits of each round
# The round's database is compared with its start: changed instances, added
# area, SLVT share, and macros, pins, outline, grid and clock tree unchanged.
ECO_LEFS := $(LAYOUT_LEFS) $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
# check-eco covers the 1 GHz revision too (eco/eco_1000.mk).
.PHONY: check-eco check-eco-lane check-eco-top
check-eco: check-eco-lane check-eco-top check-eco-1000
check-eco-lane: $(LANE850_DIR)/db/final.odb
	python3 scripts/eco_check.py --start $(LANE_DIR)/db/final.def --round $(LANE850_DIR)/db/final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --report $(LANE850_DIR)/reports/round1.limits.txt
check-eco-top: $(TOP850_DIR)/db/7_route.odb
	python3 scripts/eco_check.py --start $(TOP_DIR)/db/final.def --round $(TOP850_DIR)/db/final.def \
	  $(addprefix --lef ,$(ECO_LEFS) $(LANE850_DIR)/views/ibwt_lane.lef) --report $(TOP850_DIR)/reports/round1.limits.txt

# Sign-off of the 850 MHz revision
.PHONY: signoff-lane-850 signoff-top-850
signoff-lane-850: $(LANE850_DIR)/final.gds
	signoff run signoff/ibwt_lane-850.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_lane-850.full
signoff-top-850: $(TOP850_DIR)/final.gds $(TOP850_DIR)/db/final.def $(LANE850_VIEWS) $(REQUEST_STAGE_NETLIST)
	@mkdir -p $(SIGNOFF_DIR)
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top-850.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_top-850.full

# Parasitics and flat timing of the 850 MHz revision
.PHONY: spef-lane-850 spef-top-850 flat-timing-850
spef-lane-850: $(LANE850_DIR)/db/final.odb
	$(call layout,$(lane850_env),flow/lane/spef.tcl,$(LANE850_DIR)/logs/spef.log)
spef-top-850: $(TOP850_DIR)/db/7_route.odb
	$(call layout,$(top850_env),flow/top/spef.tcl,$(TOP850_DIR)/logs/spef.log)

FLAT850_DIR := $(CHECKS_DIR)/flat_timing_850
flat850_env = $(top850_env) FLOW_CHECK_DIR=$(FLAT850_DIR) FLOW_LANE_BUILD=$(LANE850_DIR) \
  FLOW_EXTRA_SDC=$(ECO_SDC) FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))
flat-timing-850: $(addprefix flat-timing-850-,$(FLAT_RUNS))
$(addprefix flat-timing-850-,$(FLAT_RUNS)): flat-timing-850-%:
	@rm -f $(FLAT850_DIR)/$*.log
	$(call layout,$(call flat850_env,$*),flow/top/flat_timing.tcl,$(FLAT850_DIR)/$*.log)
	@grep -q '^FLAT TIMING PASS' $(FLAT850_DIR)/$*.log || { echo "flat-timing-850-$*: no pass line in $(FLAT850_DIR)/$*.log"; exit 1; }

# Design descriptions of the revision, written from the base ones
.PHONY: designs-850 check-designs-850
designs-850:
	python3 scripts/design_revision.py --revision 850 ibwt_lane ibwt_top
check-designs-850:
	python3 scripts/design_revision.py --check --revision 850 ibwt_lane ibwt_top
