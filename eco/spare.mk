# Spare-cell revision of the 850 MHz line
# The lane's islands go into the routed 850 MHz lane, the top's into the
# routed 850 MHz ECO 1 top, which then reads the spare lane's views. The start
# databases are only read here.

LANE850_SPARE_DIR := build/lane850_spare
TOP850_SPARE_DIR := build/top850_spare
SPARE_SCRIPTS := eco/spare.tcl eco/rounds.tcl $(ECO_SCRIPTS) $(ECO1000_SCRIPTS) constraints/ibwt_lane.shift.sdc \
  constraints/ibwt_top.shift.sdc

# Grid pitch (um), the modules that get islands of their own, how many each,
# and how far a spare flop may sit from the sinks of its clock leaf (um)
lane_spare_settings = SPARE_PITCH=20 SPARE_CONTROL='u_chaser u_front.u_scatter u_front.u_counter u_front.u_loader' \
  SPARE_CONTROL_ISLANDS=3 SPARE_LEAF_REACH=25
top_spare_settings = SPARE_PITCH=70 SPARE_CONTROL='u_regs u_dist u_order u_reorder' SPARE_CONTROL_ISLANDS=2 \
  SPARE_LEAF_REACH=40

lane850_spare_env = FLOW_DESIGN=ibwt_lane FLOW_LEVEL=lane FLOW_BUILD=$(LANE850_SPARE_DIR) FLOW_SDC=$(LANE_SDC) \
  FLOW_NETLIST=$(LANE_NETLIST) CLK_CORE_PERIOD=$(ECO_PERIOD) ECO_SDC=$(ECO_SDC)
top850_spare_env = FLOW_DESIGN=ibwt_top FLOW_LEVEL=top FLOW_BUILD=$(TOP850_SPARE_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_LANE_LEF=$(LANE850_SPARE_DIR)/views/ibwt_lane.lef \
  FLOW_LANE_LIB=$(LANE850_SPARE_DIR)/views/ibwt_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(LANE850_SPARE_DIR)/views/ibwt_lane_fast.lib CLK_CORE_PERIOD=$(ECO_PERIOD) \
  ECO_SDC=$(ECO_SDC) $(rev1000_libs)

# Lane
$(eval $(call content_stamp,$(LANE850_SPARE_DIR)/stamps/spare.sum,$(LANE850_DIR)/db/final.odb $(SPARE_SCRIPTS) \
  flow/lane/setup.tcl $(LANE_SDC) $(ECO_SDC),$(ECO_PERIOD) $(lane_spare_settings)))
$(LANE850_SPARE_DIR)/db/final.odb $(LANE850_SPARE_DIR)/db/final.def &: $(LANE850_SPARE_DIR)/stamps/spare.sum
	$(call layout,$(lane850_spare_env) $(lane_spare_settings) ECO_START=$(LANE850_DIR)/db/final.odb,eco/spare.tcl,$(LANE850_SPARE_DIR)/logs/spare.log)
	cp $(LANE850_SPARE_DIR)/db/spare.def $(LANE850_SPARE_DIR)/db/final.def
	cp $(LANE850_SPARE_DIR)/db/spare.v $(LANE850_SPARE_DIR)/db/final.v
	cp $(LANE850_SPARE_DIR)/db/spare.odb $(LANE850_SPARE_DIR)/db/final.odb

$(LANE850_SPARE_DIR)/final.gds: $(LANE850_SPARE_DIR)/db/final.def flow/lib/merge_gds.py
	python3 flow/lib/merge_gds.py --def $(LANE850_SPARE_DIR)/db/final.def --top ibwt_lane \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --black-box 'fake*' --out $@ 2>&1 | tee $(LANE850_SPARE_DIR)/logs/gds.log

LANE850_SPARE_VIEWS := $(LANE850_SPARE_DIR)/views/ibwt_lane.lef \
  $(addprefix $(LANE850_SPARE_DIR)/views/ibwt_lane_,slow.lib typical.lib fast.lib)
$(LANE850_SPARE_DIR)/views/ibwt_lane.lef $(LANE850_SPARE_DIR)/views/ibwt_lane_slow.lib &: $(LANE850_SPARE_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane850_spare_env) FLOW_CORNER=slow,flow/lane/views.tcl,$(LANE850_SPARE_DIR)/logs/views_slow.log)
$(LANE850_SPARE_DIR)/views/ibwt_lane_typical.lib: $(LANE850_SPARE_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane850_spare_env) FLOW_CORNER=typical,flow/lane/views.tcl,$(LANE850_SPARE_DIR)/logs/views_typical.log)
$(LANE850_SPARE_DIR)/views/ibwt_lane_fast.lib: $(LANE850_SPARE_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane850_spare_env) FLOW_CORNER=fast,flow/lane/views.tcl,$(LANE850_SPARE_DIR)/logs/views_fast.log)

