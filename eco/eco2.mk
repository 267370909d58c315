# Functional ECO 2: STOP_ON_ERROR in CTRL bit 1, on the 850 MHz ECO 1 top
# As for ECO 1, the frozen RTL and bench stay as they are and the patches are
# applied to copies under build/eco2/src. The register block and the bench
# take the ECO 1 patch first.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL_PATCH := eco/stop_on_error_rtl.patch
ECO2_TB_PATCH := eco/stop_on_error_tb.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/rtl/top/,ibwt_distributor.v ibwt_regs.v ibwt_top.v)
ECO2_BENCH := $(ECO2_SRC)/tb/ibwt_tb.sv
ECO2_TOP_RTL := $(filter-out $(patsubst $(ECO2_SRC)/%,%,$(ECO2_RTL)),$(TOP_RTL)) $(ECO2_RTL)

# One patch holds all three RTL files, so they are made together
$(ECO2_RTL) &: $(ECO1_REGS) rtl/top/ibwt_distributor.v rtl/top/ibwt_top.v $(ECO2_RTL_PATCH)
	@rm -rf $(ECO2_SRC)/.patch && mkdir -p $(ECO2_SRC)/.patch/rtl/top $(ECO2_SRC)/rtl/top
	cp $(ECO1_REGS) $(ECO2_SRC)/.patch/rtl/top/ibwt_regs.v
	cp rtl/top/ibwt_distributor.v rtl/top/ibwt_top.v $(ECO2_SRC)/.patch/rtl/top/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_SRC)/.patch < $(ECO2_RTL_PATCH)
	mv $(addprefix $(ECO2_SRC)/.patch/rtl/top/,ibwt_distributor.v ibwt_regs.v ibwt_top.v) $(ECO2_SRC)/rtl/top/
	@rm -rf $(ECO2_SRC)/.patch

$(ECO2_TB_PATCH):
	@echo "eco2: $@ is missing, so the ECO 2 bench cannot be made"; exit 1

$(ECO2_BENCH): $(ECO1_BENCH) $(ECO2_TB_PATCH)
	@rm -rf $(@D)/.patch && mkdir -p $(@D)/.patch/tb
	cp $(ECO1_BENCH) $(@D)/.patch/tb/ibwt_tb.sv
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(@D)/.patch < $(ECO2_TB_PATCH)
	mv $(@D)/.patch/tb/ibwt_tb.sv $@
	@rm -rf $(@D)/.patch

.PHONY: eco2-sources
eco2-sources: $(ECO2_RTL) $(ECO2_BENCH)

# Synthesis of the patched RTL, the reference of the ECO's equivalence
ECO2_NETLIST := $(ECO2_DIR)/synth/ibwt_top.v
$(eval $(call content_stamp,$(ECO2_DIR)/stamps/synth.sum,$(ECO2_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_SETTINGS)))
$(ECO2_NETLIST): $(ECO2_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_top,$(ECO2_TOP_RTL),$(TOP_SDC),$(ECO2_DIR)/synth,ibwt_lane,rst_core_n rst_reg_n)
.PHONY: synth-eco2
synth-eco2: $(ECO2_NETLIST)

# Design description of the revision, written from the base top's
.PHONY: designs-eco2 check-designs-eco2
designs-eco2:
	python3 scripts/design_revision.py --revision 850_eco2 ibwt_top
check-designs-eco2:
	python3 scripts/design_revision.py --check --revision 850_eco2 ibwt_top

# Bench, coverage and mutants of the patched top, and the bench alone
.PHONY: function-top-eco2 bench-top-eco2
function-top-eco2: eco2-sources
	signoff run signoff/ibwt_top-850-eco2.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_top-850-eco2.function
bench-top-eco2: eco2-sources
	signoff run signoff/ibwt_top-850-eco2.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ibwt_top-850-eco2.bench

# The change on the routed spare top, from spare cells only
# The stop bit goes west through the spare buffers of the islands in
# ECO2_STOP_ROUTE, and the write strobe and data reach the new flop through
# those of ECO2_WRITE_HOLD and ECO2_DATA_HOLD, for hold in shift mode.
TOP850_ECO2_DIR := build/top850_eco2
eco2_settings = ECO2_STOP_ROUTE='016 021 012 011' ECO2_DATA_HOLD='017 020' \
  ECO2_WRITE_HOLD=000 ECO2_HOLD_MARGIN=10
top850_eco2_env = $(filter-out FLOW_BUILD=%,$(top850_spare_env)) FLOW_BUILD=$(TOP850_ECO2_DIR)
$(eval $(call content_stamp,$(TOP850_ECO2_DIR)/stamps/stop_on_error.sum,$(TOP850_SPARE_DIR)/db/7_route.odb \
  $(LANE850_SPARE_VIEWS) eco/stop_on_error.tcl $(SPARE_SCRIPTS) flow/top/setup.tcl $(TOP_SDC) $(ECO_SDC),$(ECO_PERIOD) $(eco2_settings)))
$(TOP850_ECO2_DIR)/db/7_route.odb $(TOP850_ECO2_DIR)/db/final.def &: $(TOP850_ECO2_DIR)/stamps/stop_on_error.sum
	$(call layout,$(top850_eco2_env) $(eco2_settings) ECO_START=$(TOP850_SPARE_DIR)/db/7_route.odb,eco/stop_on_error.tcl,$(TOP850_ECO2_DIR)/logs/stop_on_error.log)
	cp $(TOP850_ECO2_DIR)/db/stop_on_error.def $(TOP850_ECO2_DIR)/db/final.def
	cp $(TOP850_ECO2_DIR)/db/stop_on_error.v $(TOP850_ECO2_DIR)/db/final.v
	cp $(TOP850_ECO2_DIR)/db/stop_on_error.odb $(TOP850_ECO2_DIR)/db/7_route.odb
.PHONY: eco2-top
eco2-top: $(TOP850_ECO2_DIR)/db/7_route.odb

$(TOP850_ECO2_DIR)/final.gds: $(TOP850_ECO2_DIR)/db/final.def $(LANE850_SPARE_DIR)/final.gds $(LANE850_SPARE_DIR)/views/ibwt_lane.lef flow/top/merge_gds.py
	python3 flow/top/merge_gds.py --def $(TOP850_ECO2_DIR)/db/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE850_SPARE_DIR)/views/ibwt_lane.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(SLVT_GDS)) --lane-gds $(LANE850_SPARE_DIR)/final.gds --out $@ 2>&1 | tee $(TOP850_ECO2_DIR)/logs/gds.log

TOP850_ECO2_VIEWS := $(TOP850_ECO2_DIR)/views/ibwt_top.lef $(addprefix $(TOP850_ECO2_DIR)/views/ibwt_top_,slow.lib typical.lib fast.lib)
$(TOP850_ECO2_DIR)/views/ibwt_top.lef $(TOP850_ECO2_DIR)/views/ibwt_top_slow.lib &: $(TOP850_ECO2_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_eco2_env) FLOW_CORNER=slow,flow/top/views.tcl,$(TOP850_ECO2_DIR)/logs/views_slow.log)
$(TOP850_ECO2_DIR)/views/ibwt_top_typical.lib: $(TOP850_ECO2_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_eco2_env) FLOW_CORNER=typical,flow/top/views.tcl,$(TOP850_ECO2_DIR)/logs/views_typical.log)
$(TOP850_ECO2_DIR)/views/ibwt_top_fast.lib: $(TOP850_ECO2_DIR)/db/7_route.odb flow/top/views.tcl
	$(call layout,$(top850_eco2_env) FLOW_CORNER=fast,flow/top/views.tcl,$(TOP850_ECO2_DIR)/logs/views_fast.log)

.PHONY: gds-top-850-eco2 views-top-850-eco2 spef-top-850-eco2 signoff-top-850-eco2 picture-eco2
gds-top-850-eco2: $(TOP850_ECO2_DIR)/final.gds
views-top-850-eco2: $(TOP850_ECO2_VIEWS)
spef-top-850-eco2: $(TOP850_ECO2_DIR)/db/7_route.odb
	$(call layout,$(top850_eco2_env),flow/top/spef.tcl,$(TOP850_ECO2_DIR)/logs/spef.log)

# Sign-off; the levels check reads the spare lane's verdict
signoff-top-850-eco2: $(TOP850_ECO2_DIR)/final.gds $(TOP850_ECO2_DIR)/db/final.def $(LANE850_SPARE_VIEWS) $(ECO2_RTL) \
  $(ECO2_BENCH) $(ECO2_NETLIST)
	@mkdir -p $(SIGNOFF_DIR)
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/ibwt_top-850-eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/ibwt_top-850-eco2.full

# Picture with the used spares and the new nets marked
picture-eco2: scripts/eco_picture.py $(TOP850_ECO2_DIR)/db/final.def
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP850_ECO2_DIR)/db/final.def --changed $(TOP850_ECO2_DIR)/reports/stop_on_error.spares.txt \
	  --nets $(TOP850_ECO2_DIR)/reports/stop_on_error.routed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE850_SPARE_DIR)/views/ibwt_lane.lef) --mark 3 \
	  --out $(TOP850_ECO2_DIR)/ibwt_top_eco2.png
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP850_ECO2_DIR)/db/final.def --changed $(TOP850_ECO2_DIR)/reports/stop_on_error.spares.txt \
	  --nets $(TOP850_ECO2_DIR)/reports/stop_on_error.routed.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) $(LANE850_SPARE_DIR)/views/ibwt_lane.lef) --mark 2 \
	  --window 80 0 450 200 --out $(TOP850_ECO2_DIR)/ibwt_top_eco2_band.png

# Flat timing with four spare lanes, and scan shift through the ECO 2 netlist
FLAT850_ECO2_DIR := $(CHECKS_DIR)/flat_timing_850_eco2
flat850_eco2_env = $(top850_eco2_env) FLOW_CHECK_DIR=$(FLAT850_ECO2_DIR) FLOW_LANE_BUILD=$(LANE850_SPARE_DIR) \
  FLOW_EXTRA_SDC=$(ECO_SDC) FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))
.PHONY: flat-timing-850-eco2 $(addprefix flat-timing-850-eco2-,$(FLAT_RUNS)) scan-shift-850-eco2
flat-timing-850-eco2: $(addprefix flat-timing-850-eco2-,$(FLAT_RUNS))
$(addprefix flat-timing-850-eco2-,$(FLAT_RUNS)): flat-timing-850-eco2-%:
	@rm -f $(FLAT850_ECO2_DIR)/$*.log
	$(call layout,$(call flat850_eco2_env,$*),flow/top/flat_timing.tcl,$(FLAT850_ECO2_DIR)/$*.log)
	@grep -q '^FLAT TIMING PASS' $(FLAT850_ECO2_DIR)/$*.log || \
	  { echo "flat-timing-850-eco2-$*: no pass line in $(FLAT850_ECO2_DIR)/$*.log"; exit 1; }

scan-shift-850-eco2: $(TOP850_ECO2_DIR)/db/7_route.odb $(LANE850_SPARE_DIR)/db/final.odb
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_850_eco2 \
	  SCAN_SHIFT_TOP_NETLIST=$(TOP850_ECO2_DIR)/db/final.v SCAN_SHIFT_LANE_NETLIST=$(LANE850_SPARE_DIR)/db/final.v \
	  SCAN_SHIFT_SPARE='spare_*'
