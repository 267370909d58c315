# Hand mutants of the ECO 2 logic, each run through the patched bench in Poppy
.PHONY: eco2-mutants
eco2-mutants: eco2-sources
	SIM=$(SIM) tools/eco2_mutants.sh

# Equivalence of the ECO 2 netlist with the RTL patched by ECO 1 and ECO 2,
# and of the unchanged spare top, which must fail against it
.PHONY: equiv-eco2 equiv-eco2-unchanged
equiv-eco2: $(TOP850_ECO2_DIR)/db/7_route.odb $(ECO2_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	tools/equiv.sh ibwt_top $(TOP850_ECO2_DIR)/equiv $(TOP850_ECO2_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(ECO2_TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(ECO2_DIR)/synth/stages ibwt_lane

ECO2_UNCHANGED_DIR := $(ECO2_DIR)/equiv_unchanged
equiv-eco2-unchanged: $(TOP850_SPARE_DIR)/db/7_route.odb $(ECO2_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	@mkdir -p $(ECO2_UNCHANGED_DIR)
	@if tools/equiv.sh ibwt_top $(ECO2_UNCHANGED_DIR)/run $(TOP850_SPARE_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(ECO2_TOP_RTL)" "$(ECO1000_SLOW_LIBS)" $(THREADS) $(ECO2_DIR)/synth/stages ibwt_lane \
	  > $(ECO2_UNCHANGED_DIR)/equiv.log 2>&1; then \
	  echo "equiv-eco2-unchanged: the unchanged spare top was proved equal to the patched RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO2_UNCHANGED_DIR)/equiv.log || \
	  { echo "equiv-eco2-unchanged: the job ended without a verdict of difference"; \
	    tail -20 $(ECO2_UNCHANGED_DIR)/equiv.log; exit 1; }
	@grep -E 'stop_on_error|stop_armed|engine_en|core_rdata|reg_rdata|in_tready' $(ECO2_UNCHANGED_DIR)/equiv.log \
	  > $(ECO2_UNCHANGED_DIR)/differences.txt || \
	  { echo "equiv-eco2-unchanged: the job failed without naming the new registers, the enable or the read data"; \
	    tail -20 $(ECO2_UNCHANGED_DIR)/equiv.log; exit 1; }
	@echo "equiv-eco2-unchanged: the unchanged spare top differs from the patched RTL, as it must:"
	@head -20 $(ECO2_UNCHANGED_DIR)/differences.txt
