# Rectangular derivative of the 850 MHz top (release 1.4)
# The function of the ECO 2 revision (the frozen RTL with the ECO 1 and ECO 2
# patches, as copies under build/eco2/src) is built anew in a rectangular site at
# 850 MHz, with four copies of the 850 MHz spare lane as a hard macro. The
# rectangle has its own synthesis, floorplan, buffer, pin and spare scripts
# (flow/rect/) and build folder. It reuses the top's grid, placement, tree,
# route, view and extraction scripts unchanged, and the L's own scripts and
# stamps stay as they are.

RECT_DIR := build/top850_rect
RECT_NETLIST := $(RECT_DIR)/synth/ibwt_top.v
RECT_LANE_DIR := $(LANE850_SPARE_DIR)
RECT_LANE_VIEWS := $(LANE850_SPARE_VIEWS)
RECT_SCRIPTS := $(TOP_SCRIPTS) flow/rect/setup.tcl
rect_env = FLOW_DESIGN=ibwt_top FLOW_BUILD=$(RECT_DIR) FLOW_SDC=$(TOP_SDC) FLOW_NETLIST=$(RECT_NETLIST) \
  FLOW_LANE_LEF=$(RECT_LANE_DIR)/views/ibwt_lane.lef FLOW_LANE_LIB=$(RECT_LANE_DIR)/views/ibwt_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(RECT_LANE_DIR)/views/ibwt_lane_fast.lib CLK_CORE_PERIOD=$(ECO_PERIOD)

# Synthesis of the patched RTL at the revision's period
$(eval $(call content_stamp,$(RECT_DIR)/stamps/synth.sum,$(ECO2_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_SETTINGS) $(ECO_PERIOD)))
$(RECT_NETLIST): export CLK_CORE_PERIOD = $(ECO_PERIOD)
$(RECT_NETLIST): $(RECT_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_top,$(ECO2_TOP_RTL),$(TOP_SDC),$(RECT_DIR)/synth,ibwt_lane,rst_core_n rst_reg_n)

# Layout stages, each from the database of the one before
RECT_FLOORPLAN_PARTS := flow/rect/floorplan.tcl flow/rect/macros.tcl flow/rect/pins.tcl flow/top/macro_track.tcl \
  flow/top/lanes.tcl
$(eval $(call content_stamp,$(RECT_DIR)/stamps/floorplan.sum,$(RECT_NETLIST) $(TOP_SDC) $(RECT_LANE_VIEWS) \
  $(RECT_SCRIPTS) $(RECT_FLOORPLAN_PARTS),$(KIT_SETTINGS) $(ECO_PERIOD)))
$(RECT_DIR)/db/1_floorplan.odb: $(RECT_DIR)/stamps/floorplan.sum
	$(call layout,$(rect_env),flow/rect/floorplan.tcl,$(RECT_DIR)/logs/1_floorplan.log)

$(eval $(call content_stamp,$(RECT_DIR)/stamps/pdn.sum,$(RECT_DIR)/db/1_floorplan.odb $(TOP_SCRIPTS) flow/top/pdn.tcl))
$(RECT_DIR)/db/2_pdn.odb: $(RECT_DIR)/stamps/pdn.sum
	$(call layout,$(rect_env),flow/top/pdn.tcl,$(RECT_DIR)/logs/2_pdn.log)

$(eval $(call content_stamp,$(RECT_DIR)/stamps/scan.sum,$(RECT_DIR)/db/2_pdn.odb $(RECT_SCRIPTS) flow/rect/scan.tcl))
$(RECT_DIR)/db/3_scan.odb: $(RECT_DIR)/stamps/scan.sum
	$(call layout,$(rect_env),flow/rect/scan.tcl,$(RECT_DIR)/logs/3_scan.log)

$(eval $(call content_stamp,$(RECT_DIR)/stamps/place.sum,$(RECT_DIR)/db/3_scan.odb $(TOP_SCRIPTS) flow/top/place.tcl \
  flow/top/chains.tcl,$(ECO_PERIOD)))
$(RECT_DIR)/db/4_place.odb: $(RECT_DIR)/stamps/place.sum
	$(call layout,$(rect_env),flow/top/place.tcl,$(RECT_DIR)/logs/4_place.log)

