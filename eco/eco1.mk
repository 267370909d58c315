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
