# Metal-fix revision cgra_tile_mfix on the second revision's routed layout, included by the Makefile after flow/eco.mk
#
# The resynthesised netlist comes from design_mfix.json, the plan maps the patch
# onto the nearest spares, and the layout stage rewires them in M2 to M5.

ifndef MFIX_MK_READ
MFIX_MK_READ := 1

MFIX_BUILD     ?= build/cgra_tile_mfix
MFIX_THREADS   := 4
MFIX_TOP_LAYER := M5
MFIX_DESIGN    := design_mfix.json
MFIX_DEFINES   := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(MFIX_DESIGN))
MFIX_SYNTH     := $(MFIX_BUILD)/synth/$(DESIGN_TOP).v
MFIX_PLAN      := $(MFIX_BUILD)/mfix_plan
MFIX_ROUTE     := $(MFIX_BUILD)/mfix_route/route.odb
MFIX_FINAL     := $(MFIX_BUILD)/mfix_final/$(DESIGN_TOP).def
MFIX_GDS       := $(MFIX_BUILD)/mfix_final/$(DESIGN_TOP).gds
MFIX_DB        := $(MFIX_BUILD)/mfix_final/$(DESIGN_TOP).odb
MFIX_V         := $(MFIX_BUILD)/mfix_final/$(DESIGN_TOP).v
MFIX_SPEF      := $(MFIX_BUILD)/mfix_final/$(DESIGN_TOP).spef
MFIX_CHECKS    := $(MFIX_BUILD)/mfix_checks
MFIX_CHANGED   := $(MFIX_BUILD)/mfix_changed
MFIX_CHANGED_LIST := $(MFIX_CHANGED)/changed.txt
MFIX_LIBS      := $(filter-out %DFFHQN%,$(SYNTH_LIBS)) $(MACRO_LIBS)
MFIX_ENV       := SDC_FUNC=$(SDC_FUNC_ECO) MFIX_EDITS=$(MFIX_PLAN)/edits.tcl MFIX_TOUCHED=$(MFIX_PLAN)/touched.txt \
                  MFIX_TOP_LAYER=$(MFIX_TOP_LAYER)

$(MFIX_ROUTE) $(MFIX_FINAL) check-mfix-clock-tree: override PNR_THREADS := $(MFIX_THREADS)

.PHONY: mfix-changed mfix-changed-run mfix-changed-bad scan-record-mfix scan-record-mfix-bad mfix-paths equiv-mfix-run picture-mfix mfix-except check-mfix-except mfix mfix-synth mfix-plan signoff-mfix mfix-checks views-mfix views-mfix-commit check-mfix-layout \
        check-mfix-clock-tree check-mfix-scan check-mfix-reset check-mfix-spares check-mfix-masks equiv-mfix
mfix: $(MFIX_GDS)
mfix-synth: $(MFIX_SYNTH)
mfix-plan: $(MFIX_PLAN)/edits.tcl

# synthesis of the changed RTL, by the base's recipe with the level's design file
ifneq ($(abspath $(BUILD)),$(abspath $(MFIX_BUILD)))
$(MFIX_SYNTH): FORCE
	$(MAKE) --no-print-directory -f Makefile synth BUILD=$(MFIX_BUILD) DESIGN_JSON=$(MFIX_DESIGN) RTL_DEFINES="$(MFIX_DEFINES)"
endif

# registers that the change gives a new next state
# Equivalence of the second revision's routed netlist with the changed RTL, with
# the registers paired by name, lists every register whose compare point differs
# and every new one. A point left undecided fails the target. The job is built as
# for equiv-final, in a make of the level's design file.
MFIX_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MFIX_DESIGN))
mfix-changed: $(MFIX_CHANGED_LIST)

$(MFIX_CHANGED)/inputs.sha256: $(ECO_FINAL) FORCE
	@mkdir -p $(MFIX_CHANGED)
	@$(STAMP) $@ $(ECO_V) $(ECO_BASE)/synth/$(DESIGN_TOP).v $(MFIX_RTL_FILES) scripts/equiv_netlist.tcl tools/equiv_pairs.py \
	    tools/equiv_report.py tools/tools.mk -- "$(DESIGN_PARAMS) $(MFIX_DEFINES)" "$(SYNTH_LIBS) $(MACRO_LIBS)"

