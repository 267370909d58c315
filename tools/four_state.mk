# Four-state reset simulation in Poppy

FOUR_STATE_DIR ?= build/checks/four_state
FOUR_STATE_RTL ?= $(sort $(wildcard rtl/common/*.v rtl/lane/*.v rtl/top/*.v))
FOUR_STATE_MODELS := $(sort $(wildcard tb/models/*.v))
FOUR_STATE_BENCH := tb/ibwt_reset_tb.sv
FOUR_STATE_SEED ?= 1
FOUR_STATE_THREADS ?= 4

# The log must end in BENCH PASS. Without pipefail the pipe returns the status
# of tee, so a bench that stopped early would otherwise pass.
.PHONY: four-state
four-state:
	@test -n "$(strip $(FOUR_STATE_RTL))" || { echo "four-state: no RTL found under rtl/"; exit 1; }
	@test -n "$(strip $(FOUR_STATE_MODELS))" || { echo "four-state: no macro models found under tb/models/"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/files.f
	@rm -f $(FOUR_STATE_DIR)/sim.log
	poppy sim -f $(FOUR_STATE_DIR)/files.f --top ibwt_reset_tb --seed $(FOUR_STATE_SEED) \
	  --timescale 1ps/1ps --threads $(FOUR_STATE_THREADS) 2>&1 | tee $(FOUR_STATE_DIR)/sim.log
	@! grep -q 'BENCH FAIL' $(FOUR_STATE_DIR)/sim.log
	@grep -q '^BENCH PASS' $(FOUR_STATE_DIR)/sim.log || { echo "four-state: the bench did not reach BENCH PASS"; exit 1; }