# Top
$(eval $(call content_stamp,$(TOP850_SPARE_DIR)/stamps/spare.sum,$(TOP850_ECO1_DIR)/db/7_route.odb $(LANE850_SPARE_VIEWS) \
  $(SPARE_SCRIPTS) flow/top/setup.tcl $(TOP_SDC) $(ECO_SDC),$(ECO_PERIOD) $(top_spare_settings)))
$(TOP850_SPARE_DIR)/db/7_route.odb $(TOP850_SPARE_DIR)/db/final.def &: $(TOP850_SPARE_DIR)/stamps/spare.sum
	$(call layout,$(top850_spare_env) $(top_spare_settings) ECO_START=$(TOP850_ECO1_DIR)/db/7_route.odb,eco/spare.tcl,$(TOP850_SPARE_DIR)/logs/spare.log)
	cp $(TOP850_SPARE_DIR)/db/spare.def $(TOP850_SPARE_DIR)/db/final.def
	cp $(TOP850_SPARE_DIR)/db/spare.v $(TOP850_SPARE_DIR)/db/final.v
	cp $(TOP850_SPARE_DIR)/db/spare.odb $(TOP850_SPARE_DIR)/db/7_route.odb

$(TOP850_SPARE_DIR)/final.gds: $(TOP850_SPARE_DIR)/db/final.def $(LANE850_SPARE_DIR)/final.gds $(LANE850_SPARE_DIR)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $(TOP850_SPARE_DIR)/db/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE850_SPARE_DIR)/views/ibwt_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(SLVT_GDS)) --lane-gds $(LANE850_SPARE_DIR)/final.gds --out $@ 2>&1 | tee $(TOP850_SPARE_DIR)/logs/gds.log

TOP850_SPARE_VIEWS := $(TOP850_SPARE_DIR)/views/ibwt_top.lef $(addprefix $(TOP850_SPARE_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$(TOP850_SPARE_DIR)/views/ibwt_top.lef $(TOP850_SPARE_DIR)/views/ibwt_top_slow.lib &: $(TOP850_SPARE_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_spare_env) FLOW_CORNER=slow,flow/top/views.tcl,$(TOP850_SPARE_DIR)/logs/views_slow.log)
$(TOP850_SPARE_DIR)/views/ibwt_top_typical.lib: $(TOP850_SPARE_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_spare_env) FLOW_CORNER=typical,flow/top/views.tcl,$(TOP850_SPARE_DIR)/logs/views_typical.log)
$(TOP850_SPARE_DIR)/views/ibwt_top_fast.lib: $(TOP850_SPARE_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_spare_env) FLOW_CORNER=fast,flow/top/views.tcl,$(TOP850_SPARE_DIR)/logs/views_fast.log)

.PHONY: spare-lane spare-top gds-lane-850-spare gds-top-850-spare views-lane-850-spare views-top-850-spare \
  signoff-lane-850-spare signoff-top-850-spare spef-lane-850-spare spef-top-850-spare