$(MFIX_CHANGED_LIST): $(MFIX_CHANGED)/inputs.sha256
	$(MAKE) --no-print-directory -f Makefile mfix-changed-run BUILD=$(MFIX_BUILD) DESIGN_JSON=$(MFIX_DESIGN) \
	    RTL_DEFINES="$(MFIX_DEFINES)" EQUIV_FINAL_IN=$(ECO_V) EQUIV_STAGES= PNR_THREADS=$(MFIX_THREADS) \
	    MFIX_CHANGED_STAGES=$(ECO_BASE)/synth/stages MFIX_CHANGED_OUT=$(abspath $@)

# The job ends with exit 2 where points differ, so its report alone judges it.
MFIX_CHANGED_JOB = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/mfix_changed/equiv
mfix-changed-run:
	$(call equiv_final_inputs,$(MFIX_CHANGED_JOB))
	$(call equiv_pairs,$(MFIX_CHANGED_JOB),$(MFIX_CHANGED_STAGES))
	printf '%s\n' "$$equiv_points_job" > $(MFIX_CHANGED_JOB)/job.yaml
	cd $(MFIX_CHANGED_JOB) && { $(call equiv_run,job.yaml) > run.log 2>&1 || true; }
	$(call equiv_changed,$(MFIX_CHANGED_JOB)/report.json,$(MFIX_CHANGED_OUT))

# The simulation alone, on the plan's own words, misses ID bit 8, which changes
# only on a read of word 9, so the plan must stop and name that register.
mfix-changed-bad: $(MFIX_CHANGED_LIST) $(MFIX_SYNTH) $(ECO_FINAL)
	@mkdir -p $(MFIX_CHANGED)/bad
	! python3 flow/mfix/plan.py flow/mfix/patch.txt --netlist $(ECO_V) --def $(ECO_FINAL) --resynthesised $(MFIX_SYNTH) \
	    --chains $(ECO_BASE)/gpl/chains.txt --lib $(MFIX_LIBS) --changed $(MFIX_CHANGED_LIST) --word-sets 1 \
	    --out $(MFIX_CHANGED)/bad > $(MFIX_CHANGED)/bad/log.txt 2>&1
	tail -n 1 $(MFIX_CHANGED)/bad/log.txt
	grep -q "by equivalence alone: u_axi.read_data\[8\]; by the simulation alone: none$$" $(MFIX_CHANGED)/bad/log.txt

# spares for the patch, the nets that it touches and the new scan chains
$(MFIX_PLAN)/inputs.sha256: $(MFIX_SYNTH) $(ECO_FINAL) $(MFIX_CHANGED_LIST) FORCE
	@mkdir -p $(MFIX_PLAN)
	@$(STAMP) $@ $(MFIX_SYNTH) $(ECO_V) $(ECO_FINAL) $(ECO_BASE)/gpl/chains.txt $(MFIX_CHANGED_LIST) flow/mfix/patch.txt \
	    flow/mfix/plan.py flow/mfix/model.py flow/mfix/netlist.py -- "$(MFIX_LIBS)"

$(MFIX_PLAN)/edits.tcl: $(MFIX_PLAN)/inputs.sha256
	python3 flow/mfix/plan.py flow/mfix/patch.txt --netlist $(ECO_V) --def $(ECO_FINAL) --resynthesised $(MFIX_SYNTH) \
	    --chains $(ECO_BASE)/gpl/chains.txt --lib $(MFIX_LIBS) --changed $(MFIX_CHANGED_LIST) --out $(MFIX_PLAN) \
	    > $(MFIX_PLAN)/log.txt 2>&1 || { tail -n 5 $(MFIX_PLAN)/log.txt; exit 1; }
	tail -n 4 $(MFIX_PLAN)/plan.txt

# rewiring and routes of the touched nets
$(MFIX_BUILD)/mfix_route/inputs.sha256: $(MFIX_PLAN)/edits.tcl FORCE
	@mkdir -p $(MFIX_BUILD)/mfix_route
	@$(STAMP) $@ $(ECO_DB) $(MFIX_PLAN)/edits.tcl $(MFIX_PLAN)/touched.txt $(SDC_FUNC_ECO) flow/mfix/edit.tcl \
	    flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MFIX_TOP_LAYER) $(ROUTE_TIME_LIMIT) $(RCX_RULES)"

