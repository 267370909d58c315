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

# Lane views for the top
# Each corner is written in a session of its own, from constraints without the
# driving cells, so that the clock-to-output of one corner is not taken for another.
$(LANE_DIR)/views/ibwt_lane.lef $(LANE_DIR)/views/ibwt_lane_slow.lib: $(LANE_DIR)/db/4_place.odb flow/lane/views.tcl
	$(call layout,$(lane_env) FLOW_CORNER=slow,flow/lane/views.tcl,$(LANE_DIR)/logs/5_views_slow.log)
$(LANE_DIR)/views/ibwt_lane_typical.lib: $(LANE_DIR)/db/4_place.odb flow/lane/views.tcl
	$(call layout,$(lane_env) FLOW_CORNER=typical,flow/lane/views.tcl,$(LANE_DIR)/logs/5_views_typical.log)
$(LANE_DIR)/views/ibwt_lane_fast.lib: $(LANE_DIR)/db/4_place.odb flow/lane/views.tcl
	$(call layout,$(lane_env) FLOW_CORNER=fast,flow/lane/views.tcl,$(LANE_DIR)/logs/5_views_fast.log)

# Lane picture
$(LANE_DIR)/ibwt_lane_place.png: $(LANE_DIR)/db/4_place.odb flow/lib/picture.tcl
	FLOW_DEF=$(LANE_DIR)/db/4_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1

# Lane targets
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane views-lane picture-lane
synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_DIR)/db/1_floorplan.odb
pdn-lane: $(LANE_DIR)/db/2_pdn.odb
scan-lane: $(LANE_DIR)/db/3_scan.odb
place-lane: $(LANE_DIR)/db/4_place.odb
views-lane: $(LANE_DIR)/views/ibwt_lane.lef $(addprefix $(LANE_DIR)/views/ibwt_lane_,slow.lib typical.lib fast.lib)
picture-lane: $(LANE_DIR)/ibwt_lane_place.png

# Top synthesis
# The lane stays a black box here. Its timing comes from the lane's own view once
# the lane has been placed.
TOP_NETLIST := $(TOP_DIR)/synth/ibwt_top.v
$(eval $(call content_stamp,$(TOP_DIR)/stamps/synth.sum,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_SETTINGS)))
$(TOP_NETLIST): $(TOP_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_top,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR)/synth,ibwt_lane,rst_core_n rst_reg_n)

# Top layout stages
# The top places the lane from its abstract and slow timing view.
TOP_SCRIPTS := $(FLOW_LIB) flow/top/setup.tcl
LANE_VIEWS := $(LANE_DIR)/views/ibwt_lane.lef $(LANE_DIR)/views/ibwt_lane_slow.lib
top_env = FLOW_DESIGN=ibwt_top FLOW_BUILD=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_LANE_LEF=$(LANE_DIR)/views/ibwt_lane.lef \
  FLOW_LANE_LIB=$(LANE_DIR)/views/ibwt_lane_slow.lib

$(eval $(call content_stamp,$(TOP_DIR)/stamps/floorplan.sum,$(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEWS) $(TOP_SCRIPTS) flow/top/floorplan.tcl,$(KIT_SETTINGS)))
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

.PHONY: synth-top floorplan-top pdn-top scan-top place-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/db/1_floorplan.odb
pdn-top: $(TOP_DIR)/db/2_pdn.odb
scan-top: $(TOP_DIR)/db/3_scan.odb
place-top: $(TOP_DIR)/db/4_place.odb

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