spare-lane: $(LANE850_SPARE_DIR)/db/final.odb
spare-top: $(TOP850_SPARE_DIR)/db/7_route.odb
gds-lane-850-spare: $(LANE850_SPARE_DIR)/final.gds
gds-top-850-spare: $(TOP850_SPARE_DIR)/final.gds
views-lane-850-spare: $(LANE850_SPARE_VIEWS)
views-top-850-spare: $(TOP850_SPARE_VIEWS)
spef-lane-850-spare: $(LANE850_SPARE_DIR)/db/final.odb
	$(call layout,$(lane850_spare_env),flow/lane/spef.tcl,$(LANE850_SPARE_DIR)/logs/spef.log)
spef-top-850-spare: $(TOP850_SPARE_DIR)/db/7_route.odb
	$(call layout,$(top850_spare_env),flow/top/spef.tcl,$(TOP850_SPARE_DIR)/logs/spef.log)

# Sign-off; the top's levels check reads the spare lane's verdict
signoff-lane-850-spare: $(LANE850_SPARE_DIR)/final.gds $(LANE850_SPARE_DIR)/db/final.def
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/ibwt_lane-850-spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_lane-850-spare.full
signoff-top-850-spare: $(TOP850_SPARE_DIR)/final.gds $(TOP850_SPARE_DIR)/db/final.def $(LANE850_SPARE_VIEWS) $(ECO1_REGS) \
  $(ECO1_BENCH) $(ECO1_NETLIST)
	@mkdir -p $(SIGNOFF_DIR)
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top-850-spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/ibwt_top-850-spare.full

# Pictures of both spare levels with the spare cells marked
.PHONY: picture-spare
picture-spare: scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(LANE850_SPARE_DIR)/db/final.def --changed $(LANE850_SPARE_DIR)/reports/spare.changed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --mark 1 --out $(LANE850_SPARE_DIR)/ibwt_lane_spare.png
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP850_SPARE_DIR)/db/final.def --changed $(TOP850_SPARE_DIR)/reports/spare.changed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE850_SPARE_DIR)/views/ibwt_lane.lef) --mark 3 \
	  --out $(TOP850_SPARE_DIR)/ibwt_top_spare.png

# Flat timing with four spare lanes, and scan shift through the spare netlists
FLAT850_SPARE_DIR := $(CHECKS_DIR)/flat_timing_850_spare
flat850_spare_env = $(top850_spare_env) FLOW_CHECK_DIR=$(FLAT850_SPARE_DIR) FLOW_LANE_BUILD=$(LANE850_SPARE_DIR) \
  FLOW_EXTRA_SDC=$(ECO_SDC) FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))
.PHONY: flat-timing-850-spare $(addprefix flat-timing-850-spare-,$(FLAT_RUNS)) scan-shift-850-spare
flat-timing-850-spare: $(addprefix flat-timing-850-spare-,$(FLAT_RUNS))
$(addprefix flat-timing-850-spare-,$(FLAT_RUNS)): flat-timing-850-spare-%:
	@rm -f $(FLAT850_SPARE_DIR)/$*.log
	$(call layout,$(call flat850_spare_env,$*),flow/top/flat_timing.tcl,$(FLAT850_SPARE_DIR)/$*.log)
	@grep -q '^FLAT TIMING PASS' $(FLAT850_SPARE_DIR)/$*.log || \
	  { echo "flat-timing-850-spare-$*: no pass line in $(FLAT850_SPARE_DIR)/$*.log"; exit 1; }

scan-shift-850-spare: $(TOP850_SPARE_DIR)/db/7_route.odb $(LANE850_SPARE_DIR)/db/final.odb
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_850_spare \
	  SCAN_SHIFT_TOP_NETLIST=$(TOP850_SPARE_DIR)/db/final.v SCAN_SHIFT_LANE_NETLIST=$(LANE850_SPARE_DIR)/db/final.v \
	  SCAN_SHIFT_SPARE='spare_*' 