$(MFIX_ROUTE): $(MFIX_BUILD)/mfix_route/inputs.sha256
	$(MFIX_ENV) STAGE_IN=$(ECO_DB) STAGE_DIR=$(MFIX_BUILD)/mfix_route $(PNR_RUN) flow/mfix/edit.tcl \
	    2>&1 | tee $(MFIX_BUILD)/mfix_route/log.txt

# final views and timing on extracted wires, as for the other levels
$(MFIX_BUILD)/mfix_final/inputs.sha256: $(MFIX_ROUTE) FORCE
	@mkdir -p $(MFIX_BUILD)/mfix_final
	@$(STAMP) $@ $(MFIX_ROUTE) $(SDC_FUNC_ECO) flow/final.tcl flow/read_corners.tcl flow/read_constraints.tcl -- "$(RCX_RULES)"

$(MFIX_FINAL): $(MFIX_BUILD)/mfix_final/inputs.sha256
	$(MFIX_ENV) STAGE_IN=$(MFIX_ROUTE) STAGE_DIR=$(MFIX_BUILD)/mfix_final $(PNR_RUN) flow/final.tcl \
	    2>&1 | tee $(MFIX_BUILD)/mfix_final/log.txt

$(MFIX_GDS): $(MFIX_FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(MFIX_BUILD)/mfix_final/stream.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(MFIX_BUILD)/mfix_final)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(realpath $(MFIX_FINAL)) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(MFIX_BUILD)/mfix_final/stream.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(MFIX_BUILD)/mfix_final/stream.log

# hand-off views of the revision, by the base's recipe on its layout and chains
MFIX_VIEWS_ARGS = BUILD=$(MFIX_BUILD) ECO_BASE=$(ECO_BASE) VIEWS_NAME=cgra_tile_mfix VIEWS_LAYOUT=$(MFIX_BUILD)/mfix_final/$(DESIGN_TOP) \
                  VIEWS_SDC=$(SDC_FUNC_ECO) VIEWS_CHAINS=$(MFIX_PLAN)/chains.txt SPARES_USED=$(MFIX_PLAN)/used_spares.tsv
views-mfix: $(MFIX_GDS)
	$(MAKE) --no-print-directory -f Makefile views $(MFIX_VIEWS_ARGS)

views-mfix-commit: $(MFIX_GDS)
	$(MAKE) --no-print-directory -f Makefile views-commit $(MFIX_VIEWS_ARGS)

# unit picture with the used spares and the changed nets
MFIX_PICTURE ?= $(MFIX_BUILD)/pictures/cgra_tile_mfix_spares.png
picture-mfix: $(MFIX_FINAL)
	$(MAKE) --no-print-directory -f Makefile check-mfix-spares
	mkdir -p $(dir $(MFIX_PICTURE))
	$(PICTURE_RUN) flow/picture_units.py $(MFIX_FINAL) $(MFIX_PICTURE) --lef $(PICTURE_LEFS) --spares $(MFIX_CHECKS)/spares.csv \
	    --used $(MFIX_PLAN)/used_spares.tsv --changed $(MFIX_PLAN)/touched.txt \
	    --title "$(MFIX_FINAL): used spares and changed nets (flow/picture_units.py)" | tee $(MFIX_BUILD)/pictures/units.txt

# worst setup and hold paths through the used spares, one corner a session
mfix-paths: $(MFIX_FINAL)
	@mkdir -p $(MFIX_CHECKS)
	for corner in slow fast; do \
	    PATHS_CORNER=$$corner PATHS_DB=$(MFIX_DB) PATHS_SPEF=$(MFIX_SPEF) PATHS_SDC=$(SDC_FUNC_ECO) \
	    PATHS_SPARES=$(MFIX_PLAN)/used_spares.tsv PATHS_OUT=$(MFIX_CHECKS)/spare_paths_$$corner.tsv \
	        $(PNR_RUN) scripts/spare_paths.tcl > $(MFIX_CHECKS)/spare_paths_$$corner.log 2>&1 || exit 1; \
	done
	head -n 6 $(MFIX_CHECKS)/spare_paths_slow.tsv; tail -n +2 $(MFIX_CHECKS)/spare_paths_fast.tsv | head -n 5

