# Scan shift simulation of the routed lane and top in Poppy

SCAN_SHIFT_DIR := build/checks/scan_shift
SCAN_SHIFT_MODELS := $(SCAN_SHIFT_DIR)/models
SCAN_SHIFT_BENCH := tb/scan_shift_tb.sv
SCAN_SHIFT_MACROS := $(sort $(wildcard tb/models/fakeram*.v tb/models/fakeregfile*.v))
SCAN_SHIFT_ICG := tb/models/icg_cell.v
SCAN_SHIFT_LANE_NETLIST ?= $(LANE_DIR)/db/final.v
SCAN_SHIFT_LANE_TABLE ?= $(LANE_DIR)/reports/final.chains.txt
SCAN_SHIFT_TOP_NETLIST ?= $(TOP_DIR)/db/final.v
SCAN_SHIFT_CHAINS := 8
# Spare flops that may stay off every chain, tied low (the spare-cell revision)
SCAN_SHIFT_SPARE ?=
SCAN_SHIFT_SPARE_FLAG = $(if $(SCAN_SHIFT_SPARE),--spare '$(SCAN_SHIFT_SPARE)')
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_TIMEOUT ?= 900

# Cell models
# The kit's own Verilog lacks the LVT cells, so the models come from the Liberty
# functions. Yosys leaves out the clock gates, whose function is a state table.
# Every size of clock gate is wrapped around the project's model of ICGx1.
SCAN_SHIFT_CELL_LIBS := $(call cell_libs,TT)
SCAN_SHIFT_SEQ_LIBS := $(filter %.lib,$(SCAN_SHIFT_CELL_LIBS))

$(SCAN_SHIFT_MODELS)/cells.v: $(SCAN_SHIFT_CELL_LIBS) tools/scan_shift.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	  -p "$(foreach lib,$(SCAN_SHIFT_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@grep -q '^module SDFHx1_ASAP7_75t_R' $@.new || { echo "scan-shift: no scan flop model in $@.new"; exit 1; }
	@mv $@.new $@

$(SCAN_SHIFT_MODELS)/clock_gates.v: $(SCAN_SHIFT_SEQ_LIBS) tools/scan_shift.mk
	@mkdir -p $(@D)
	@cells=$$(sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' $(SCAN_SHIFT_SEQ_LIBS) | grep -vx ICGx1_ASAP7_75t_R); \
	test -n "$$cells" || { echo "scan-shift: no clock gates in $(SCAN_SHIFT_SEQ_LIBS)"; exit 1; }; \
	for cell in $$cells; do \
	  printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n' $$cell; \
	  printf '  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n\n'; \
	done > $@.new
	@mv $@.new $@

SCAN_SHIFT_CELLS := $(SCAN_SHIFT_MODELS)/cells.v $(SCAN_SHIFT_MODELS)/clock_gates.v $(SCAN_SHIFT_ICG)

# Simulation and verdict
# The verdict needs a zero exit, the bench's own PASS line and no error line, so
# that a bench that stopped early, timed out or never started fails.
# $(1) folder, $(2) netlists, $(3) chain table, $(4) extra options, $(5) trace status file
define scan_shift_sim
	@for file in $(2) $(3) $(SCAN_SHIFT_BENCH) $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_MACROS); do \
	  test -s $$file || { echo "scan-shift: $$file is missing"; echo "SCAN SHIFT FAIL"; exit 1; }; done
	@printf '%s\n' $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_MACROS) $(2) $(SCAN_SHIFT_BENCH) > $(1)/files.f
	@rm -f $(1)/sim.log
	@start=$$SECONDS; \
	timeout $(SCAN_SHIFT_TIMEOUT) $(SIM) sim -f $(1)/files.f --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) \
	  --timescale 1ns/1ps --threads $(SCAN_SHIFT_THREADS) $(4) +chains=$(3) 2>&1 \
	  | tee $(1)/sim.log; status=$${PIPESTATUS[0]}; \
	echo "scan-shift: simulation exit $$status after $$((SECONDS - start)) s"; \
	trace=$$(cat $(5) 2>/dev/null || echo missing); \
	if [ "$$trace" != 0 ]; then echo "scan-shift: the netlist trace failed"; fi; \
	if [ $$status -eq 0 ] && [ "$$trace" = 0 ] && grep -qx 'SCAN SHIFT PASS' $(1)/sim.log \
	   && ! grep -q 'SCAN SHIFT FAIL\|^ERROR' $(1)/sim.log; then \
	  echo "SCAN SHIFT PASS"; \
	else \
	  echo "SCAN SHIFT FAIL"; exit 1; \
	fi
endef

# Lane
# The lane's netlist is traced as well and must agree with the flow's chain
# report, whose lengths the bench expects.
SCAN_SHIFT_LANE_DIR := $(SCAN_SHIFT_DIR)/lane
.PHONY: scan-shift-lane
scan-shift-lane: $(SCAN_SHIFT_CELLS)
	@mkdir -p $(SCAN_SHIFT_LANE_DIR)
	@python3 scripts/scan_chains.py $(SCAN_SHIFT_LANE_NETLIST) --top ibwt_lane --chains $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_SPARE_FLAG) \
	  --output $(SCAN_SHIFT_LANE_DIR)/lane_chains.txt --compare $(SCAN_SHIFT_LANE_TABLE); \
	  echo $$? > $(SCAN_SHIFT_LANE_DIR)/trace.status
	$(call scan_shift_sim,$(SCAN_SHIFT_LANE_DIR),$(SCAN_SHIFT_LANE_NETLIST),$(SCAN_SHIFT_LANE_TABLE),,$(SCAN_SHIFT_LANE_DIR)/trace.status)

# Top
# The expected lengths come from the trace of the top's netlist, with each lane
# passed through at the length of its report. The simulation runs the four
# lanes' routed netlists inside the top.
SCAN_SHIFT_TOP_DIR := $(SCAN_SHIFT_DIR)/top
SCAN_SHIFT_TOP_TABLE := $(SCAN_SHIFT_DIR)/top_chains.txt
.PHONY: scan-shift-top
scan-shift-top: $(SCAN_SHIFT_CELLS)
	@mkdir -p $(SCAN_SHIFT_TOP_DIR)
	@rm -f $(SCAN_SHIFT_TOP_TABLE)
	@python3 scripts/scan_chains.py $(SCAN_SHIFT_TOP_NETLIST) --top ibwt_top --chains $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_SPARE_FLAG) \
	  --block ibwt_lane=$(SCAN_SHIFT_LANE_TABLE) --output $(SCAN_SHIFT_TOP_TABLE) \
	  --elements $(SCAN_SHIFT_DIR)/top_chains.elements.txt; \
	  echo $$? > $(SCAN_SHIFT_TOP_DIR)/trace.status
	$(call scan_shift_sim,$(SCAN_SHIFT_TOP_DIR),$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_LANE_NETLIST),$(SCAN_SHIFT_TOP_TABLE),+define+SCAN_SHIFT_TOP,$(SCAN_SHIFT_TOP_DIR)/trace.status)

.PHONY: scan-shift
scan-shift: scan-shift-lane scan-shift-top
