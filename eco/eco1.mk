# Functional ECO 1: the FIRST_ERROR register
# The frozen RTL and bench stay as they are. Their patches are applied to
# copies under build/eco1/src, which only the ECO revisions' design
# descriptions name. A patch that no longer applies fails the build.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL_PATCH := eco/first_error_rtl.patch
ECO1_TB_PATCH := eco/first_error_tb.patch
ECO1_REGS := $(ECO1_SRC)/rtl/top/ibwt_regs.v
ECO1_BENCH := $(ECO1_SRC)/tb/ibwt_tb.sv
ECO1_TOP_RTL := $(filter-out rtl/top/ibwt_regs.v,$(TOP_RTL)) $(ECO1_REGS)

# $(1) frozen file, $(2) patch, $(3) patched copy
define eco1_patch
$(3): $(1) $(2)
	@rm -rf $$(@D)/.patch && mkdir -p $$(@D)/.patch/$$(dir $(1))
	cp $(1) $$(@D)/.patch/$(1)
	patch --batch --forward --no-backup-if-mismatch -p1 -d $$(@D)/.patch < $(2)
	mv $$(@D)/.patch/$(1) $$@
	@rm -rf $$(@D)/.patch
endef
$(eval $(call eco1_patch,rtl/top/ibwt_regs.v,$(ECO1_RTL_PATCH),$(ECO1_REGS)))
$(eval $(call eco1_patch,tb/ibwt_tb.sv,$(ECO1_TB_PATCH),$(ECO1_BENCH)))

.PHONY: eco1-sources
eco1-sources: $(ECO1_REGS) $(ECO1_BENCH)

# Synthesis of the patched RTL, the reference of the ECO's equivalence
ECO1_NETLIST := $(ECO1_DIR)/synth/ibwt_top.v
$(eval $(call content_stamp,$(ECO1_DIR)/stamps/synth.sum,$(ECO1_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_SETTINGS)))
$(ECO1_NETLIST): $(ECO1_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_top,$(ECO1_TOP_RTL),$(TOP_SDC),$(ECO1_DIR)/synth,ibwt_lane,rst_core_n rst_reg_n)
.PHONY: synth-eco1
synth-eco1: $(ECO1_NETLIST)

# Design descriptions of the two ECO revisions, written from the base top's
.PHONY: designs-eco1 check-designs-eco1
designs-eco1:
	python3 scripts/design_revision.py --revision 850_eco1 ibwt_top
	python3 scripts/design_revision.py --revision 1000_eco1 ibwt_top
check-designs-eco1:
	python3 scripts/design_revision.py --check --revision 850_eco1 ibwt_top
	python3 scripts/design_revision.py --check --revision 1000_eco1 ibwt_top

# Bench, coverage and mutants of the patched top
.PHONY: function-top-eco1
function-top-eco1: eco1-sources
	signoff run signoff/ibwt_top-850-eco1.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_top-850-eco1.function

# The change on each revision's routed top
# The 850 MHz top starts from its round's database, the 1 GHz top from its
# round 2. Both sessions read the SLVT views as the 1 GHz rounds do, so that a
# repair may size a new cell in any Vt.
TOP850_ECO1_DIR := build/top850_eco1
TOP1000_ECO1_DIR := build/top1000_eco1
ECO1_SCRIPTS := eco/first_error.tcl eco/rounds.tcl $(ECO1000_SCRIPTS) flow/top/setup.tcl $(TOP_SDC) \
  constraints/ibwt_top.shift.sdc
top850_eco1_env = $(filter-out FLOW_BUILD=%,$(top850_env)) FLOW_LEVEL=top FLOW_BUILD=$(TOP850_ECO1_DIR) ECO_SDC=$(ECO_SDC) $(rev1000_libs)
top1000_eco1_env = $(filter-out FLOW_BUILD=%,$(top1000_env)) FLOW_BUILD=$(TOP1000_ECO1_DIR)

$(eval $(call content_stamp,$(TOP850_ECO1_DIR)/stamps/first_error.sum,$(TOP850_DIR)/db/7_route.odb $(LANE850_VIEWS) \
  $(ECO1_SCRIPTS) $(ECO_SDC),$(ECO_PERIOD)))
$(TOP850_ECO1_DIR)/db/first_error.odb: $(TOP850_ECO1_DIR)/stamps/first_error.sum
	$(call layout,$(top850_eco1_env) ECO_START=$(TOP850_DIR)/db/7_route.odb,eco/first_error.tcl,$(TOP850_ECO1_DIR)/logs/first_error.log)

$(eval $(call content_stamp,$(TOP1000_ECO1_DIR)/stamps/first_error.sum,$(TOP1000_DIR)/db/7_route.odb $(LANE1000_VIEWS) \
  $(ECO1_SCRIPTS) $(ECO1000_SDC),$(REV1000_PERIOD)))
