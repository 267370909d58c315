# Hand-off views of the revisions
# Each revision's folder holds, for the lane and the top: GDS, LEF, Liberty of
# each corner, the final netlist, one SPEF and the SDC of each mode. One set of
# extraction rules serves every corner, so the corners' SPEF files are the same
# bytes; the hand-off takes one and stops if they ever differ.
# The ECO 1 and ECO 2 revisions change the top alone, so their folders hold the
# top, with its DEF as well, and take the lane from the revision that they were
# made on.

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# $(1) revision, $(2) level name, $(3) build folder, $(4) environment, $(5) final database stage
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1)/$(2)
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	cp $(3)/final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(3)/db/final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	cp $(3)/views/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/views/$(2)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(2)/ || exit 1; \
	  cmp $(3)/views/$(2)_slow.spef $(3)/views/$(2)_$$corner.spef || \
	    { echo "handoff: the $$corner SPEF of $(1)/$(2) differs from the slow one"; exit 1; }; done
	cp $(3)/views/$(2)_slow.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2).spef
	for mode in $(HANDOFF_MODES); do \
	  rm -f $(HANDOFF_DIR)/$(1)/$(2)/$(2).$$mode.sdc; \
	  $(MAKE) --no-print-directory handoff-sdc HANDOFF_ENV="$(4) FLOW_MODE=$$mode FLOW_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(2)/$(2).$$mode.sdc" \
	    HANDOFF_LOG=$(HANDOFF_DIR)/logs/$(1)_$(2)_$$mode.log || exit 1; done
	@for file in $(2).gds $(2).lef $(2).v $(2).spef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
	  $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc); do \
	  test -s $(HANDOFF_DIR)/$(1)/$(2)/$$file || { echo "handoff: $(1)/$(2)/$$file is missing"; exit 1; }; done
endef

.PHONY: handoff handoff-820 handoff-850 handoff-1000 handoff-850-eco1 handoff-1000-eco1 handoff-850-spare handoff-850-eco2 \
  handoff-sdc
handoff: handoff-820 handoff-850 handoff-1000 handoff-850-eco1 handoff-1000-eco1 handoff-850-spare handoff-850-eco2

handoff-820: gds-lane views-lane gds-top views-top
	$(MAKE) --no-print-directory spef-lane spef-top
	$(call handoff_level,820,ibwt_lane,$(LANE_DIR),$(lane_env))
	$(call handoff_level,820,ibwt_top,$(TOP_DIR),$(top_env))

handoff-850: gds-lane-850 views-lane-850 gds-top-850 views-top-850
	$(MAKE) --no-print-directory spef-lane-850 spef-top-850
	$(call handoff_level,850,ibwt_lane,$(LANE850_DIR),$(lane850_env) FLOW_EXTRA_SDC=$(ECO_SDC))
	$(call handoff_level,850,ibwt_top,$(TOP850_DIR),$(top850_env) FLOW_EXTRA_SDC=$(ECO_SDC))

handoff-1000: gds-lane-1000 views-lane-1000 gds-top-1000 views-top-1000
	$(MAKE) --no-print-directory spef-lane-1000 spef-top-1000
	$(call handoff_level,1000,ibwt_lane,$(LANE1000_DIR),$(lane1000_env) FLOW_EXTRA_SDC=$(ECO1000_SDC))
	$(call handoff_level,1000,ibwt_top,$(TOP1000_DIR),$(top1000_env) FLOW_EXTRA_SDC=$(ECO1000_SDC))

handoff-850-eco1: gds-top-850-eco1 views-top-850-eco1
	$(MAKE) --no-print-directory spef-top-850-eco1
	$(call handoff_level,850_eco1,ibwt_top,$(TOP850_ECO1_DIR),$(top850_eco1_env) FLOW_EXTRA_SDC=$(ECO_SDC))
	cp $(TOP850_ECO1_DIR)/db/final.def $(HANDOFF_DIR)/850_eco1/ibwt_top/ibwt_top.def

handoff-1000-eco1: gds-top-1000-eco1 views-top-1000-eco1
	$(MAKE) --no-print-directory spef-top-1000-eco1
	$(call handoff_level,1000_eco1,ibwt_top,$(TOP1000_ECO1_DIR),$(top1000_eco1_env) FLOW_EXTRA_SDC=$(ECO1000_SDC))
	cp $(TOP1000_ECO1_DIR)/db/final.def $(HANDOFF_DIR)/1000_eco1/ibwt_top/ibwt_top.def

handoff-850-spare: gds-lane-850-spare views-lane-850-spare gds-top-850-spare views-top-850-spare
	$(MAKE) --no-print-directory spef-lane-850-spare spef-top-850-spare
	$(call handoff_level,850_spare,ibwt_lane,$(LANE850_SPARE_DIR),$(lane850_spare_env) FLOW_EXTRA_SDC=$(ECO_SDC))
	$(call handoff_level,850_spare,ibwt_top,$(TOP850_SPARE_DIR),$(top850_spare_env) FLOW_EXTRA_SDC=$(ECO_SDC))
	cp $(TOP850_SPARE_DIR)/db/final.def $(HANDOFF_DIR)/850_spare/ibwt_top/ibwt_top.def
handoff-850-eco2: gds-top-850-eco2 views-top-850-eco2
	$(MAKE) --no-print-directory spef-top-850-eco2
	$(call handoff_level,850_eco2,ibwt_top,$(TOP850_ECO2_DIR),$(top850_eco2_env) FLOW_EXTRA_SDC=$(ECO_SDC))
	cp $(TOP850_ECO2_DIR)/db/final.def $(HANDOFF_DIR)/850_eco2/ibwt_top/ibwt_top.def

handoff-sdc:
	$(call layout,$(HANDOFF_ENV),flow/mode_sdc.tcl,$(HANDOFF_LOG))
