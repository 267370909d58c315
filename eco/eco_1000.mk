# Timing ECO to 1 GHz
# Up to three rounds a level, each a script on the database of the round
# before it, the first on the routed 820 MHz database. The 820 MHz builds under
# build/lane and build/top are only read here. The rounds may swap cells to
# SLVT, so the revision's sessions read the SLVT views beside the others.

REV1000_PERIOD := 1000
ECO1000_SDC := constraints/clk_core_1000.sdc
LANE1000_DIR := build/lane1000
TOP1000_DIR := build/top1000
slvt_libs = $(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib
SLVT_LEF := $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ECO1000_SLOW_LIBS := $(call cell_libs,SS) $(call slvt_libs,SS) $(MACRO_LIBS)
ECO1000_FAST_LIBS := $(call cell_libs,FF) $(call slvt_libs,FF) $(MACRO_LIBS)
ECO1000_TYPICAL_LIBS := $(call cell_libs,TT) $(call slvt_libs,TT) $(MACRO_LIBS)
ECO1000_SCRIPTS := eco/common.tcl eco/paths.tcl $(FLOW_LIB)
rev1000_libs = FLOW_SLOW_LIBS='$(strip $(ECO1000_SLOW_LIBS))' FLOW_FAST_LIBS='$(strip $(ECO1000_FAST_LIBS))' \
  FLOW_TYPICAL_LIBS='$(strip $(ECO1000_TYPICAL_LIBS))' FLOW_CELL_LEFS='$(strip $(CELL_LEFS) $(SLVT_LEF))'

lane1000_env = FLOW_DESIGN=ibwt_lane FLOW_LEVEL=lane FLOW_BUILD=$(LANE1000_DIR) FLOW_SDC=$(LANE_SDC) \
  FLOW_NETLIST=$(LANE_NETLIST) CLK_CORE_PERIOD=$(REV1000_PERIOD) ECO_SDC=$(ECO1000_SDC) $(rev1000_libs)
top1000_env = FLOW_DESIGN=ibwt_top FLOW_LEVEL=top FLOW_BUILD=$(TOP1000_DIR) FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_LANE_LEF=$(LANE1000_DIR)/views/ibwt_lane.lef \
  FLOW_LANE_LIB=$(LANE1000_DIR)/views/ibwt_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(LANE1000_DIR)/views/ibwt_lane_fast.lib CLK_CORE_PERIOD=$(REV1000_PERIOD) \
  ECO_SDC=$(ECO1000_SDC) $(rev1000_libs)

# The routed 820 MHz databases timed unchanged at 1,000 ps, the top against the
# 820 MHz lane views
.PHONY: analyse-1000 analyse-1000-lane analyse-1000-top
analyse-1000: analyse-1000-lane analyse-1000-top
analyse-1000-lane: $(LANE_DIR)/db/final.odb
	$(call layout,$(lane1000_env) ECO_START=$(LANE_DIR)/db/final.odb ECO_LABEL=unchanged,eco/analyse.tcl,$(LANE1000_DIR)/logs/unchanged.log)
analyse-1000-top: $(TOP_DIR)/db/7_route.odb
	$(call layout,$(top1000_env) FLOW_LANE_LEF=$(LANE_DIR)/views/ibwt_lane.lef \
	  FLOW_LANE_LIB=$(LANE_DIR)/views/ibwt_lane_slow.lib FLOW_LANE_FAST_LIB=$(LANE_DIR)/views/ibwt_lane_fast.lib \
	  ECO_START=$(TOP_DIR)/db/7_route.odb ECO_LABEL=unchanged,eco/analyse.tcl,$(TOP1000_DIR)/logs/unchanged.log)

# Rounds of each level
# $(1) level, $(2) round, $(3) start database, $(4) extra inputs
define eco1000_round
$$(eval $$(call content_stamp,$$($(1)1000_DIR)/stamps/$(2).sum,$(3) $$(ECO1000_SCRIPTS) eco/rounds.tcl \
  flow/$$($(1)_LEVEL)/setup.tcl eco/$$($(1)_LEVEL)1000_$(2).tcl $$($(1)_SDC) constraints/$$($(1)_NAME).shift.sdc \
  $$(ECO1000_SDC) $(4),$$(REV1000_PERIOD)))
$$($(1)1000_DIR)/db/$(2).odb: $$($(1)1000_DIR)/stamps/$(2).sum
	$$(call layout,$$($$($(1)_LEVEL)1000_env) ECO_START=$(3),eco/$$($(1)_LEVEL)1000_$(2).tcl,$$($(1)1000_DIR)/logs/$(2).log)
endef
LANE_LEVEL := lane
LANE_NAME := ibwt_lane
TOP_LEVEL := top
TOP_NAME := ibwt_top
LANE1000_ROUNDS := round1 round2
TOP1000_ROUNDS := round1 round2
$(eval $(call eco1000_round,LANE,round1,$(LANE_DIR)/db/final.odb))
$(eval $(call eco1000_round,LANE,round2,$(LANE1000_DIR)/db/round1.odb))

# The last round's database is the revision's
LANE1000_LAST := $(LANE1000_DIR)/db/$(lastword $(LANE1000_ROUNDS))
$(LANE1000_DIR)/db/final.odb: $(LANE1000_LAST).odb
	cp $(LANE1000_LAST).def $(LANE1000_DIR)/db/final.def
	cp $(LANE1000_LAST).v $(LANE1000_DIR)/db/final.v
	cp $(LANE1000_LAST).odb $@
.PHONY: eco-1000-lane
eco-1000-lane: $(LANE1000_DIR)/db/final.odb

# Lane GDS and views of the revision
$(LANE1000_DIR)/final.gds: $(LANE1000_DIR)/db/final.odb flow/lib/merge_gds.py
	python3 flow/lib/merge_gds.py --def $(LANE1000_DIR)/db/final.def --top ibwt_lane \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS) $(SLVT_GDS)) --black-box 'fake*' --out $@ 2>&1 | tee $(LANE1000_DIR)/logs/gds.log

