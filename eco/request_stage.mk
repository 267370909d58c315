# Register port ECO on the routed L top
# The route stage writes 6_route. This change adds the register port's third
# request flop (eco/request_stage.tcl) and writes 7_route and the final DEF and
# netlist, which every later stage and revision of the L top starts from. The
# SLVT cells' LEF is read only so that the round's filler list resolves; with
# no SLVT timing views, repair cannot choose an SLVT cell.

REQUEST_STAGE_SCRIPTS := eco/request_stage.tcl eco/rounds.tcl eco/common.tcl eco/paths.tcl $(FLOW_LIB) \
  flow/top/setup.tcl $(TOP_SDC) constraints/ibwt_top.shift.sdc
$(eval $(call content_stamp,$(TOP_DIR)/stamps/request_stage.sum,$(TOP_DIR)/db/6_route.odb $(LANE_VIEWS) \
  $(LANE_DIR)/views/ibwt_lane_fast.lib $(REQUEST_STAGE_SCRIPTS)))
$(TOP_DIR)/db/7_route.odb $(TOP_DIR)/db/final.def &: $(TOP_DIR)/stamps/request_stage.sum
	$(call layout,$(top_env) FLOW_LEVEL=top ECO_START=$(TOP_DIR)/db/6_route.odb ECO_SDC= CLK_CORE_PERIOD=1219.5 \
	  FLOW_CELL_LEFS='$(strip $(CELL_LEFS) $(SLVT_LEF))',eco/request_stage.tcl,$(TOP_DIR)/logs/8_request_stage.log)
	cp $(TOP_DIR)/db/request_stage.def $(TOP_DIR)/db/final.def
	cp $(TOP_DIR)/db/request_stage.v $(TOP_DIR)/db/final.v
	cp $(TOP_DIR)/db/request_stage.odb $(TOP_DIR)/db/7_route.odb

# Synthesis of the RTL itself, the reference of the change's equivalence
$(eval $(call content_stamp,$(REQUEST_STAGE_DIR)/stamps/synth.sum,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(KIT_SETTINGS)))
$(REQUEST_STAGE_NETLIST): $(REQUEST_STAGE_DIR)/stamps/synth.sum
	$(call synthesize,ibwt_top,$(TOP_RTL),$(TOP_SDC),$(REQUEST_STAGE_DIR)/synth,ibwt_lane,rst_core_n rst_reg_n)
.PHONY: synth-request-stage
synth-request-stage: $(REQUEST_STAGE_NETLIST)

# Picture of the register port with the two added cells and their new nets
.PHONY: picture-request-stage
picture-request-stage: $(TOP_DIR)/db/final.def scripts/eco_picture.py
	printf '%s\n' eco_request_middle_n_net eco_request_next_net > $(TOP_DIR)/reports/request_stage.nets.txt
	$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP_DIR)/db/final.def --changed $(TOP_DIR)/reports/request_stage.changed.txt \
	  --nets $(TOP_DIR)/reports/request_stage.nets.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(LANE_DIR)/views/ibwt_lane.lef) --mark 0.3 \
	  --window 395 0 430 20 --out $(TOP_DIR)/ibwt_top_request_stage.png
