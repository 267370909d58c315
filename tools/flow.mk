# Tools of the flow and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 4

# Synthesis
# $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) black boxes, $(6) resets
define synthesize
	@test -n "$(strip $(2))" || { echo "$(1): no RTL sources"; exit 1; }
	@mkdir -p $(4)
	$(SYNTH) tools/synth.tcl -top $(1) -sources "$(2)" -sdc $(3) -out $(4) \
	  -libs "$(SLOW_LIBS)" -dont_use "$(DONT_USE_CELLS)" -blackbox "$(5)" -resets "$(6)" \
	  -threads $(THREADS) 2>&1 | tee $(4)/synth.log
endef

# Layout step
# $(1) environment, $(2) script, $(3) log
define layout
	@mkdir -p $(dir $(3))
	env $(1) $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(2) 2>&1 | tee $(3)
endef

# Equivalence of the last netlist of the lane flow with the RTL
LANE_EQUIV_DIR := $(LANE_DIR)/equiv
.PHONY: equiv-lane
equiv-lane: $(LANE_DIR)/db/4_place.odb tools/equiv.sh tools/equiv_lane.yaml
	tools/equiv.sh ibwt_lane $(LANE_EQUIV_DIR) $(LANE_DIR)/db/4_place.v tools/equiv_lane.yaml \
	  "$(LANE_RTL)" "$(SLOW_LIBS)" $(THREADS)