LANE1000_VIEWS := $(LANE1000_DIR)/views/ibwt_lane.lef $(addprefix $(LANE1000_DIR)/views/ibwt_lane_,slow.lib typical.lib fast.lib)
$(LANE1000_DIR)/views/ibwt_lane.lef $(LANE1000_DIR)/views/ibwt_lane_slow.lib &: $(LANE1000_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane1000_env) FLOW_CORNER=slow,flow/lane/views.tcl,$(LANE1000_DIR)/logs/views_slow.log)
$(LANE1000_DIR)/views/ibwt_lane_typical.lib: $(LANE1000_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane1000_env) FLOW_CORNER=typical,flow/lane/views.tcl,$(LANE1000_DIR)/logs/views_typical.log)
$(LANE1000_DIR)/views/ibwt_lane_fast.lib: $(LANE1000_DIR)/db/final.odb flow/lane/views.tcl
	$(call layout,$(lane1000_env) FLOW_CORNER=fast,flow/lane/views.tcl,$(LANE1000_DIR)/logs/views_fast.log)

# Top rounds, against the lane's 1 GHz views
$(eval $(call eco1000_round,TOP,round1,$(TOP_DIR)/db/7_route.odb,$(LANE1000_VIEWS)))
$(eval $(call eco1000_round,TOP,round2,$(TOP1000_DIR)/db/round1.odb,$(LANE1000_VIEWS)))
TOP1000_LAST := $(TOP1000_DIR)/db/$(lastword $(TOP1000_ROUNDS))
$(TOP1000_DIR)/db/7_route.odb $(TOP1000_DIR)/db/final.def &: $(TOP1000_LAST).odb
	cp $(TOP1000_LAST).def $(TOP1000_DIR)/db/final.def
	cp $(TOP1000_LAST).v $(TOP1000_DIR)/db/final.v
	cp $(TOP1000_LAST).odb $(TOP1000_DIR)/db/7_route.odb

$(TOP1000_DIR)/final.gds: $(TOP1000_DIR)/db/final.def $(LANE1000_DIR)/final.gds $(LANE1000_DIR)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $(TOP1000_DIR)/db/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE1000_DIR)/views/ibwt_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(SLVT_GDS)) --lane-gds $(LANE1000_DIR)/final.gds --out $@ 2>&1 | tee $(TOP1000_DIR)/logs/gds.log