$(eval $(call content_stamp,$(RECT_DIR)/stamps/cts.sum,$(RECT_DIR)/db/4_place.odb $(RECT_LANE_DIR)/views/ibwt_lane_fast.lib \
  $(TOP_SCRIPTS) flow/top/figures.tcl flow/top/cts.tcl constraints/ibwt_top.shift.sdc,$(ECO_PERIOD)))
$(RECT_DIR)/db/5_cts.odb: $(RECT_DIR)/stamps/cts.sum
	$(call layout,$(rect_env),flow/top/cts.tcl,$(RECT_DIR)/logs/5_cts.log)

$(eval $(call content_stamp,$(RECT_DIR)/stamps/route.sum,$(RECT_DIR)/db/5_cts.odb $(TOP_SCRIPTS) flow/top/figures.tcl \
  flow/top/route.tcl $(TOP_ROUTE_HOOK),$(ECO_PERIOD)))
$(RECT_DIR)/db/6_route.odb: $(RECT_DIR)/stamps/route.sum
	$(call layout,$(rect_env) FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) FLOW_ROUTE_STAGE=6_route,flow/top/route.tcl,$(RECT_DIR)/logs/7_route.log)

# Hold repair at the fast corner alone on the routed database (flow/rect/hold.tcl),
# then the setup check at the slow corner alone. 7_hold becomes 7_route and the
# final DEF and netlist.
$(eval $(call content_stamp,$(RECT_DIR)/stamps/hold.sum,$(RECT_DIR)/db/6_route.odb $(RECT_LANE_VIEWS) \
  $(RECT_LANE_DIR)/views/ibwt_lane_fast.lib $(RECT_SCRIPTS) flow/top/figures.tcl flow/rect/hold.tcl $(TOP_ROUTE_HOOK) \
  constraints/ibwt_top.shift.sdc,$(ECO_PERIOD)))
$(RECT_DIR)/db/7_route.odb $(RECT_DIR)/db/final.def &: $(RECT_DIR)/stamps/hold.sum
	$(call layout,$(rect_env) FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) FLOW_CORNER=fast,flow/rect/hold.tcl,$(RECT_DIR)/logs/8_hold_fast.log)
	$(call layout,$(rect_env) FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) FLOW_CORNER=slow,flow/rect/hold.tcl,$(RECT_DIR)/logs/8_hold_slow.log)
	cp $(RECT_DIR)/db/7_hold.def $(RECT_DIR)/db/final.def
	cp $(RECT_DIR)/db/7_hold.v $(RECT_DIR)/db/final.v
	cp $(RECT_DIR)/db/7_hold.odb $(RECT_DIR)/db/7_route.odb

# GDS, with the spare lane's own GDS in each lane
$(RECT_DIR)/final.gds: $(RECT_DIR)/db/final.def $(RECT_LANE_DIR)/final.gds $(RECT_LANE_DIR)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $(RECT_DIR)/db/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(RECT_LANE_DIR)/views/ibwt_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS)) --lane-gds $(RECT_LANE_DIR)/final.gds --out $@ 2>&1 | tee $(RECT_DIR)/logs/8_gds.log

