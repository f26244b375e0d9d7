# cgra_tile build: synthesis, floorplan, scan, placement, clock tree, routing, GDS and their checks
#
# Each stage writes to $(BUILD)/STAGE and runs again only when the content of one
# of its inputs changes: a stamp file holds their sums (flow/stamp.py).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD ?= build/cgra_tile

include flow/config.mk
include tools/tools.mk

DESIGN_JSON ?= design.json
SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc
STAMP       := python3 flow/stamp.py

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
json_defines = $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON))
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES    ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)
RTL_DEFINES  ?= $(json_defines)
endif
export RTL_FILES RTL_INCLUDES RTL_DEFINES SDC_FUNC SDC_SHIFT

.PHONY: all synth floorplan scan gpl place cts grt route final gds picture final-picture signoff gpl-check equiv check-floorplan check-floorplan-bad \
        early clean-flow FORCE
all: place picture

# synthesis
SYNTH_OUT := $(BUILD)/synth/cgra_tile.v
synth: $(SYNTH_OUT)

$(BUILD)/synth/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) -- "$(DESIGN_PARAMS) $(RTL_DEFINES)" "$(RTL_INCLUDES)" \
	    "$(DONT_USE_CELLS)" "$(SYNTH_LIBS)" "$(MACRO_LIBS)" "$(SYNTH_EFFORT)" "$(SYNTH_LEAK_PRICE)"

$(SYNTH_OUT): $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth/log.txt

# floorplan: outline, macros, keep-out, pins, read-channel region, taps and grid
FLOORPLAN_OUT := $(BUILD)/floorplan/floorplan.odb
floorplan: $(FLOORPLAN_OUT)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_OUT) FORCE
	@$(STAMP) $@ $(SYNTH_OUT) $(SDC_FUNC) flow/floorplan.tcl flow/read_views.tcl flow/read_constraints.tcl flow/macros.py flow/pins.py \
	    $(PIN_ORDER) flow/pdn.tcl -- "$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(WEST_CHANNEL) $(TOP_ROW_PLAN) $(TOP_ROW_ALIGN)" \
	    "$(KEEPOUT_SIZE) $(KEEPOUT_LAYERS) $(RDP_REGION_WIDTH) $(REGION_DENSITY) $(TAP_CELL) $(TAP_DISTANCE)" "$(CENTRAL_FILE_BOX)"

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
	@$(STAMP) $@ $(SCAN_OUT) $(SDC_FUNC) flow/gpl.tcl flow/stitch.tcl flow/stitch.py flow/spares.tcl flow/spares.py $(SPARES_AVOID) \
	    flow/read_views.tcl flow/read_constraints.tcl $(SDC_SHIFT) \
	    -- "$(PLACE_DENSITY) $(PLACE_SEED) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)"

$(GPL_OUT): $(BUILD)/gpl/inputs.sha256
	STAGE_IN=$(SCAN_OUT) STAGE_DIR=$(BUILD)/gpl $(PNR_RUN) flow/gpl.tcl 2>&1 | tee $(BUILD)/gpl/log.txt

# repair, legalisation and timing
PLACE_OUT := $(BUILD)/place/place.odb
place: $(PLACE_OUT)

$(BUILD)/place/inputs.sha256: $(GPL_OUT) FORCE
	@$(STAMP) $@ $(GPL_OUT) $(SDC_FUNC) flow/place.tcl flow/read_views.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)"

$(PLACE_OUT): $(BUILD)/place/inputs.sha256
	STAGE_IN=$(GPL_OUT) STAGE_DIR=$(BUILD)/place $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/place/log.txt

# clock tree, with setup and hold repair behind it
CTS_OUT := $(BUILD)/cts/cts.odb
cts: $(CTS_OUT)