# sign-off of the revision
# Sign-off and every own check run, whatever fails first, and the target fails
# if any of them did.
SIGNOFF_MFIX_OUT  ?= build/signoff/cgra_tile_mfix
SIGNOFF_MFIX_ARGS ?=
MFIX_OWN_CHECKS := check-mfix-except check-mfix-layout check-mfix-spares check-mfix-clock-tree scan-record-mfix check-mfix-scan \
                   check-mfix-reset check-mfix-masks \
                   equiv-mfix
signoff-mfix: $(MFIX_GDS) views-mfix
	status=0; \
	signoff run signoff/cgra_tile_mfix.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_MFIX_OUT) $(SIGNOFF_MFIX_ARGS) || status=1; \
	for check in $(MFIX_OWN_CHECKS); do $(MAKE) --no-print-directory -f Makefile $$check || status=1; done; \
	exit $$status

mfix-checks: $(MFIX_OWN_CHECKS)

# The [frozen] except list names the spare flops that the plan puts on the clock
# tree, and is checked against the plan before sign-off.
MFIX_EXCEPT_MARK := \# generated by flow/mfix/plan.py
mfix-except: $(MFIX_PLAN)/edits.tcl
	python3 flow/eco/except_sync.py signoff/cgra_tile_mfix.toml $(MFIX_PLAN)/except.toml --mark "$(MFIX_EXCEPT_MARK)"

check-mfix-except: $(MFIX_PLAN)/edits.tcl
	python3 flow/eco/except_sync.py --check signoff/cgra_tile_mfix.toml $(MFIX_PLAN)/except.toml --mark "$(MFIX_EXCEPT_MARK)"

# pin order, keep-out and routing layers, as for the second revision
check-mfix-layout: $(MFIX_FINAL)
	PIN_ORDER=$(PIN_ORDER_ECO) python3 scripts/check_floorplan.py $(MFIX_FINAL)

# every spare of the second revision in its place, the used ones off their ties
check-mfix-spares: $(MFIX_FINAL) $(ECO_FINAL)
	@mkdir -p $(MFIX_CHECKS)
	$(call spare_list,$(ECO_FINAL)) -o $(MFIX_CHECKS)/base_spares.csv > $(MFIX_CHECKS)/base_spares.txt \
	    || { cat $(MFIX_CHECKS)/base_spares.txt; exit 1; }
	$(call spare_list,$(MFIX_FINAL)) --used $(MFIX_PLAN)/used_spares.tsv -o $(MFIX_CHECKS)/spares.csv | tee $(MFIX_CHECKS)/spares.txt
	python3 scripts/spare_list.py --compare $(MFIX_CHECKS)/base_spares.csv $(MFIX_CHECKS)/spares.csv

# The new sinks hang on leaves of the second revision's tree, so skew and
# insertion delay must stay within a picosecond of its own on the same extraction.
MFIX_CLOCK_CHANGE_LIMIT := 1
check-mfix-clock-tree: $(MFIX_FINAL) $(ECO_FINAL)
	@mkdir -p $(MFIX_CHECKS)
	CHECK_DB=$(MFIX_DB) CHECK_SPEF=$(MFIX_SPEF) CHECK_OUT=$(MFIX_CHECKS)/clock_latency.tsv SDC_FUNC=$(SDC_FUNC_ECO) \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(MFIX_CHECKS)/clock_tree.log 2>&1
	CHECK_DB=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) CHECK_OUT=$(MFIX_CHECKS)/base_latency.tsv SDC_FUNC=$(SDC_FUNC_ECO) \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(MFIX_CHECKS)/base_clock_tree.log 2>&1
	python3 scripts/check_clock_tree.py $(MFIX_CHECKS)/clock_latency.tsv --skew $(CLOCK_SKEW_TARGET) \
	    --insertion $(CLOCK_INSERTION_TARGETS)
	python3 flow/eco/clock_change.py $(MFIX_CHECKS)/base_latency.tsv $(MFIX_CHECKS)/clock_latency.tsv \
	    --within $(MFIX_CLOCK_CHANGE_LIMIT) --added $$(grep -o '"[^"]*"' $(MFIX_PLAN)/except.toml | tr -d '"')