TOP1000_VIEWS := $(TOP1000_DIR)/views/ibwt_top.lef $(addprefix $(TOP1000_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$(TOP1000_DIR)/views/ibwt_top.lef $(TOP1000_DIR)/views/ibwt_top_slow.lib &: $(TOP1000_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top1000_env) FLOW_CORNER=slow,flow/top/views.tcl,$(TOP1000_DIR)/logs/views_slow.log)
$(TOP1000_DIR)/views/ibwt_top_typical.lib: $(TOP1000_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top1000_env) FLOW_CORNER=typical,flow/top/views.tcl,$(TOP1000_DIR)/logs/views_typical.log)
$(TOP1000_DIR)/views/ibwt_top_fast.lib: $(TOP1000_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top1000_env) FLOW_CORNER=fast,flow/top/views.tcl,$(TOP1000_DIR)/logs/views_fast.log)

.PHONY: eco-1000-top gds-lane-1000 gds-top-1000 views-lane-1000 views-top-1000
eco-1000-top: $(TOP1000_DIR)/db/7_route.odb
gds-lane-1000: $(LANE1000_DIR)/final.gds
gds-top-1000: $(TOP1000_DIR)/final.gds
views-lane-1000: $(LANE1000_VIEWS)
views-top-1000: $(TOP1000_VIEWS)

# Limits of each round, against the round before it, and of the revision as a
# whole, against the routed 820 MHz database
ECO1000_LEFS := $(LAYOUT_LEFS) $(SLVT_LEF)
.PHONY: check-eco-1000 check-eco-1000-lane check-eco-1000-top
check-eco-1000: check-eco-1000-lane check-eco-1000-top
check-eco-1000-lane: $(LANE1000_DIR)/db/final.odb
	@prev=$(LANE_DIR)/db/final.def; for round in $(LANE1000_ROUNDS); do \
	  python3 scripts/eco_check.py --start $$prev --round $(LANE1000_DIR)/db/$$round.def \
	    $(addprefix --lef ,$(ECO1000_LEFS)) --report $(LANE1000_DIR)/reports/$$round.limits.txt || exit 1; \
	  prev=$(LANE1000_DIR)/db/$$round.def; done
	python3 scripts/eco_check.py --start $(LANE_DIR)/db/final.def --round $(LANE1000_DIR)/db/final.def \
	  $(addprefix --lef ,$(ECO1000_LEFS)) --report $(LANE1000_DIR)/reports/revision.limits.txt
check-eco-1000-top: $(TOP1000_DIR)/db/7_route.odb
	@prev=$(TOP_DIR)/db/final.def; for round in $(TOP1000_ROUNDS); do \
	  python3 scripts/eco_check.py --start $$prev --round $(TOP1000_DIR)/db/$$round.def \
	    $(addprefix --lef ,$(ECO1000_LEFS) $(LANE1000_DIR)/views/ibwt_lane.lef) \
	    --report $(TOP1000_DIR)/reports/$$round.limits.txt || exit 1; \
	  prev=$(TOP1000_DIR)/db/$$round.def; done
	python3 scripts/eco_check.py --start $(TOP_DIR)/db/final.def --round $(TOP1000_DIR)/db/final.def \
	  $(addprefix --lef ,$(ECO1000_LEFS) $(LANE1000_DIR)/views/ibwt_lane.lef) --report $(TOP1000_DIR)/reports/revision.limits.txt

# Design descriptions of the revision, written from the base ones
.PHONY: designs-1000 check-designs-1000
designs-1000:
	python3 scripts/design_revision.py --revision 1000 ibwt_lane ibwt_top
check-designs-1000:
	python3 scripts/design_revision.py --check --revision 1000 ibwt_lane ibwt_top

# Sign-off of the 1 GHz revision
.PHONY: signoff-lane-1000 signoff-top-1000
signoff-lane-1000: $(LANE1000_DIR)/final.gds
	signoff run signoff/ibwt_lane-1000.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_lane-1000.full