# Views for the chip, each corner in a session of its own
RECT_VIEWS := $(RECT_DIR)/views/ibwt_top.lef $(addprefix $(RECT_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$(RECT_DIR)/views/ibwt_top.lef $(RECT_DIR)/views/ibwt_top_slow.lib &: $(RECT_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(rect_env) FLOW_CORNER=slow,flow/top/views.tcl,$(RECT_DIR)/logs/9_views_slow.log)
$(RECT_DIR)/views/ibwt_top_typical.lib: $(RECT_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(rect_env) FLOW_CORNER=typical,flow/top/views.tcl,$(RECT_DIR)/logs/9_views_typical.log)
$(RECT_DIR)/views/ibwt_top_fast.lib: $(RECT_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(rect_env) FLOW_CORNER=fast,flow/top/views.tcl,$(RECT_DIR)/logs/9_views_fast.log)

.PHONY: synth-rect floorplan-rect pdn-rect scan-rect place-rect cts-rect route-rect hold-rect gds-rect views-rect spef-rect
synth-rect: $(RECT_NETLIST)
floorplan-rect: $(RECT_DIR)/db/1_floorplan.odb
pdn-rect: $(RECT_DIR)/db/2_pdn.odb
scan-rect: $(RECT_DIR)/db/3_scan.odb
place-rect: $(RECT_DIR)/db/4_place.odb
cts-rect: $(RECT_DIR)/db/5_cts.odb
route-rect: $(RECT_DIR)/db/6_route.odb
hold-rect: $(RECT_DIR)/db/7_route.odb
gds-rect: $(RECT_DIR)/final.gds
views-rect: $(RECT_VIEWS)
spef-rect: $(RECT_DIR)/db/7_route.odb
	$(call layout,$(rect_env),flow/top/spef.tcl,$(RECT_DIR)/logs/spef.log)

# A script of one's own on a stage database, for inspection
.PHONY: rect-script
rect-script:
	$(call layout,$(rect_env),$(SCRIPT),$(RECT_DIR)/logs/script.log)

# Feed points of the rectangle's own bump array for the drop analysis
# The grid step writes them for the rectangle's grid, with the L's header; the
# copy names the derivative instead. The L's list stays as it is.
RECT_POWER_SOURCES := $(RECT_DIR)/reports/power_sources.toml
RECT_POWER_TOML := signoff/ibwt_top-850-rect.power.toml
define rect_power_sources
	@test -s $(RECT_POWER_SOURCES) || { echo "$(1): $(RECT_POWER_SOURCES) is missing"; exit 1; }
	@sed -n 3p $(RECT_POWER_SOURCES) | grep -qx '\[power\]' || { echo "$(1): $(RECT_POWER_SOURCES) has no [power] table on line 3"; exit 1; }
	@{ echo "# Bump feed points of the rectangular derivative's grid, written by flow/top/pdn.tcl"; \
	  echo "# on the rectangle's floorplan. make power-sources-rect copies them here."; \
	  tail -n +3 $(RECT_POWER_SOURCES); } > $(2)
endef
.PHONY: power-sources-rect check-power-sources-rect
power-sources-rect: $(RECT_DIR)/db/2_pdn.odb
	$(call rect_power_sources,$@,$(RECT_POWER_TOML))
check-power-sources-rect: $(RECT_DIR)/db/2_pdn.odb
	$(call rect_power_sources,$@,$(RECT_DIR)/reports/power_sources.rect.toml)
	@cmp -s $(RECT_DIR)/reports/power_sources.rect.toml $(RECT_POWER_TOML) || \
	  { echo "check-power-sources-rect: $(RECT_POWER_TOML) differs from the built grid; run make power-sources-rect"; exit 1; }
	@echo "check-power-sources-rect: $(RECT_POWER_TOML) equals the built grid's feed points"

# Pictures: the routed top, and the band's east end with the strip, the spare
# cells marked
RECT_IMAGES := $(RECT_DIR)/ibwt_top_rect.png $(RECT_DIR)/ibwt_top_rect_strip.png
.PHONY: picture-rect
picture-rect: $(RECT_DIR)/db/final.def flow/top/picture.tcl scripts/eco_picture.py
	FLOW_DEF=$(RECT_DIR)/db/final.def FLOW_IMAGE=$(RECT_DIR)/ibwt_top_rect.png FLOW_IMAGE_RESOLUTION=0.6 \
	  QT_QPA_PLATFORM=offscreen FLOW_LANE_LEF=$(RECT_LANE_DIR)/views/ibwt_lane.lef \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture.tcl > $(RECT_DIR)/logs/picture.log 2>&1
	@test -s $(RECT_DIR)/ibwt_top_rect.png || { echo "picture-rect: $(RECT_DIR)/ibwt_top_rect.png was not written"; exit 1; }
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(RECT_DIR)/db/final.def | grep -o '^ *- spare_[0-9]*_[a-z0-9_]*' \
	  | sed 's/^ *- //' > $(RECT_DIR)/reports/spare.cells.txt
	@test -s $(RECT_DIR)/reports/spare.cells.txt || { echo "picture-rect: no spare cell in $(RECT_DIR)/db/final.def"; exit 1; }
	$(PYTHON_EXE) scripts/eco_picture.py --def $(RECT_DIR)/db/final.def --changed $(RECT_DIR)/reports/spare.cells.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(RECT_LANE_DIR)/views/ibwt_lane.lef) --mark 2 \
	  --window 300 60 506 340 --out $(RECT_DIR)/ibwt_top_rect_strip.png

# Picture of the hold stage's buffers on the routed derivative
.PHONY: picture-hold-rect
picture-hold-rect: $(RECT_DIR)/db/final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(RECT_DIR)/db/final.def --changed $(RECT_DIR)/reports/7_hold.added.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(RECT_LANE_DIR)/views/ibwt_lane.lef) --mark 3 \
	  --out $(RECT_DIR)/ibwt_top_rect_hold.png