$(BUILD)/cts/inputs.sha256: $(PLACE_OUT) FORCE
	@$(STAMP) $@ $(PLACE_OUT) $(SDC_FUNC) $(SDC_SHIFT) flow/cts.tcl flow/repair.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)" \
	    "$(CTS_BUFFERS) $(CTS_WIRE_LAYER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(HOLD_MARGIN)"

$(CTS_OUT): $(BUILD)/cts/inputs.sha256
	STAGE_IN=$(PLACE_OUT) STAGE_DIR=$(BUILD)/cts $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/log.txt

# global route, with repair on its wires
GRT_OUT := $(BUILD)/grt/grt.odb
grt: $(GRT_OUT)

$(BUILD)/grt/inputs.sha256: $(CTS_OUT) FORCE
	@$(STAMP) $@ $(CTS_OUT) $(SDC_FUNC) $(SDC_SHIFT) flow/grt.tcl flow/repair.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(HOLD_MARGIN) $(SLEW_MARGIN) $(RCX_RULES)"

$(GRT_OUT): $(BUILD)/grt/inputs.sha256
	STAGE_IN=$(CTS_OUT) STAGE_DIR=$(BUILD)/grt $(PNR_RUN) flow/grt.tcl 2>&1 | tee $(BUILD)/grt/log.txt

# detailed route and row fill
ROUTE_OUT := $(BUILD)/route/route.odb
route: $(ROUTE_OUT)

$(BUILD)/route/inputs.sha256: $(GRT_OUT) FORCE
	@$(STAMP) $@ $(GRT_OUT) $(SDC_FUNC) flow/route.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_TIME_LIMIT) $(FILL_CELLS) $(HOLD_MARGIN) $(SLEW_MARGIN) $(RCX_RULES)" \
	    "$(SETUP_MARGIN) $(ROUTE_HOLD_MARGIN)"

$(ROUTE_OUT): $(BUILD)/route/inputs.sha256
	STAGE_IN=$(GRT_OUT) STAGE_DIR=$(BUILD)/route $(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/route/log.txt

# final views and timing on extracted wires
# FINAL_IN may name a stage behind the route, such as the grade's clock ECO.
FINAL_OUT := $(BUILD)/final/$(DESIGN_TOP).def
FINAL_IN  ?= $(ROUTE_OUT)
final: $(FINAL_OUT)

$(BUILD)/final/inputs.sha256: $(FINAL_IN) FORCE
	@$(STAMP) $@ $(FINAL_IN) $(SDC_FUNC) flow/final.tcl flow/read_corners.tcl flow/read_constraints.tcl -- "$(RCX_RULES)"

$(FINAL_OUT): $(BUILD)/final/inputs.sha256
	STAGE_IN=$(FINAL_IN) STAGE_DIR=$(BUILD)/final $(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/final/log.txt

# GDS, merged from the DEF and the cells' layouts
# The .lyt names its LEF files relative to the DEF's folder, so both are given by
# their real paths. The SRAMs have no layout and stay empty.
GDS := $(BUILD)/final/$(DESIGN_TOP).gds
gds: $(GDS)

$(GDS): $(FINAL_OUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD)/final/stream.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(BUILD)/final)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(realpath $(FINAL_OUT)) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(BUILD)/final/stream.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final/stream.log

# layout picture
PICTURE := $(BUILD)/place/cgra_tile.png
picture: $(PICTURE)

$(BUILD)/picture.sha256: $(PLACE_OUT) FORCE
	@$(STAMP) $@ $(BUILD)/place/place.def flow/picture.tcl

$(PICTURE): $(BUILD)/picture.sha256
	PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# A coarser picture of the routed layout stays small enough for runs/.
FINAL_PICTURE := $(BUILD)/final/$(DESIGN_TOP).png
final-picture: $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_OUT) flow/picture.tcl
	PICTURE_DEF=$(FINAL_OUT) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# floorplan targets of the placed design
check-floorplan: $(PLACE_OUT)
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def

# utilization of the synthesized cells in the outline, by which the outline is set at RTL freeze
.PHONY: check-outline
check-outline: $(FLOORPLAN_OUT)
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/floorplan.def

# The check must refuse a layout with a cell in the keep-out, a macro turned by
# 90 degrees and a pin on the wrong edge.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def

