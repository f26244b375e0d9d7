# cgra_tile build: synthesis, floorplan, scan, placement and their checks
#
# Each stage writes to $(BUILD)/STAGE and runs again only when the content of one
# of its inputs changes: a stamp file holds their sums (flow/stamp.py).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/config.mk
include tools/tools.mk

BUILD       ?= build/cgra_tile
DESIGN_JSON ?= design.json
SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc
STAMP       := python3 flow/stamp.py

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES    ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)
endif
export RTL_FILES RTL_INCLUDES SDC_FUNC SDC_SHIFT

.PHONY: all synth floorplan scan gpl place picture gpl-check equiv check-floorplan check-floorplan-bad \
        early clean-flow FORCE
all: place picture

# synthesis
SYNTH_OUT := $(BUILD)/synth/cgra_tile.v
synth: $(SYNTH_OUT)

$(BUILD)/synth/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) -- "$(DESIGN_PARAMS)" "$(RTL_INCLUDES)" \
	    "$(DONT_USE_CELLS)" "$(SYNTH_LIBS)" "$(MACRO_LIBS)" "$(SYNTH_EFFORT)" "$(SYNTH_LEAK_PRICE)"

$(SYNTH_OUT): $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth/log.txt

# floorplan: outline, macros, keep-out, pins, read-channel region, taps and grid
FLOORPLAN_OUT := $(BUILD)/floorplan/floorplan.odb
floorplan: $(FLOORPLAN_OUT)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_OUT) FORCE
	@$(STAMP) $@ $(SYNTH_OUT) $(SDC_FUNC) flow/floorplan.tcl flow/read_views.tcl flow/read_constraints.tcl flow/macros.py flow/pins.py \
	    $(PIN_ORDER) flow/pdn.tcl -- "$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(WEST_CHANNEL)" \
	    "$(KEEPOUT_SIZE) $(KEEPOUT_LAYERS) $(RDP_REGION_WIDTH) $(TAP_CELL) $(TAP_DISTANCE)"

$(FLOORPLAN_OUT): $(BUILD)/floorplan/inputs.sha256
	NETLIST=$(SYNTH_OUT) STAGE_DIR=$(BUILD)/floorplan $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/log.txt

# scan flops
SCAN_OUT := $(BUILD)/scan/scan.odb
scan: $(SCAN_OUT)

$(BUILD)/scan/inputs.sha256: $(FLOORPLAN_OUT) FORCE
	@$(STAMP) $@ $(FLOORPLAN_OUT) flow/scan.tcl flow/read_views.tcl

$(SCAN_OUT): $(BUILD)/scan/inputs.sha256
	STAGE_IN=$(FLOORPLAN_OUT) STAGE_DIR=$(BUILD)/scan $(PNR_RUN) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/log.txt

# global placement and scan stitching
GPL_OUT := $(BUILD)/gpl/gpl.odb
gpl: $(GPL_OUT)

$(BUILD)/gpl/inputs.sha256: $(SCAN_OUT) FORCE
	@$(STAMP) $@ $(SCAN_OUT) $(SDC_FUNC) flow/gpl.tcl flow/stitch.tcl flow/stitch.py flow/read_views.tcl flow/read_constraints.tcl $(SDC_SHIFT) \
	    -- "$(PLACE_DENSITY) $(PLACE_SEED) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)"

$(GPL_OUT): $(BUILD)/gpl/inputs.sha256
	STAGE_IN=$(SCAN_OUT) STAGE_DIR=$(BUILD)/gpl $(PNR_RUN) flow/gpl.tcl 2>&1 | tee $(BUILD)/gpl/log.txt

# repair, legalisation and timing
PLACE_OUT := $(BUILD)/place/place.odb
place: $(PLACE_OUT)

$(BUILD)/place/inputs.sha256: $(GPL_OUT) FORCE
	@$(STAMP) $@ $(GPL_OUT) $(SDC_FUNC) flow/place.tcl flow/read_views.tcl flow/read_constraints.tcl \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)"

$(PLACE_OUT): $(BUILD)/place/inputs.sha256
	STAGE_IN=$(GPL_OUT) STAGE_DIR=$(BUILD)/place $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/place/log.txt

# layout picture
PICTURE := $(BUILD)/place/cgra_tile.png
picture: $(PICTURE)

$(BUILD)/picture.sha256: $(PLACE_OUT) FORCE
	@$(STAMP) $@ $(BUILD)/place/place.def flow/picture.tcl

$(PICTURE): $(BUILD)/picture.sha256
	PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# floorplan targets of the placed design
check-floorplan: $(PLACE_OUT)
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def

# The check must refuse a layout with a cell in the keep-out, a macro turned by
# 90 degrees and a pin on the wrong edge.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def

# CI: the flow through global placement, whose stage stops on an unconstrained
# endpoint or a missing supply, and the floorplan check on its layout
gpl-check: $(GPL_OUT) check-floorplan-bad
	python3 scripts/check_floorplan.py $(BUILD)/gpl/gpl.def

# equivalence of the last netlist of gpl-check with the RTL
EQUIV_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
export equiv_job
equiv: $(GPL_OUT)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_ref,$(EQUIV_DIR)/in/ref.v) 2>&1 | tee $(EQUIV_DIR)/ref.log
	cp $(BUILD)/gpl/gpl_equiv.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(call equiv_run,job.yaml)

# sign-off's early checks of both modes on the placed layout
early: $(PLACE_OUT)
	signoff run signoff/cgra_tile.toml --early $(BUILD)/place/place.def

clean-flow:
	rm -rf $(BUILD)

FORCE:
