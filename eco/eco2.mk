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
