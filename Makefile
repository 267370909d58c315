# Fluorite-IBWT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-lane
.DELETE_ON_ERROR:

include flow/flow.mk
include tools/flow.mk

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(addprefix $(LANE_DIR)/,synth stamps db logs reports views equiv)
clean-top:
	rm -rf $(addprefix $(TOP_DIR)/,synth stamps db logs reports views equiv)
