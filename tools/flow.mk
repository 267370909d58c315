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

# Equivalence of each ECO round's netlist with the RTL
# The lane's hints come from the synthesis of the 820 MHz lane, which the rounds
# start from, and the top's from the synthesis of the RTL with the register
# port's third request flop, which the routed top gained before its rounds. The
# top is compared with its lanes as black boxes.
.PHONY: equiv-eco equiv-eco-lane equiv-eco-top
equiv-eco: equiv-eco-lane equiv-eco-top
equiv-eco-lane: $(LANE850_DIR)/db/final.odb tools/equiv.sh tools/equiv_lane.yaml
	tools/equiv.sh ibwt_lane $(LANE850_DIR)/equiv $(LANE850_DIR)/db/final.v tools/equiv_lane.yaml \
	  "$(LANE_RTL)" "$(SLOW_LIBS)" $(THREADS) $(LANE_DIR)/synth/stages
equiv-eco-top: $(TOP850_DIR)/db/7_route.odb $(REQUEST_STAGE_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	tools/equiv.sh ibwt_top $(TOP850_DIR)/equiv $(TOP850_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(TOP_RTL)" "$(SLOW_LIBS)" $(THREADS) $(REQUEST_STAGE_DIR)/synth/stages ibwt_lane

# Equivalence of each 1 GHz round's netlist with the RTL, with the SLVT
# cells' Liberty beside the others
.PHONY: equiv-eco-1000 equiv-eco-1000-lane equiv-eco-1000-top
equiv-eco-1000: equiv-eco-1000-lane equiv-eco-1000-top
equiv-eco-1000-lane: $(LANE1000_DIR)/db/final.odb tools/equiv.sh tools/equiv_lane.yaml
	for round in $(LANE1000_ROUNDS); do \
	  tools/equiv.sh ibwt_lane $(LANE1000_DIR)/equiv_$$round $(LANE1000_DIR)/db/$$round.v tools/equiv_lane.yaml \
	    "$(LANE_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(LANE_DIR)/synth/stages || exit 1; done
equiv-eco-1000-top: $(TOP1000_DIR)/db/7_route.odb $(REQUEST_STAGE_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	for round in $(TOP1000_ROUNDS); do \
	  tools/equiv.sh ibwt_top $(TOP1000_DIR)/equiv_$$round $(TOP1000_DIR)/db/$$round.v tools/equiv_top.yaml \
	    "$(TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(REQUEST_STAGE_DIR)/synth/stages ibwt_lane || exit 1; done