# CI: the flow through global placement, whose stage stops on an unconstrained
# endpoint or a missing supply, and the floorplan check on its layout
gpl-check: $(GPL_OUT) check-floorplan-bad
	python3 scripts/check_floorplan.py $(BUILD)/gpl/gpl.def

# own checks of the final layout
# Those that sign-off does not make: the floorplan rules on the routed layout,
# clock skew and insertion delay, a shift through every scan chain and a
# four-state reset. Each has a small bad input that it must refuse.
CHECK_DIR := $(BUILD)/checks
FINAL_DB  := $(BUILD)/final/$(DESIGN_TOP).odb
FINAL_V   := $(BUILD)/final/$(DESIGN_TOP).v
OWN_CHECKS := check-layout check-grid-widths check-spares check-clock-tree check-scan check-reset equiv-final
BAD_CHECKS := check-floorplan-bad check-layout-bad check-grid-widths-bad check-spares-bad check-clock-tree-bad check-scan-bad \
              check-reset-bad scan-record-bad scan-record-spares-bad equiv-final-bad-axi equiv-final-bad
.PHONY: own-checks bad-checks scan-record scan-record-bad $(OWN_CHECKS) $(BAD_CHECKS)
own-checks: $(OWN_CHECKS)
bad-checks: $(BAD_CHECKS)

check-layout: $(FINAL_OUT)
	python3 scripts/check_floorplan.py $(FINAL_OUT)

# The check must refuse a signal wire in the keep-out and one on M8, an SLVT
# share over the ceiling and two north pins in each other's places.
check-layout-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/check_floorplan.py tests/cases/layout_bad.def > $(CHECK_DIR)/layout_bad.txt
	grep -q "on M3 in the keep-out" $(CHECK_DIR)/layout_bad.txt
	grep -q "signal wires on M8" $(CHECK_DIR)/layout_bad.txt
	grep -q "SLVT share" $(CHECK_DIR)/layout_bad.txt
	grep -q "out of order" $(CHECK_DIR)/layout_bad.txt

# supply wire widths against the technology LEF's width tables
check-grid-widths: $(FINAL_OUT)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_grid_widths.py $(FINAL_OUT) $(TECH_LEF) --table $(CHECK_DIR)/grid_widths.tsv

# The check must refuse an M6 strap of 0.576 um and an M5 strap of 0.1 um.
check-grid-widths-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/check_grid_widths.py tests/cases/grid_widths_bad.def $(TECH_LEF) > $(CHECK_DIR)/grid_widths_bad.txt 2>&1
	grep -q "2 supply wire widths" $(CHECK_DIR)/grid_widths_bad.txt

check-clock-tree: $(FINAL_OUT)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD)/final/$(DESIGN_TOP).spef CHECK_OUT=$(CHECK_DIR)/clock_latency.tsv \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(CHECK_DIR)/clock_tree.log 2>&1
	python3 scripts/check_clock_tree.py $(CHECK_DIR)/clock_latency.tsv --skew $(CLOCK_SKEW_TARGET) \
	    --insertion $(CLOCK_INSERTION_TARGETS)

check-clock-tree-bad:
	! python3 scripts/check_clock_tree.py tests/cases/clock_tree_bad.tsv --skew $(CLOCK_SKEW_TARGET) \
	    --insertion $(CLOCK_INSERTION_TARGETS)

# The chain lengths come from the stitching step. A chain that lost or gained a
# flop since then fails, as a cut one does.
check-scan: $(FINAL_OUT) $(SIM_MODELS)
	@mkdir -p $(CHECK_DIR)
	awk '{ print NF }' $(BUILD)/gpl/chains.txt > $(CHECK_DIR)/chain_lengths.txt
	$(call sim_gates,scan_shift_tb,$(FINAL_V) scripts/scan_shift_tb.sv +lengths=$(CHECK_DIR)/chain_lengths.txt) \
	    2>&1 | tee $(CHECK_DIR)/scan.log

