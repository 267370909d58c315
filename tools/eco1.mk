# Equivalence of the FIRST_ERROR ECO, by eqcheck
# Each ECO revision's netlist is proved equal to the patched RTL, with the hints
# of the patched RTL's synthesis. The unchanged 850 MHz top must fail the same
# job, on the new register or the read data, which shows that the job sees the
# change. The top is compared with its lanes as black boxes.

.PHONY: equiv-eco1 equiv-eco1-850 equiv-eco1-1000 equiv-eco1-unchanged
equiv-eco1: equiv-eco1-850 equiv-eco1-1000 equiv-eco1-unchanged
equiv-eco1-850: $(TOP850_ECO1_DIR)/db/7_route.odb $(ECO1_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	tools/equiv.sh ibwt_top $(TOP850_ECO1_DIR)/equiv $(TOP850_ECO1_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(ECO1_TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(ECO1_DIR)/synth/stages ibwt_lane
equiv-eco1-1000: $(TOP1000_ECO1_DIR)/db/7_route.odb $(ECO1_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	tools/equiv.sh ibwt_top $(TOP1000_ECO1_DIR)/equiv $(TOP1000_ECO1_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(ECO1_TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(ECO1_DIR)/synth/stages ibwt_lane

ECO1_UNCHANGED_DIR := $(ECO1_DIR)/equiv_unchanged
equiv-eco1-unchanged: $(TOP850_DIR)/db/7_route.odb $(ECO1_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	@mkdir -p $(ECO1_UNCHANGED_DIR)
	@if tools/equiv.sh ibwt_top $(ECO1_UNCHANGED_DIR)/run $(TOP850_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(ECO1_TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(ECO1_DIR)/synth/stages ibwt_lane \
	  > $(ECO1_UNCHANGED_DIR)/equiv.log 2>&1; then \
	  echo "equiv-eco1-unchanged: the unchanged top was proved equal to the patched RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO1_UNCHANGED_DIR)/equiv.log || \
	  { echo "equiv-eco1-unchanged: the job ended without a verdict of difference"; \
	    tail -20 $(ECO1_UNCHANGED_DIR)/equiv.log; exit 1; }
	@grep -E 'first_error|core_rdata|reg_rdata' $(ECO1_UNCHANGED_DIR)/equiv.log > $(ECO1_UNCHANGED_DIR)/differences.txt || \
	  { echo "equiv-eco1-unchanged: the job failed without naming the new register or the read data"; \
	    tail -20 $(ECO1_UNCHANGED_DIR)/equiv.log; exit 1; }
	@echo "equiv-eco1-unchanged: the unchanged top differs from the patched RTL, as it must:"
	@head -20 $(ECO1_UNCHANGED_DIR)/differences.txt
