# Equivalence of the rectangular derivative's routed netlist with the RTL
# patched by ECO 1 and ECO 2, with the hints of its own synthesis. The lanes
# are black boxes, as for every top.
.PHONY: equiv-rect
equiv-rect: $(RECT_DIR)/db/7_route.odb $(RECT_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	tools/equiv.sh ibwt_top $(RECT_DIR)/equiv $(RECT_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(ECO2_TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(RECT_DIR)/synth/stages ibwt_lane

# Four-state reset simulation of the routed netlists: the derivative's top with
# four copies of the spare lane's netlist, the cells modelled from their
# Liberty functions as for the scan shift. The bench is a copy of the reset
# bench without its two checks of the scan outputs: in the RTL they are tied
# low, while in a stitched netlist each is the last flop of a chain, which has
# no functional reset and is read only in shift mode. Every other check of the
# bench stands.
RECT_FOUR_STATE_DIR := $(CHECKS_DIR)/four_state_850_rect
RECT_FOUR_STATE_BENCH := $(RECT_FOUR_STATE_DIR)/bench/tb/ibwt_reset_tb.sv
RECT_FOUR_STATE_MODELS := $(CHECKS_DIR)/scan_shift_850_rect/models
$(RECT_FOUR_STATE_BENCH): tb/ibwt_reset_tb.sv tools/reset_tb_netlist.patch
	@rm -rf $(RECT_FOUR_STATE_DIR)/bench && mkdir -p $(RECT_FOUR_STATE_DIR)/bench/tb
	cp tb/ibwt_reset_tb.sv $(RECT_FOUR_STATE_DIR)/bench/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(RECT_FOUR_STATE_DIR)/bench < tools/reset_tb_netlist.patch
.PHONY: four-state-rect
four-state-rect: $(RECT_FOUR_STATE_BENCH) $(RECT_DIR)/db/7_route.odb $(RECT_LANE_DIR)/db/final.odb
	$(MAKE) --no-print-directory $(RECT_FOUR_STATE_MODELS)/cells.v $(RECT_FOUR_STATE_MODELS)/clock_gates.v \
	  SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_850_rect
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(RECT_FOUR_STATE_DIR) FOUR_STATE_BENCH=$(RECT_FOUR_STATE_BENCH) \
	  FOUR_STATE_RTL="$(RECT_FOUR_STATE_MODELS)/cells.v $(RECT_FOUR_STATE_MODELS)/clock_gates.v $(RECT_LANE_DIR)/db/final.v $(RECT_DIR)/db/final.v"