# scan chains with their clock domains, and the spare flops that serve the logic
scan-record-mfix: check-mfix-clock-tree
	$(MAKE) --no-print-directory -f Makefile views-mfix
	python3 scripts/scan_record.py $(MFIX_BUILD)/views/$(DESIGN_TOP)_scan.txt $(MFIX_CHECKS)/clock_latency.tsv \
	    --spares $(MFIX_BUILD)/views/$(DESIGN_TOP)_spares.csv | tee $(MFIX_CHECKS)/scan_record.tsv

# The record must refuse used spare flops that are in no chain: the second
# revision's chains with the revision's spare list.
scan-record-mfix-bad: check-mfix-clock-tree
	$(MAKE) --no-print-directory -f Makefile views-mfix
	! python3 scripts/scan_record.py $(ECO_BUILD)/views/$(DESIGN_TOP)_scan.txt $(MFIX_CHECKS)/clock_latency.tsv \
	    --spares $(MFIX_BUILD)/views/$(DESIGN_TOP)_spares.csv > /dev/null 2> $(MFIX_CHECKS)/scan_record_bad.txt
	grep -q "used spare flop spare_[0-9]*_flop_[01] (u_axi.lost_bit) is in no chain" $(MFIX_CHECKS)/scan_record_bad.txt

# a shift through every chain, with the two new flops in chain 1
check-mfix-scan: $(MFIX_FINAL) $(SIM_MODELS)
	@mkdir -p $(MFIX_CHECKS)
	awk '{ print NF }' $(MFIX_PLAN)/chains.txt > $(MFIX_CHECKS)/chain_lengths.txt
	$(call sim_gates,scan_shift_tb,$(MFIX_V) scripts/scan_shift_tb.sv +lengths=$(MFIX_CHECKS)/chain_lengths.txt) \
	    2>&1 | tee $(MFIX_CHECKS)/scan.log

check-mfix-reset: $(MFIX_FINAL) $(SIM_MODELS)
	@mkdir -p $(MFIX_CHECKS)
	$(call sim_gates,reset_x_tb,$(MFIX_V) scripts/reset_x_tb.sv) 2>&1 | tee $(MFIX_CHECKS)/reset.log

# masks that changed against the second revision: M1 to M5 and V1 to V4 may
check-mfix-masks: $(MFIX_GDS) $(ECO_GDS)
	$(MAKE) --no-print-directory -f Makefile check-masks MASKS_BEFORE=$(ECO_GDS) MASKS_AFTER=$(MFIX_GDS) \
	    MASKS_DIR=$(MFIX_CHECKS)/masks "MASKS_MAY_CHANGE=M1 M2 M3 M4 M5 V1 V2 V3 V4"

# equivalence of the routed netlist with the changed RTL, as make equiv-final
# proves the base's, in a make of the level's own folder and design file
# The patched netlist descends from the base's synthesis with gates that no
# synthesis made, so the job goes without synthesis's hints: with the hints of
# either synthesis it ended undecided (run 022).
equiv-mfix: $(MFIX_FINAL)
	$(MAKE) --no-print-directory -f Makefile equiv-mfix-run BUILD=$(MFIX_BUILD) DESIGN_JSON=$(MFIX_DESIGN) \
	    RTL_DEFINES="$(MFIX_DEFINES)" EQUIV_FINAL_IN=$(MFIX_V) EQUIV_STAGES= EQUIV_HINTS= EQUIV_RENAME="$$(tr "\n" " " < $(MFIX_PLAN)/registers.txt)"

equiv-mfix-run:
	$(call equiv_final_inputs,$(EQUIV_FINAL_DIR))
	cd $(EQUIV_FINAL_DIR) && $(call equiv_run,job.yaml) > run.log 2>&1 || { tail -n 2 $(EQUIV_FINAL_DIR)/run.log; exit 1; }
	$(call equiv_complete,$(EQUIV_FINAL_DIR)/report.json)

endif