check-scan-bad: $(FINAL_OUT) $(SIM_MODELS)
	@mkdir -p $(CHECK_DIR)
	awk '{ print NF }' $(BUILD)/gpl/chains.txt > $(CHECK_DIR)/chain_lengths.txt
	python3 scripts/cut_scan.py $(FINAL_V) tests/cases/scan_cut.txt $(CHECK_DIR)/scan_cut.v
	! $(call sim_gates,scan_shift_tb,$(CHECK_DIR)/scan_cut.v scripts/scan_shift_tb.sv \
	    +lengths=$(CHECK_DIR)/chain_lengths.txt) > $(CHECK_DIR)/scan_bad.log 2>&1
	grep -q "scan shift: [0-9]* mismatches" $(CHECK_DIR)/scan_bad.log

check-reset: $(FINAL_OUT) $(SIM_MODELS)
	@mkdir -p $(CHECK_DIR)
	$(call sim_gates,reset_x_tb,$(FINAL_V) scripts/reset_x_tb.sv) 2>&1 | tee $(CHECK_DIR)/reset.log

# Without a reset the outputs must stay unknown, and the test must say so.
check-reset-bad: $(FINAL_OUT) $(SIM_MODELS)
	@mkdir -p $(CHECK_DIR)
	! $(call sim_gates,reset_x_tb,$(FINAL_V) scripts/reset_x_tb.sv $(shell cat tests/cases/reset_skipped.args)) \
	    > $(CHECK_DIR)/reset_bad.log 2>&1
	grep -q "unknown control outputs" $(CHECK_DIR)/reset_bad.log

# scan chains with their clock domains, from the chain view and the clock tree,
# and the spare flops, which must be in no chain and no sink of the tree
scan-record: check-clock-tree $(BUILD)/views/$(DESIGN_TOP)_scan.txt $(BUILD)/views/$(DESIGN_TOP)_spares.csv
	python3 scripts/scan_record.py $(BUILD)/views/$(DESIGN_TOP)_scan.txt $(CHECK_DIR)/clock_latency.tsv \
	    --spares $(BUILD)/views/$(DESIGN_TOP)_spares.csv | tee $(CHECK_DIR)/scan_record.tsv

# A chain whose length disagrees with its list, or with a flop of no domain, is refused.
scan-record-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/scan_record.py tests/cases/scan_record_bad.txt tests/cases/clock_tree_bad.tsv 2> $(CHECK_DIR)/scan_record_bad.txt
	grep -q "2 flops listed, 3 stated" $(CHECK_DIR)/scan_record_bad.txt

# whole sign-off
# Sign-off and every own check run, whatever fails first, and the target fails
# if any of them did.
SIGNOFF_CORES ?= 4
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
SIGNOFF_OUT   ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_ARGS  ?=
signoff: $(GDS) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# worst slack of each block-transfer port group, one corner a session
# PORT_SDC may name a copy of the functional constraints with other port budgets.
PORT_SDC  ?= $(SDC_FUNC)
PORT_DB   ?= $(FINAL_DB)
PORT_SPEF_slow ?= $(BUILD)/final/$(DESIGN_TOP).spef
PORT_SPEF_fast ?= $(BUILD)/final/$(DESIGN_TOP).spef
PORT_DIR  ?= $(BUILD)/port_slack
.PHONY: port-slack
port-slack: $(FINAL_OUT)
	@mkdir -p $(PORT_DIR)
	for corner in slow fast; do \
	    spef=$(PORT_SPEF_slow); test $$corner = slow || spef=$(PORT_SPEF_fast); \
	    PORT_CORNER=$$corner PORT_DB=$(PORT_DB) PORT_SPEF=$$spef PORT_SDC=$(PORT_SDC) PORT_OUT=$(PORT_DIR)/$$corner.tsv \
	        $(PNR_RUN) scripts/port_slack.tcl > $(PORT_DIR)/$$corner.log 2>&1 || exit 1; \
	done
	cat $(PORT_DIR)/slow.tsv; tail -n +2 $(PORT_DIR)/fast.tsv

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