signoff-top-1000: $(TOP1000_DIR)/final.gds $(TOP1000_DIR)/db/final.def $(LANE1000_VIEWS) $(REQUEST_STAGE_NETLIST)
	@mkdir -p $(SIGNOFF_DIR)
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top-1000.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/ibwt_top-1000.full

# Parasitics and flat timing of the 1 GHz revision
.PHONY: spef-lane-1000 spef-top-1000 flat-timing-1000
spef-lane-1000: $(LANE1000_DIR)/db/final.odb
	$(call layout,$(lane1000_env),flow/lane/spef.tcl,$(LANE1000_DIR)/logs/spef.log)
spef-top-1000: $(TOP1000_DIR)/db/7_route.odb
	$(call layout,$(top1000_env),flow/top/spef.tcl,$(TOP1000_DIR)/logs/spef.log)

FLAT1000_DIR := $(CHECKS_DIR)/flat_timing_1000
flat1000_env = $(top1000_env) FLOW_CHECK_DIR=$(FLAT1000_DIR) FLOW_LANE_BUILD=$(LANE1000_DIR) \
  FLOW_EXTRA_SDC=$(ECO1000_SDC) FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))
flat-timing-1000: $(addprefix flat-timing-1000-,$(FLAT_RUNS))
$(addprefix flat-timing-1000-,$(FLAT_RUNS)): flat-timing-1000-%:
	@rm -f $(FLAT1000_DIR)/$*.log
	$(call layout,$(call flat1000_env,$*),flow/top/flat_timing.tcl,$(FLAT1000_DIR)/$*.log)
	@grep -q '^FLAT TIMING PASS' $(FLAT1000_DIR)/$*.log || { echo "flat-timing-1000-$*: no pass line in $(FLAT1000_DIR)/$*.log"; exit 1; }

# Flat timing by path class at 1,000 ps before the first round and after each
# round, one level's round at a time: the lane's rounds with the routed 820 MHz
# top, then the top's rounds with the lane's last round.
FLATCLASS1000_DIR := $(CHECKS_DIR)/flat_classes_1000
# state: label, lane round, top round
FLAT1000_STATES := unchanged:base:base $(foreach r,$(LANE1000_ROUNDS),lane_$(r):$(r):base) \
  $(foreach r,$(TOP1000_ROUNDS),top_$(r):$(lastword $(LANE1000_ROUNDS)):$(r))
flat_lane_files = $(if $(filter base,$(1)),FLAT_LANE_NETLIST=$(LANE_DIR)/db/final.v FLAT_LANE_SPEF=$(LANE_DIR)/views/ibwt_lane_slow.spef,FLAT_LANE_NETLIST=$(LANE1000_DIR)/db/$(1).v FLAT_LANE_SPEF=$(LANE1000_DIR)/db/$(1).spef)
flat_top_files = $(if $(filter base,$(1)),FLAT_TOP_NETLIST=$(TOP_DIR)/db/final.v FLAT_TOP_SPEF=$(TOP_DIR)/views/ibwt_top_slow.spef,FLAT_TOP_NETLIST=$(TOP1000_DIR)/db/$(1).v FLAT_TOP_SPEF=$(TOP1000_DIR)/db/$(1).spef)
# $(1) label, $(2) lane round, $(3) top round, $(4) mode_corner
define flat_class_run
flat-classes-1000-$(1)-$(4): $(LANE1000_DIR)/db/final.odb $(TOP1000_DIR)/db/7_route.odb
	$$(call layout,$$(top1000_env) FLOW_CHECK_DIR=$$(FLATCLASS1000_DIR) FLAT_LABEL=$(1) $$(call flat_lane_files,$(2)) \
	  $$(call flat_top_files,$(3)) FLOW_MODE=$$(word 1,$$(subst _, ,$(4))) FLOW_CORNER=$$(word 2,$$(subst _, ,$(4))),eco/flat_classes.tcl,$$(FLATCLASS1000_DIR)/$(1).$(4).log)
