# Layout stages of the lane and the top

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# Cell views
# Synthesis picks from LVT and RVT. SLVT stays out of the netlist so that the
# base keeps its share of SLVT cells far below the specification's limit.
VT_FLAVORS := LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT_FLAVORS),\
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_NAMES := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(KIT_LIB)/$(name).lib)
SLOW_LIBS := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call cell_libs,FF) $(MACRO_LIBS)
TYPICAL_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(KIT_LEF)/$(name).lef)

# Cells kept out of every netlist
# DFFHQx4 has no scan twin, the negative-edge and asynchronous flops have no scan
# flop to swap to, and the fractional sizes crowd the pins of the kit's rows.
DONT_USE_CELLS := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

export FLOW_HOME
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_MACRO_LEFS := $(MACRO_LEFS)
export FLOW_SLOW_LIBS := $(SLOW_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_TYPICAL_LIBS := $(TYPICAL_LIBS)
export FLOW_DONT_USE := $(DONT_USE_CELLS)

# Sources
RTL_COMMON := $(sort $(wildcard rtl/common/*.v rtl/common/*.sv))
LANE_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.v rtl/lane/*.sv))
TOP_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.v rtl/top/*.sv)) $(sort $(wildcard rtl/lane/*.v rtl/lane/*.sv))
LANE_SDC := constraints/ibwt_lane.func.sdc
TOP_SDC := constraints/ibwt_top.func.sdc
FLOW_LIB := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))

LANE_DIR := build/lane
TOP_DIR := build/top

# Content stamps
# A stage reruns only when the checksum of one of its inputs, or one of the
# settings named, changes. A touched file or a rebuilt but identical database
# does not restart the stages after it.
# $(1) stamp file, $(2) inputs, $(3) settings
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@test -n "$(strip $(2))" || { echo "$(1): no input files"; exit 1; }
	@{ sha256sum $(2); echo "$(strip $(3))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:
.PHONY: FORCE

# Lane synthesis
LANE_NETLIST := $(LANE_DIR)/synth/ibwt_lane.v
KIT_SETTINGS = $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS)
$(eval $(call content_stamp,$(LANE_DIR)/stamps/synth.sum,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(KIT_SETTINGS)))
$(LANE_NETLIST): $(LANE_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_DIR)/synth,,rst_core_n)

# Lane layout stages
# Each stage saves a database and a DEF, and the next one starts from them.
LANE_SCRIPTS := $(FLOW_LIB) flow/lane/setup.tcl
lane_env = FLOW_DESIGN=ibwt_lane FLOW_BUILD=$(LANE_DIR) FLOW_SDC=$(LANE_SDC) \
  FLOW_NETLIST=$(LANE_NETLIST)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/floorplan.sum,$(LANE_NETLIST) $(LANE_SDC) $(LANE_SCRIPTS) flow/lane/floorplan.tcl,$(KIT_SETTINGS)))
$(LANE_DIR)/db/1_floorplan.odb: $(LANE_DIR)/stamps/floorplan.sum
	$(call layout,$(lane_env),flow/lane/floorplan.tcl,$(LANE_DIR)/logs/1_floorplan.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/pdn.sum,$(LANE_DIR)/db/1_floorplan.odb $(LANE_SCRIPTS) flow/lane/pdn.tcl))
$(LANE_DIR)/db/2_pdn.odb: $(LANE_DIR)/stamps/pdn.sum
	$(call layout,$(lane_env),flow/lane/pdn.tcl,$(LANE_DIR)/logs/2_pdn.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/scan.sum,$(LANE_DIR)/db/2_pdn.odb $(LANE_SCRIPTS) flow/lane/scan.tcl))
$(LANE_DIR)/db/3_scan.odb: $(LANE_DIR)/stamps/scan.sum
	$(call layout,$(lane_env),flow/lane/scan.tcl,$(LANE_DIR)/logs/3_scan.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/place.sum,$(LANE_DIR)/db/3_scan.odb $(LANE_SCRIPTS) flow/lane/place.tcl))
$(LANE_DIR)/db/4_place.odb: $(LANE_DIR)/stamps/place.sum
	$(call layout,$(lane_env),flow/lane/place.tcl,$(LANE_DIR)/logs/4_place.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/cts.sum,$(LANE_DIR)/db/4_place.odb $(LANE_SCRIPTS) flow/lane/cts.tcl))
$(LANE_DIR)/db/5_cts.odb: $(LANE_DIR)/stamps/cts.sum
	$(call layout,$(lane_env),flow/lane/cts.tcl,$(LANE_DIR)/logs/5_cts.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/groute.sum,$(LANE_DIR)/db/5_cts.odb $(LANE_SCRIPTS) flow/lane/groute.tcl))
$(LANE_DIR)/db/6_groute.odb: $(LANE_DIR)/stamps/groute.sum
	$(call layout,$(lane_env),flow/lane/groute.tcl,$(LANE_DIR)/logs/6_groute.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/route.sum,$(LANE_DIR)/db/6_groute.odb $(LANE_SCRIPTS) flow/lane/route.tcl))
$(LANE_DIR)/db/7_route.odb: $(LANE_DIR)/stamps/route.sum
	$(call layout,$(lane_env),flow/lane/route.tcl,$(LANE_DIR)/logs/7_route.log)

$(eval $(call content_stamp,$(LANE_DIR)/stamps/final.sum,$(LANE_DIR)/db/7_route.odb $(LANE_SCRIPTS) flow/lane/finish.tcl))
$(LANE_DIR)/db/final.odb: $(LANE_DIR)/stamps/final.sum
	$(call layout,$(lane_env),flow/lane/finish.tcl,$(LANE_DIR)/logs/8_final.log)

# Lane GDS
# The memories have no layout in the kit and stay empty cells, so their pins are
# checked against the LEF alone.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
$(LANE_DIR)/final.gds: $(LANE_DIR)/db/final.odb flow/lib/merge_gds.py
	python3 flow/lib/merge_gds.py --def $(LANE_DIR)/db/final.def --top ibwt_lane \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --black-box 'fake*' --out $@ 2>&1 | tee $(LANE_DIR)/logs/9_gds.log

# Lane views for the top
# Each corner is written in a session of its own, from constraints without the
# driving cells, so that the clock-to-output of one corner is not taken for another.
$(LANE_DIR)/views/ibwt_lane.lef $(LANE_DIR)/views/ibwt_lane_slow.lib: $(LANE_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane_env) FLOW_CORNER=slow,flow/lane/views.tcl,$(LANE_DIR)/logs/5_views_slow.log)
$(LANE_DIR)/views/ibwt_lane_typical.lib: $(LANE_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane_env) FLOW_CORNER=typical,flow/lane/views.tcl,$(LANE_DIR)/logs/5_views_typical.log)
$(LANE_DIR)/views/ibwt_lane_fast.lib: $(LANE_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane_env) FLOW_CORNER=fast,flow/lane/views.tcl,$(LANE_DIR)/logs/5_views_fast.log)

# Lane picture
$(LANE_DIR)/ibwt_lane_place.png: $(LANE_DIR)/db/4_place.odb flow/lib/picture.tcl
	FLOW_DEF=$(LANE_DIR)/db/4_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1
$(LANE_DIR)/ibwt_lane_route.png: $(LANE_DIR)/db/final.odb flow/lane/picture.tcl
	FLOW_DEF=$(LANE_DIR)/db/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lane/picture.tcl > $(LANE_DIR)/logs/picture_route.log 2>&1

# Lane targets
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane cts-lane groute-lane route-lane final-lane gds-lane signoff-lane views-lane picture-lane
synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_DIR)/db/1_floorplan.odb
pdn-lane: $(LANE_DIR)/db/2_pdn.odb
scan-lane: $(LANE_DIR)/db/3_scan.odb
place-lane: $(LANE_DIR)/db/4_place.odb
cts-lane: $(LANE_DIR)/db/5_cts.odb
groute-lane: $(LANE_DIR)/db/6_groute.odb
route-lane: $(LANE_DIR)/db/7_route.odb
final-lane: $(LANE_DIR)/db/final.odb
gds-lane: $(LANE_DIR)/final.gds
signoff-lane: $(LANE_DIR)/final.gds
	signoff run signoff/ibwt_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_lane.full
views-lane: $(LANE_DIR)/views/ibwt_lane.lef $(addprefix $(LANE_DIR)/views/ibwt_lane_,slow.lib typical.lib fast.lib)
picture-lane: $(LANE_DIR)/ibwt_lane_place.png $(LANE_DIR)/ibwt_lane_route.png

# Top synthesis
# The lane stays a black box here. Its timing comes from the lane's own view once
# the lane has been placed.
# The L top was laid out from the register port as it stood before its third
# request flop, which an ECO on the routed top adds (eco/request_stage.mk). Its
# synthesis reads that file, made by taking the ECO's patch back out of a copy
# of the RTL. Every other step reads the RTL itself.
TOP_FROZEN_REG_IF := build/frozen/rtl/top/ibwt_reg_if.v
TOP_LAYOUT_RTL := $(patsubst rtl/top/ibwt_reg_if.v,$(TOP_FROZEN_REG_IF),$(TOP_RTL))
$(TOP_FROZEN_REG_IF): rtl/top/ibwt_reg_if.v eco/request_stage_rtl.patch
	@rm -rf $(@D)/.patch && mkdir -p $(@D)/.patch/rtl/top
	cp rtl/top/ibwt_reg_if.v $(@D)/.patch/rtl/top/
	patch --batch --reverse --no-backup-if-mismatch -p1 -d $(@D)/.patch < eco/request_stage_rtl.patch
	mv $(@D)/.patch/rtl/top/ibwt_reg_if.v $@
	@rm -rf $(@D)/.patch

TOP_NETLIST := $(TOP_DIR)/synth/ibwt_top.v
# The RTL's own synthesis, which the sign-off and equivalence of the L top read
REQUEST_STAGE_DIR := build/request_stage
REQUEST_STAGE_NETLIST := $(REQUEST_STAGE_DIR)/synth/ibwt_top.v
$(eval $(call content_stamp,$(TOP_DIR)/stamps/synth.sum,$(TOP_LAYOUT_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_SETTINGS)))
$(TOP_NETLIST): $(TOP_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_top,$(TOP_LAYOUT_RTL),$(TOP_SDC),$(TOP_DIR)/synth,ibwt_lane,rst_core_n rst_reg_n)

# Top layout stages
# The top places the lane from its abstract and slow timing view.
TOP_SCRIPTS := $(FLOW_LIB) flow/top/setup.tcl
LANE_VIEWS := $(LANE_DIR)/views/ibwt_lane.lef $(LANE_DIR)/views/ibwt_lane_slow.lib
top_env = FLOW_DESIGN=ibwt_top FLOW_BUILD=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_LANE_LEF=$(LANE_DIR)/views/ibwt_lane.lef \
  FLOW_LANE_LIB=$(LANE_DIR)/views/ibwt_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(LANE_DIR)/views/ibwt_lane_fast.lib

# The floorplan's stamp takes in the parts that it sources.
TOP_FLOORPLAN_PARTS := flow/top/macro_track.tcl flow/top/lanes.tcl flow/top/macros.tcl flow/top/pins.tcl
$(eval $(call content_stamp,$(TOP_DIR)/stamps/floorplan.sum,$(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEWS) $(TOP_SCRIPTS) flow/top/floorplan.tcl $(TOP_FLOORPLAN_PARTS),$(KIT_SETTINGS)))
$(TOP_DIR)/db/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sum
	$(call layout,$(top_env),flow/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(eval $(call content_stamp,$(TOP_DIR)/stamps/pdn.sum,$(TOP_DIR)/db/1_floorplan.odb $(TOP_SCRIPTS) flow/top/pdn.tcl))
$(TOP_DIR)/db/2_pdn.odb: $(TOP_DIR)/stamps/pdn.sum
	$(call layout,$(top_env),flow/top/pdn.tcl,$(TOP_DIR)/logs/2_pdn.log)

$(eval $(call content_stamp,$(TOP_DIR)/stamps/scan.sum,$(TOP_DIR)/db/2_pdn.odb $(TOP_SCRIPTS) flow/top/scan.tcl))
$(TOP_DIR)/db/3_scan.odb: $(TOP_DIR)/stamps/scan.sum
	$(call layout,$(top_env),flow/top/scan.tcl,$(TOP_DIR)/logs/3_scan.log)

$(eval $(call content_stamp,$(TOP_DIR)/stamps/place.sum,$(TOP_DIR)/db/3_scan.odb $(TOP_SCRIPTS) flow/top/place.tcl))
$(TOP_DIR)/db/4_place.odb: $(TOP_DIR)/stamps/place.sum
	$(call layout,$(top_env),flow/top/place.tcl,$(TOP_DIR)/logs/4_place.log)

# From the tree on, the top is timed in both modes at the slow and fast corners.
$(eval $(call content_stamp,$(TOP_DIR)/stamps/cts.sum,$(TOP_DIR)/db/4_place.odb $(LANE_DIR)/views/ibwt_lane_fast.lib $(TOP_SCRIPTS) flow/top/figures.tcl flow/top/cts.tcl constraints/ibwt_top.shift.sdc))
$(TOP_DIR)/db/5_cts.odb: $(TOP_DIR)/stamps/cts.sum
	$(call layout,$(top_env),flow/top/cts.tcl,$(TOP_DIR)/logs/5_cts.log)

# The route stage sources the router's own steps from a hook in tools/. Its
# database goes to the register port's ECO, which writes 7_route and the final
# views (eco/request_stage.mk).
TOP_ROUTE_HOOK := tools/top_route.tcl
$(eval $(call content_stamp,$(TOP_DIR)/stamps/route.sum,$(TOP_DIR)/db/5_cts.odb $(TOP_SCRIPTS) flow/top/figures.tcl flow/top/route.tcl $(TOP_ROUTE_HOOK)))
$(TOP_DIR)/db/6_route.odb: $(TOP_DIR)/stamps/route.sum
	$(call layout,$(top_env) FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) FLOW_ROUTE_STAGE=6_route,flow/top/route.tcl,$(TOP_DIR)/logs/6_route.log)

# Top GDS
# The lanes come from the lane's own GDS and the output buffers stay empty cells.
TOP_GDS := $(TOP_DIR)/final.gds
LANE_GDS := $(LANE_DIR)/final.gds
$(TOP_GDS): $(TOP_DIR)/db/final.def $(LANE_GDS) $(LANE_DIR)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $(TOP_DIR)/db/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_DIR)/views/ibwt_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS)) --lane-gds $(LANE_GDS) --out $@ 2>&1 | tee $(TOP_DIR)/logs/8_gds.log

# Top picture of the routed layout
$(TOP_DIR)/ibwt_top_route.png: $(TOP_DIR)/db/final.def flow/top/picture.tcl
	FLOW_DEF=$(TOP_DIR)/db/final.def FLOW_IMAGE=$@ FLOW_IMAGE_RESOLUTION=0.8 QT_QPA_PLATFORM=offscreen \
	FLOW_LANE_LEF=$(LANE_DIR)/views/ibwt_lane.lef \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_route.log 2>&1
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Top views for the chip
# As for the lane, each corner is written in a session of its own, from
# constraints without the driving cells.
TOP_VIEWS := $(TOP_DIR)/views/ibwt_top.lef $(addprefix $(TOP_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$(TOP_DIR)/views/ibwt_top.lef $(TOP_DIR)/views/ibwt_top_slow.lib &: $(TOP_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top_env) FLOW_CORNER=slow,flow/top/views.tcl,$(TOP_DIR)/logs/9_views_slow.log)
$(TOP_DIR)/views/ibwt_top_typical.lib: $(TOP_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top_env) FLOW_CORNER=typical,flow/top/views.tcl,$(TOP_DIR)/logs/9_views_typical.log)
$(TOP_DIR)/views/ibwt_top_fast.lib: $(TOP_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top_env) FLOW_CORNER=fast,flow/top/views.tcl,$(TOP_DIR)/logs/9_views_fast.log)

# Whole sign-off of the top
.PHONY: signoff-top
signoff-top: $(TOP_GDS) $(TOP_DIR)/db/final.def $(REQUEST_STAGE_NETLIST)
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_top.full

.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top route-top gds-top picture-top views-top
views-top: $(TOP_VIEWS)
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/db/1_floorplan.odb
pdn-top: $(TOP_DIR)/db/2_pdn.odb
scan-top: $(TOP_DIR)/db/3_scan.odb
place-top: $(TOP_DIR)/db/4_place.odb
cts-top: $(TOP_DIR)/db/5_cts.odb
route-top: $(TOP_DIR)/db/7_route.odb
gds-top: $(TOP_GDS)
picture-top: $(TOP_DIR)/ibwt_top_route.png

# Floorplan and scan targets
LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top
check-floorplan: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE_DIR)/db/4_place.odb
	python3 scripts/check_floorplan.py lane --def $(LANE_DIR)/db/4_place.def \
	  --settings $(LANE_DIR)/reports/settings.json $(addprefix --lef ,$(LAYOUT_LEFS))
check-floorplan-top: $(TOP_DIR)/db/4_place.odb
	python3 scripts/check_floorplan.py top --def $(TOP_DIR)/db/4_place.def \
	  --settings $(TOP_DIR)/reports/settings.json $(addprefix --lef ,$(LAYOUT_LEFS) $(LANE_DIR)/views/ibwt_lane.lef)

# A script of one's own on a stage database, for inspection
.PHONY: lane-script top-script
lane-script:
	$(call layout,$(lane_env),$(SCRIPT),$(LANE_DIR)/logs/script.log)
top-script:
	$(call layout,$(top_env),$(SCRIPT),$(TOP_DIR)/logs/script.log)

# The value of a variable, for scripts
print-%:
	@echo $($*)