# equivalence of the routed netlist with the RTL
# A copy of the netlist loses its scan outputs, its fill, decap and tap cells and
# the spares that drive nothing. Only a proof of every compare point passes.
EQUIV_FINAL_IN  ?= $(FINAL_V)
EQUIV_STAGES    ?= $(BUILD)/synth/stages
EQUIV_FINAL_DIR  = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv_final
.PHONY: equiv-final equiv-final-bad equiv-final-bad-axi

define equiv_final_inputs
rm -rf $(1) && mkdir -p $(1)/in
$(call equiv_ref,$(1)/in/ref.v) > $(1)/ref.log 2>&1 || { tail -n 3 $(1)/ref.log; exit 1; }
EQUIV_NETLIST_IN=$(EQUIV_FINAL_IN) EQUIV_NETLIST_OUT=$(1)/in/netlist.v EQUIV_SWAP='$(2)' EQUIV_RENAME='$(EQUIV_RENAME)' \
    $(PNR_RUN) scripts/equiv_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -n 3 $(1)/netlist.log; exit 1; }
grep "^equivalence netlist" $(1)/netlist.log
$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(1)/in/stages)
printf '%s\n' "$$equiv_job" > $(1)/job.yaml
endef

equiv-final: $(FINAL_OUT)
	$(call equiv_final_inputs,$(EQUIV_FINAL_DIR))
	cd $(EQUIV_FINAL_DIR) && $(call equiv_run,job.yaml) > run.log 2>&1 || { tail -n 2 $(EQUIV_FINAL_DIR)/run.log; exit 1; }
	$(call equiv_complete,$(EQUIV_FINAL_DIR)/report.json)

# bad inputs
# Each turns the gate in front of one register bit into its opposite (an OR into
# an AND, say). The AXI write-address ready is one register from its port, and the
# job must refute that netlist with a counterexample. The local-file bit of array
# row 1 is the deep case and is only required to stay unproved. Which gate sits in
# front of it changes with the layout: on the placed netlist of release 1.0 the job
# ended undecided after about 15 minutes, and on run 018's routed netlist it found
# a difference in frame 760. The target prints which of the two it was, and
# equiv-final refuses the netlist either way.
EQUIV_BAD_AXI      := u_axi.aw_ready$$_DFF_P_
EQUIV_BAD_REGISTER := g_row[1].g_col[0].u_fu.g_local[0].q[5]$$_DFF_P_

equiv-final-bad-axi: $(FINAL_OUT)
	$(call equiv_final_inputs,$(EQUIV_FINAL_DIR)_bad_axi,$(EQUIV_BAD_AXI))
	grep "^swapped" $(EQUIV_FINAL_DIR)_bad_axi/netlist.log
	! (cd $(EQUIV_FINAL_DIR)_bad_axi && $(call equiv_run,job.yaml)) > $(EQUIV_FINAL_DIR)_bad_axi/run.log 2>&1
	$(call equiv_refuted,$(EQUIV_FINAL_DIR)_bad_axi/report.json)

equiv-final-bad: $(FINAL_OUT)
	$(call equiv_final_inputs,$(EQUIV_FINAL_DIR)_bad,$(EQUIV_BAD_REGISTER))
	grep "^swapped" $(EQUIV_FINAL_DIR)_bad/netlist.log
	! (cd $(EQUIV_FINAL_DIR)_bad && $(call equiv_run,job.yaml)) > $(EQUIV_FINAL_DIR)_bad/run.log 2>&1
	$(call equiv_unproved,$(EQUIV_FINAL_DIR)_bad/report.json)

# sign-off's early checks of both modes on the placed layout
early: $(PLACE_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def

include flow/views.mk
include flow/eco.mk
include flow/mfix.mk
include flow/pictures.mk
include flow/decap.mk
include flow/spares.mk
include flow/masks.mk
include flow/mutants_lost.mk
include flow/diff.mk
include flow/grade.mk
include flow/r1.mk
include flow/r1_bench.mk
include flow/port_reset.mk
include flow/units.mk

clean-flow:
	rm -rf $(BUILD)

FORCE:
