# Macro access monitor in the top-level testbench, simulated in Poppy

MACRO_WATCH_DIR := build/checks/macro_watch
MACRO_WATCH_DESIGN := designs/ibwt_top.json
MACRO_WATCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MACRO_WATCH_DESIGN)"))["files"]))' 2>/dev/null)
MACRO_WATCH_MODELS := $(sort $(wildcard tb/models/*.v))
MACRO_WATCH_MONITOR := tb/lane_macro_watch.sv
MACRO_WATCH_BENCH := tb/ibwt_tb.sv
MACRO_WATCH_LANES := 4
MACRO_WATCH_SEED ?= 1
MACRO_WATCH_THREADS ?= 4
MACRO_WATCH_TIMEOUT ?= 300

# Each +test= entry of the design runs on after a failure, so that one call
# reports every miss. A run passes on a zero exit, the bench's BENCH PASS line,
# no failure line and a summary from the monitor of every lane, which shows
# that the bind took hold.
.PHONY: macro-watch
macro-watch:
	@test -n "$(strip $(MACRO_WATCH_RTL))" || { echo "macro-watch: no RTL from $(MACRO_WATCH_DESIGN)"; exit 1; }
	@test -n "$(strip $(MACRO_WATCH_MODELS))" || { echo "macro-watch: no macro models under tb/models"; exit 1; }
	@for file in $(MACRO_WATCH_RTL) $(MACRO_WATCH_MODELS) $(MACRO_WATCH_MONITOR) $(MACRO_WATCH_BENCH); do \
	  test -s $$file || { echo "macro-watch: $$file is missing"; exit 1; }; done
	@mkdir -p $(MACRO_WATCH_DIR)
	@python3 scripts/macro_watch.py --output $(MACRO_WATCH_DIR)/lane_macro_watch.sv
	@cmp -s $(MACRO_WATCH_DIR)/lane_macro_watch.sv $(MACRO_WATCH_MONITOR) || \
	  { echo "macro-watch: $(MACRO_WATCH_MONITOR) differs from what scripts/macro_watch.py writes"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("$(MACRO_WATCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(MACRO_WATCH_DIR)/tests.txt
	@test -s $(MACRO_WATCH_DIR)/tests.txt || { echo "macro-watch: no plusargs in $(MACRO_WATCH_DESIGN)"; exit 1; }
	@printf '%s\n' $(MACRO_WATCH_MODELS) $(MACRO_WATCH_RTL) $(MACRO_WATCH_MONITOR) $(MACRO_WATCH_BENCH) \
	  > $(MACRO_WATCH_DIR)/files.f
	@failed=""; start=$$SECONDS; \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed 's/^+//; s/ +/_/g; s/=/_/g'); \
	  log=$(MACRO_WATCH_DIR)/$$run.log; \
	  timeout $(MACRO_WATCH_TIMEOUT) $(SIM) sim -f $(MACRO_WATCH_DIR)/files.f --top ibwt_tb \
	    --seed $(MACRO_WATCH_SEED) --timescale 1ns/1ps --threads $(MACRO_WATCH_THREADS) $$plusargs \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  summaries=$$(grep -c '^MACRO WATCH .* chases checked' $$log); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|MACRO WATCH FAIL' $$log \
	     && [ "$$summaries" -eq $(MACRO_WATCH_LANES) ]; then \
	    echo "macro-watch: $$plusargs: pass"; \
	  else \
	    echo "macro-watch: $$plusargs: FAIL (exit $$status, $$summaries lane summaries, $$log)"; \
	    grep -m 3 -i 'BENCH FAIL\|MACRO WATCH FAIL\|error' $$log | sed 's/^/  /'; \
	    failed="$$failed $$run"; \
	  fi; \
	done < $(MACRO_WATCH_DIR)/tests.txt; \
	echo "macro-watch: $$(wc -l < $(MACRO_WATCH_DIR)/tests.txt) runs in $$((SECONDS - start)) s"; \
	if [ -n "$$failed" ]; then echo "MACRO WATCH FAIL:$$failed"; exit 1; fi
	@echo "MACRO WATCH PASS"