FLAT_CLASS_TARGETS += flat-classes-1000-$(1)-$(4)
endef
$(foreach state,$(FLAT1000_STATES),$(foreach run,$(FLAT_RUNS),$(eval $(call flat_class_run,$(word 1,$(subst :, ,$(state))),$(word 2,$(subst :, ,$(state))),$(word 3,$(subst :, ,$(state))),$(run)))))
.PHONY: flat-classes-1000 $(FLAT_CLASS_TARGETS)
flat-classes-1000: $(FLAT_CLASS_TARGETS)
	@for file in $(FLATCLASS1000_DIR)/*.txt; do echo "$$(basename $$file .txt): $$(tail -1 $$file)"; done

# Pictures of the final layouts with the changed cells of every round marked
# (red, SLVT yellow), drawn with the Python that has the layout viewer's module
PYTHON_EXE ?= python3
.PHONY: picture-lane-1000 picture-top-1000
picture-lane-1000: $(LANE1000_DIR)/db/final.odb scripts/eco_picture.py
	cat $(addprefix $(LANE1000_DIR)/reports/,$(addsuffix .changed.txt,$(LANE1000_ROUNDS))) > $(LANE1000_DIR)/reports/revision.changed.txt
	$(PYTHON_EXE) scripts/eco_picture.py --def $(LANE1000_DIR)/db/final.def --changed $(LANE1000_DIR)/reports/revision.changed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)) --mark 1.2 --out $(LANE1000_DIR)/ibwt_lane_eco.png
picture-top-1000: $(TOP1000_DIR)/db/final.def scripts/eco_picture.py
	cat $(addprefix $(TOP1000_DIR)/reports/,$(addsuffix .changed.txt,$(TOP1000_ROUNDS))) > $(TOP1000_DIR)/reports/revision.changed.txt
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP1000_DIR)/db/final.def --changed $(TOP1000_DIR)/reports/revision.changed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE1000_DIR)/views/ibwt_lane.lef) --mark 3 --out $(TOP1000_DIR)/ibwt_top_eco.png

# The worst paths read at 1,000 ps before the rounds, on the unchanged and on
# the final database of each level
LANE1000_EXCERPT_ENDS := u_front.u_scatter.g_queue[12].u_queue.count[2]$$_SDFF_PP0_/D u_bank_3.u_macro/addr_in[5]
TOP1000_EXCERPT_ENDS := u_regs.lane_en[0]$$_SDFFE_PP1P_/D u_regs.u_pages_out.value[31]$$_SDFFE_PP0P_/D u_dist.in_tready$$_SDFFE_PP0P_/D
.PHONY: excerpts-1000
excerpts-1000: $(LANE1000_DIR)/db/final.odb $(TOP1000_DIR)/db/7_route.odb
	$(call layout,$(lane1000_env) ECO_START=$(LANE_DIR)/db/final.odb ECO_EXCERPT=$(LANE1000_DIR)/reports/excerpt.before.txt \
	  ECO_ENDPOINTS='$(LANE1000_EXCERPT_ENDS)',eco/excerpts.tcl,$(LANE1000_DIR)/logs/excerpt_before.log)
	$(call layout,$(lane1000_env) ECO_START=$(LANE1000_DIR)/db/final.odb ECO_EXCERPT=$(LANE1000_DIR)/reports/excerpt.after.txt \
	  ECO_ENDPOINTS='$(LANE1000_EXCERPT_ENDS)',eco/excerpts.tcl,$(LANE1000_DIR)/logs/excerpt_after.log)
	$(call layout,$(top1000_env) ECO_START=$(TOP_DIR)/db/7_route.odb ECO_EXCERPT=$(TOP1000_DIR)/reports/excerpt.before.txt \
	  ECO_ENDPOINTS='$(TOP1000_EXCERPT_ENDS)',eco/excerpts.tcl,$(TOP1000_DIR)/logs/excerpt_before.log)
	$(call layout,$(top1000_env) ECO_START=$(TOP1000_DIR)/db/7_route.odb ECO_EXCERPT=$(TOP1000_DIR)/reports/excerpt.after.txt \
	  ECO_ENDPOINTS='$(TOP1000_EXCERPT_ENDS)',eco/excerpts.tcl,$(TOP1000_DIR)/logs/excerpt_after.log)