# Floorplan check: outline, aspect, channels, lane and buffer places, pin edges,
# layers and chains with the spare flops on them. The second target moves
# out_tvalid to the south edge of a copy of the placed DEF and needs the check
# to fail there, so that the rectangle branch is seen to catch a wrong edge.
RECT_CHECK_LEFS := $(LAYOUT_LEFS) $(RECT_LANE_DIR)/views/ibwt_lane.lef
.PHONY: check-floorplan-rect check-floorplan-rect-bad
check-floorplan-rect: $(RECT_DIR)/db/4_place.odb
	python3 scripts/check_floorplan.py rect --def $(RECT_DIR)/db/4_place.def \
	  --settings $(RECT_DIR)/reports/settings.json $(addprefix --lef ,$(RECT_CHECK_LEFS))
check-floorplan-rect-bad: $(RECT_DIR)/db/4_place.odb
	@mkdir -p $(RECT_DIR)/checks
	python3 scripts/move_pin.py --def $(RECT_DIR)/db/4_place.def --pin out_tvalid --edge south \
	  --out $(RECT_DIR)/checks/4_place.out_south.def
	@if python3 scripts/check_floorplan.py rect --def $(RECT_DIR)/checks/4_place.out_south.def \
	  --settings $(RECT_DIR)/reports/settings.json $(addprefix --lef ,$(RECT_CHECK_LEFS)) \
	  > $(RECT_DIR)/checks/out_south.log 2>&1; then \
	  echo "check-floorplan-rect-bad: the check passed a DEF with out_tvalid on the south edge"; exit 1; fi
	@grep '^FAIL 132 out_\* pins on the east edge, not out_tvalid' $(RECT_DIR)/checks/out_south.log || \
	  { echo "check-floorplan-rect-bad: the check failed, but not on out_tvalid's edge"; cat $(RECT_DIR)/checks/out_south.log; exit 1; }
	@echo "check-floorplan-rect-bad: the check fails on out_tvalid moved to the south edge, as it must"

# Constraints and taps before routing
.PHONY: early-rect
early-rect: $(RECT_DIR)/db/4_place.odb
	signoff run signoff/ibwt_top-850-rect.toml --early $(RECT_DIR)/db/4_place.def \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_top-850-rect.early

# Whole sign-off; the levels check reads the spare lane's verdict
.PHONY: signoff-top-850-rect
signoff-top-850-rect: $(RECT_DIR)/final.gds $(RECT_DIR)/db/final.def $(RECT_LANE_VIEWS) $(ECO2_RTL) $(ECO2_BENCH) \
  $(RECT_NETLIST)
	@mkdir -p $(SIGNOFF_DIR)
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top-850-rect.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/ibwt_top-850-rect.full

# Flat timing with four spare lanes, each mode and corner in a session, with the
# ten worst endpoints and the named path classes
FLAT_RECT_DIR := $(CHECKS_DIR)/flat_timing_850_rect
flat_rect_env = $(rect_env) FLOW_CHECK_DIR=$(FLAT_RECT_DIR) FLOW_LANE_BUILD=$(RECT_LANE_DIR) \
  FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))
.PHONY: flat-timing-850-rect $(addprefix flat-timing-850-rect-,$(FLAT_RUNS))
flat-timing-850-rect: $(addprefix flat-timing-850-rect-,$(FLAT_RUNS))
$(addprefix flat-timing-850-rect-,$(FLAT_RUNS)): flat-timing-850-rect-%:
	@rm -f $(FLAT_RECT_DIR)/$*.log
	$(call layout,$(call flat_rect_env,$*),flow/top/flat_named.tcl,$(FLAT_RECT_DIR)/$*.log)
	@grep -q '^FLAT TIMING PASS' $(FLAT_RECT_DIR)/$*.log || \
	  { echo "flat-timing-850-rect-$*: no pass line in $(FLAT_RECT_DIR)/$*.log"; exit 1; }
	@grep -q '^Named paths:' $(FLAT_RECT_DIR)/$*.log || \
	  { echo "flat-timing-850-rect-$*: no named paths in $(FLAT_RECT_DIR)/$*.log"; exit 1; }