$(TOP1000_ECO1_DIR)/db/first_error.odb: $(TOP1000_ECO1_DIR)/stamps/first_error.sum
	$(call layout,$(top1000_eco1_env) ECO_START=$(TOP1000_DIR)/db/7_route.odb,eco/first_error.tcl,$(TOP1000_ECO1_DIR)/logs/first_error.log)

# Database, netlist, GDS and views of each ECO revision
# $(1) revision (850, 1000), $(2) its lane folder, $(3) its lane views
define eco1_revision
$$(TOP$(1)_ECO1_DIR)/db/7_route.odb $$(TOP$(1)_ECO1_DIR)/db/final.def &: $$(TOP$(1)_ECO1_DIR)/db/first_error.odb
	cp $$(TOP$(1)_ECO1_DIR)/db/first_error.def $$(TOP$(1)_ECO1_DIR)/db/final.def
	cp $$(TOP$(1)_ECO1_DIR)/db/first_error.v $$(TOP$(1)_ECO1_DIR)/db/final.v
	cp $$(TOP$(1)_ECO1_DIR)/db/first_error.odb $$(TOP$(1)_ECO1_DIR)/db/7_route.odb

$$(TOP$(1)_ECO1_DIR)/final.gds: $$(TOP$(1)_ECO1_DIR)/db/final.def $(2)/final.gds $(2)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $$(TOP$(1)_ECO1_DIR)/db/final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(TECH_LEF) $$(CELL_LEFS) $$(SLVT_LEF) $$(MACRO_LEFS) $(2)/views/ibwt_lane.lef) \
	  $$(addprefix --gds ,$$(CELL_GDS) $$(SLVT_GDS)) --lane-gds $(2)/final.gds --out $$@ 2>&1 | tee $$(TOP$(1)_ECO1_DIR)/logs/gds.log

