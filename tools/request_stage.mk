# Equivalence of the register port ECO, by eqcheck
# The L top with the third request flop is proved equal to the RTL, with the
# hints of the RTL's own synthesis. Its route before the change must fail the
# same job, which shows that the job sees the change. One flop fewer leaves the
# registers unpaired, so the job names the outputs that differ rather than the
# request flops. The top is compared with its lanes as black boxes.

.PHONY: equiv-request-stage equiv-request-stage-unchanged
equiv-request-stage: $(TOP_DIR)/db/7_route.odb $(REQUEST_STAGE_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	tools/equiv.sh ibwt_top $(REQUEST_STAGE_DIR)/equiv $(TOP_DIR)/db/final.v tools/equiv_top.yaml \
	  "$(TOP_RTL)" "$(SLOW_LIBS)" $(THREADS) $(REQUEST_STAGE_DIR)/synth/stages ibwt_lane

REQUEST_STAGE_UNCHANGED_DIR := $(REQUEST_STAGE_DIR)/equiv_unchanged
equiv-request-stage-unchanged: $(TOP_DIR)/db/7_route.odb $(REQUEST_STAGE_NETLIST) tools/equiv.sh tools/equiv_top.yaml
	@mkdir -p $(REQUEST_STAGE_UNCHANGED_DIR)
	@if tools/equiv.sh ibwt_top $(REQUEST_STAGE_UNCHANGED_DIR)/run $(TOP_DIR)/db/6_route.v tools/equiv_top.yaml \
	  "$(TOP_RTL)" "$(SLOW_LIBS)" $(THREADS) $(REQUEST_STAGE_DIR)/synth/stages ibwt_lane \
	  > $(REQUEST_STAGE_UNCHANGED_DIR)/equiv.log 2>&1; then \
	  echo "equiv-request-stage-unchanged: the route before the change was proved equal to the RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(REQUEST_STAGE_UNCHANGED_DIR)/equiv.log || \
	  { echo "equiv-request-stage-unchanged: the job ended without a verdict of difference"; \
	    tail -20 $(REQUEST_STAGE_UNCHANGED_DIR)/equiv.log; exit 1; }
	@grep -E 'Found difference|diagnosis' $(REQUEST_STAGE_UNCHANGED_DIR)/equiv.log > $(REQUEST_STAGE_UNCHANGED_DIR)/differences.txt || \
	  { echo "equiv-request-stage-unchanged: the job failed without naming a difference"; \
	    tail -20 $(REQUEST_STAGE_UNCHANGED_DIR)/equiv.log; exit 1; }
	@echo "equiv-request-stage-unchanged: the route before the change differs from the RTL, as it must:"
	@head -20 $(REQUEST_STAGE_UNCHANGED_DIR)/differences.txt