# Scan shift through the derivative's netlist and the spare lane's. The lane's
# spare flops stay off its chains; the top's are on the chains, which the trace
# counts as ordinary scan flops.
.PHONY: scan-shift-850-rect
scan-shift-850-rect: $(RECT_DIR)/db/7_route.odb $(RECT_LANE_DIR)/db/final.odb
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_850_rect \
	  SCAN_SHIFT_TOP_NETLIST=$(RECT_DIR)/db/final.v SCAN_SHIFT_LANE_NETLIST=$(RECT_LANE_DIR)/db/final.v \
	  SCAN_SHIFT_SPARE='spare_*'

# The spare lane that the derivative places is release 1.3's: its final DEF,
# netlist and GDS must give the SHA-256 of that release before the top uses it
RECT_LANE_SUMS := runs/sha256_1cddd1a_spare.txt
.PHONY: check-rect-lane
check-rect-lane: $(RECT_LANE_DIR)/final.gds
	@mkdir -p $(RECT_DIR)/checks
	scripts/release_sums.sh build "$(notdir $(RECT_LANE_DIR))" > $(RECT_DIR)/checks/lane_sums.txt
	@grep ' $(notdir $(RECT_LANE_DIR))/' $(RECT_LANE_SUMS) > $(RECT_DIR)/checks/lane_sums.release.txt || \
	  { echo "check-rect-lane: $(RECT_LANE_SUMS) has no line for $(notdir $(RECT_LANE_DIR))"; exit 1; }
	@test $$(wc -l < $(RECT_DIR)/checks/lane_sums.release.txt) -eq 3 || \
	  { echo "check-rect-lane: $(RECT_LANE_SUMS) does not give three files of the lane"; exit 1; }
	@diff $(RECT_DIR)/checks/lane_sums.release.txt $(RECT_DIR)/checks/lane_sums.txt || \
	  { echo "check-rect-lane: the spare lane differs from release 1.3"; exit 1; }
	@echo "check-rect-lane: the spare lane's DEF, netlist and GDS equal release 1.3's"

# Hand-off: the derivative's top with its DEF; the lanes are the spare lane of
# the 850 MHz spare-cell revision (handoff-850-spare), unchanged
.PHONY: handoff-850-rect
handoff-850-rect: gds-rect views-rect
	$(MAKE) --no-print-directory spef-rect
	$(call handoff_level,850_rect,ibwt_top,$(RECT_DIR),$(rect_env))
	cp $(RECT_DIR)/db/final.def $(HANDOFF_DIR)/850_rect/ibwt_top/ibwt_top.def

# The same named path classes in the flat timing of the L's ECO 2 top, for the
# record's comparison (its own constraints, with the 850 MHz additions). There
# ECO 2 put STOP_ON_ERROR into the spare flop of island 017 and the
# distributor's copy into that of island 010 (eco/stop_on_error.tcl).
FLAT_NAMED_ECO2_DIR := $(CHECKS_DIR)/flat_named_850_eco2
.PHONY: flat-named-850-eco2 $(addprefix flat-named-850-eco2-,$(FLAT_RUNS))
flat-named-850-eco2: $(addprefix flat-named-850-eco2-,$(FLAT_RUNS))
$(addprefix flat-named-850-eco2-,$(FLAT_RUNS)): flat-named-850-eco2-%:
	@rm -f $(FLAT_NAMED_ECO2_DIR)/$*.log
	$(call layout,$(filter-out FLOW_CHECK_DIR=%,$(call flat850_eco2_env,$*)) FLOW_CHECK_DIR=$(FLAT_NAMED_ECO2_DIR) \
	  FLOW_NAMED_STOP=spare_017_dff FLOW_NAMED_STOP_COPY=spare_010_dff,flow/top/flat_named.tcl,$(FLAT_NAMED_ECO2_DIR)/$*.log)
	@grep -q '^Named paths:' $(FLAT_NAMED_ECO2_DIR)/$*.log || \
	  { echo "flat-named-850-eco2-$*: no named paths in $(FLAT_NAMED_ECO2_DIR)/$*.log"; exit 1; }