TOP$(1)_ECO1_VIEWS := $$(TOP$(1)_ECO1_DIR)/views/ibwt_top.lef $$(addprefix $$(TOP$(1)_ECO1_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$$(TOP$(1)_ECO1_DIR)/views/ibwt_top.lef $$(TOP$(1)_ECO1_DIR)/views/ibwt_top_slow.lib &: $$(TOP$(1)_ECO1_DIR)/db/7_route.odb flow/top/views.tcl
	$$(call layout,$$(top$(1)_eco1_env) FLOW_CORNER=slow,flow/top/views.tcl,$$(TOP$(1)_ECO1_DIR)/logs/views_slow.log)
$$(TOP$(1)_ECO1_DIR)/views/ibwt_top_typical.lib: $$(TOP$(1)_ECO1_DIR)/db/7_route.odb flow/top/views.tcl
	$$(call layout,$$(top$(1)_eco1_env) FLOW_CORNER=typical,flow/top/views.tcl,$$(TOP$(1)_ECO1_DIR)/logs/views_typical.log)
$$(TOP$(1)_ECO1_DIR)/views/ibwt_top_fast.lib: $$(TOP$(1)_ECO1_DIR)/db/7_route.odb flow/top/views.tcl
	$$(call layout,$$(top$(1)_eco1_env) FLOW_CORNER=fast,flow/top/views.tcl,$$(TOP$(1)_ECO1_DIR)/logs/views_fast.log)

.PHONY: eco1-top-$(1) gds-top-$(1)-eco1 views-top-$(1)-eco1 spef-top-$(1)-eco1 signoff-top-$(1)-eco1
eco1-top-$(1): $$(TOP$(1)_ECO1_DIR)/db/7_route.odb
gds-top-$(1)-eco1: $$(TOP$(1)_ECO1_DIR)/final.gds
views-top-$(1)-eco1: $$(TOP$(1)_ECO1_VIEWS)
spef-top-$(1)-eco1: $$(TOP$(1)_ECO1_DIR)/db/7_route.odb
	$$(call layout,$$(top$(1)_eco1_env),flow/top/spef.tcl,$$(TOP$(1)_ECO1_DIR)/logs/spef.log)

# Sign-off, after the lane's run of the same revision, whose verdict the
# levels check reads
signoff-top-$(1)-eco1: $$(TOP$(1)_ECO1_DIR)/final.gds $$(TOP$(1)_ECO1_DIR)/db/final.def $(3) $$(ECO1_REGS) $$(ECO1_BENCH) $$(ECO1_NETLIST)
	@mkdir -p $$(SIGNOFF_DIR)
	flock $$(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top-$(1)-eco1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) \
	  --out $$(SIGNOFF_DIR)/ibwt_top-$(1)-eco1.full

# Flat timing with the revision's four lanes
FLAT$(1)_ECO1_DIR := $$(CHECKS_DIR)/flat_timing_$(1)_eco1
flat$(1)_eco1_env = $$(top$(1)_eco1_env) FLOW_CHECK_DIR=$$(FLAT$(1)_ECO1_DIR) FLOW_LANE_BUILD=$(2) \
  FLOW_EXTRA_SDC=$$(if $$(filter 1000,$(1)),$$(ECO1000_SDC),$$(ECO_SDC)) \
  FLOW_MODE=$$(word 1,$$(subst _, ,$$(1))) FLOW_CORNER=$$(word 2,$$(subst _, ,$$(1)))
.PHONY: flat-timing-$(1)-eco1 $$(addprefix flat-timing-$(1)-eco1-,$$(FLAT_RUNS))
flat-timing-$(1)-eco1: $$(addprefix flat-timing-$(1)-eco1-,$$(FLAT_RUNS))
$$(addprefix flat-timing-$(1)-eco1-,$$(FLAT_RUNS)): flat-timing-$(1)-eco1-%:
	@rm -f $$(FLAT$(1)_ECO1_DIR)/$$*.log
	$$(call layout,$$(call flat$(1)_eco1_env,$$*),flow/top/flat_timing.tcl,$$(FLAT$(1)_ECO1_DIR)/$$*.log)
	@grep -q '^FLAT TIMING PASS' $$(FLAT$(1)_ECO1_DIR)/$$*.log || \
	  { echo "flat-timing-$(1)-eco1-$$*: no pass line in $$(FLAT$(1)_ECO1_DIR)/$$*.log"; exit 1; }
endef
$(eval $(call eco1_revision,850,$(LANE850_DIR),$(LANE850_VIEWS)))
$(eval $(call eco1_revision,1000,$(LANE1000_DIR),$(LANE1000_VIEWS)))

# Scan shift through each ECO top with its revision's lanes
# The timing ECO rounds of the lanes changed no chain, so the lane's chain
# report is the base lane's. The 1 GHz netlists hold SLVT cells, whose models
# come from the SLVT Liberty.
.PHONY: scan-shift-eco1 scan-shift-850-eco1 scan-shift-1000-eco1
scan-shift-eco1: scan-shift-850-eco1 scan-shift-1000-eco1
scan-shift-850-eco1: $(TOP850_ECO1_DIR)/db/7_route.odb
	$(MAKE) --no-print-directory scan-shift-top SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_850_eco1 \
	  SCAN_SHIFT_TOP_NETLIST=$(TOP850_ECO1_DIR)/db/final.v SCAN_SHIFT_LANE_NETLIST=$(LANE850_DIR)/db/final.v
scan-shift-1000-eco1: $(TOP1000_ECO1_DIR)/db/7_route.odb
	$(MAKE) --no-print-directory scan-shift-top SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_1000_eco1 \
	  SCAN_SHIFT_TOP_NETLIST=$(TOP1000_ECO1_DIR)/db/final.v SCAN_SHIFT_LANE_NETLIST=$(LANE1000_DIR)/db/final.v \
	  SCAN_SHIFT_CELL_LIBS="$(strip $(call cell_libs,TT) $(call slvt_libs,TT))"

# Pictures of each ECO top, whole and around the register block, with the
# added cells marked
ECO1_WINDOW := 395 0 440 35
.PHONY: picture-eco1 $(foreach rev,850 1000,picture-top-$(rev)-eco1)
picture-eco1: picture-top-850-eco1 picture-top-1000-eco1
$(foreach rev,850 1000,picture-top-$(rev)-eco1): picture-top-%-eco1: scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP$*_ECO1_DIR)/db/final.def --changed $(TOP$*_ECO1_DIR)/reports/first_error.changed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE$*_DIR)/views/ibwt_lane.lef) --mark 3 \
	  --out $(TOP$*_ECO1_DIR)/ibwt_top_eco1.png
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP$*_ECO1_DIR)/db/final.def --changed $(TOP$*_ECO1_DIR)/reports/first_error.changed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE$*_DIR)/views/ibwt_lane.lef) --mark 0.2 \
	  --window $(ECO1_WINDOW) --out $(TOP$*_ECO1_DIR)/ibwt_top_eco1_register_block.png

# Limits of the change against each revision's routed top: instances, area,
# SLVT share, and every start cell, macro, pin, supply shape and clock cell in
# place, with the new register's flops as the only new clock sinks
.PHONY: check-eco1 check-eco1-850 check-eco1-1000
check-eco1: check-eco1-850 check-eco1-1000
check-eco1-850 check-eco1-1000: check-eco1-%:
	python3 scripts/eco_check.py --start $(TOP$*_DIR)/db/final.def --round $(TOP$*_ECO1_DIR)/db/final.def \
	  $(addprefix --lef ,$(ECO1000_LEFS) $(LANE$*_DIR)/views/ibwt_lane.lef) --new-sinks 'u_regs.first_error*' \
	  --report $(TOP$*_ECO1_DIR)/reports/first_error.limits.txt
