# Second revision cgra_tile_eco: the I/O ECO on the base's routed database, included by the Makefile
#
# The ECO starts from $(ECO_BASE)/route/route.odb, which the Makefile's own rules
# rebuild from the committed files when ECO_BASE is the base's BUILD, and writes
# every stage to $(ECO_BUILD).

# The file may be read twice, by the Makefile's include and by -f, and counts once.
ifndef ECO_MK_READ
ECO_MK_READ := 1

ECO_BASE      ?= $(BUILD)
ECO_BUILD     ?= build/cgra_tile_eco
ECO_THREADS   := 4
PIN_ORDER_ECO := flow/pins_eco.csv
SDC_FUNC_ECO  := constraints/func_eco.sdc
PORT_BUDGET   := 578
CLOCK_CHANGE_LIMIT := 5

# repair of the read channel's paths, ps on global routes
# Global routes read the late path of bt_rd_rsp_ready 24 ps slower, and the
# early input paths 6 to 7 ps slower, than extraction. The hold target keeps the
# 13.2 ps that the first release of the revision held at FF, with 1 ps to spare,
# on top. Hold buffers stay off endpoints with less setup slack than the setup
# list.
ECO_SETUP_TARGET  := 10
ECO_HOLD_TARGET   := 21
ECO_SETUP_LIST    := 150
ECO_HOLD_LIST     := 30
ECO_REPAIR_ROUNDS := 4

ifeq ($(abspath $(ECO_BASE)),$(abspath $(ECO_BUILD)))
$(error ECO_BASE and ECO_BUILD are both $(ECO_BUILD); the ECO must not write into its base)
endif

ECO_BASE_ROUTE := $(ECO_BASE)/route/route.odb
ECO_GRT   := $(ECO_BUILD)/eco_edit/eco_grt.odb
ECO_ROUTE := $(ECO_BUILD)/eco_route/route.odb
ECO_FINAL := $(ECO_BUILD)/eco_final/$(DESIGN_TOP).def
ECO_GDS   := $(ECO_BUILD)/eco_final/$(DESIGN_TOP).gds
ECO_DB    := $(ECO_BUILD)/eco_final/$(DESIGN_TOP).odb
ECO_V     := $(ECO_BUILD)/eco_final/$(DESIGN_TOP).v
ECO_SPEF  := $(ECO_BUILD)/eco_final/$(DESIGN_TOP).spef
ECO_CHECKS := $(ECO_BUILD)/eco_checks
ECO_ENV   := SDC_FUNC=$(SDC_FUNC_ECO) PIN_ORDER_ECO=$(PIN_ORDER_ECO) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
             ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_LIST=$(ECO_SETUP_LIST) ECO_HOLD_LIST=$(ECO_HOLD_LIST) \
             ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS)

# Every layout step of the ECO runs on the same number of threads, whatever the
# command line gives the base's stages.
$(ECO_GRT) $(ECO_ROUTE) $(ECO_FINAL) check-eco-clock-tree: override PNR_THREADS := $(ECO_THREADS)

.PHONY: eco eco-grt signoff-eco eco-checks eco-except check-eco-except check-eco-except-bad views-eco views-eco-commit check-eco-layout check-eco-clock-tree check-eco-scan \
        check-eco-reset check-port-budget check-port-budget-bad check-clock-change-bad
eco: $(ECO_GDS)
eco-grt: $(ECO_GRT)

# pins, repeaters and global routes of the touched nets
$(ECO_BUILD)/eco_edit/inputs.sha256: $(ECO_BASE_ROUTE) FORCE
	@$(STAMP) $@ $(ECO_BASE_ROUTE) $(SDC_FUNC_ECO) flow/eco/edit.tcl flow/eco/plan.py flow/pins.py $(PIN_ORDER) \
	    $(PIN_ORDER_ECO) flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) \
	    -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(RCX_RULES)" \
	    "$(DIE_WIDTH) $(DIE_HEIGHT) $(KEEPOUT_SIZE)" "$(ECO_SETUP_TARGET) $(ECO_HOLD_TARGET) $(ECO_SETUP_LIST)" \
	    "$(ECO_HOLD_LIST) $(ECO_REPAIR_ROUNDS)"

$(ECO_GRT): $(ECO_BUILD)/eco_edit/inputs.sha256
	$(ECO_ENV) STAGE_IN=$(ECO_BASE_ROUTE) STAGE_DIR=$(ECO_BUILD)/eco_edit $(PNR_RUN) flow/eco/edit.tcl \
	    2>&1 | tee $(ECO_BUILD)/eco_edit/log.txt

# detailed route and row fill
$(ECO_BUILD)/eco_route/inputs.sha256: $(ECO_GRT) FORCE
	@$(STAMP) $@ $(ECO_GRT) $(SDC_FUNC_ECO) flow/eco/route.tcl flow/read_corners.tcl flow/read_constraints.tcl \
	    $(LAYOUT_HOOKS) -- "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_TIME_LIMIT) $(FILL_CELLS)"

$(ECO_ROUTE): $(ECO_BUILD)/eco_route/inputs.sha256
	$(ECO_ENV) STAGE_IN=$(ECO_GRT) STAGE_DIR=$(ECO_BUILD)/eco_route $(PNR_RUN) flow/eco/route.tcl \
	    2>&1 | tee $(ECO_BUILD)/eco_route/log.txt

# final views and timing on extracted wires, as for the base
$(ECO_BUILD)/eco_final/inputs.sha256: $(ECO_ROUTE) FORCE
	@$(STAMP) $@ $(ECO_ROUTE) $(SDC_FUNC_ECO) flow/final.tcl flow/read_corners.tcl flow/read_constraints.tcl \
	    -- "$(RCX_RULES)"

$(ECO_FINAL): $(ECO_BUILD)/eco_final/inputs.sha256
	$(ECO_ENV) STAGE_IN=$(ECO_ROUTE) STAGE_DIR=$(ECO_BUILD)/eco_final $(PNR_RUN) flow/final.tcl \
	    2>&1 | tee $(ECO_BUILD)/eco_final/log.txt

$(ECO_GDS): $(ECO_FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_BUILD)/eco_final/stream.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(ECO_BUILD)/eco_final)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(realpath $(ECO_FINAL)) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(ECO_BUILD)/eco_final/stream.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/eco_final/stream.log

# sign-off of the revision
# Sign-off and every own check run, whatever fails first, and the target fails
# if any of them did.
SIGNOFF_ECO_OUT  ?= build/signoff/cgra_tile_eco
SIGNOFF_ECO_ARGS ?=
ECO_OWN_CHECKS := check-eco-except check-eco-layout check-eco-spares check-eco-clock-tree check-eco-scan check-eco-reset \
                  check-port-budget
signoff-eco: $(ECO_GDS) views-eco
	status=0; \
	signoff run signoff/cgra_tile_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ECO_ARGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory -f Makefile -f flow/eco.mk $$check || status=1; done; \
	exit $$status

eco-checks: $(ECO_OWN_CHECKS)

# The [frozen] except list names the cells that this base's ECO removes, and
# instance names follow the base's build, so the list is written from the ECO's
# own plan and checked before sign-off.
ECO_EXCEPT := $(ECO_BUILD)/eco_edit/except.toml
eco-except: $(ECO_GRT)
	python3 flow/eco/except_sync.py signoff/cgra_tile_eco.toml $(ECO_EXCEPT)

check-eco-except: $(ECO_GRT)
	python3 flow/eco/except_sync.py --check signoff/cgra_tile_eco.toml $(ECO_EXCEPT)

# A configuration that lost one removed cell from its list must be refused.
check-eco-except-bad: $(ECO_GRT)
	@mkdir -p $(ECO_CHECKS)
	sed '0,/^except = \["[^"]*", /s//except = [/' signoff/cgra_tile_eco.toml > $(ECO_CHECKS)/except_bad.toml
	! python3 flow/eco/except_sync.py --check $(ECO_CHECKS)/except_bad.toml $(ECO_EXCEPT) 2> $(ECO_CHECKS)/except_bad.txt
	grep -q "1 removed cells not listed" $(ECO_CHECKS)/except_bad.txt

# hand-off views of the revision, by the base's recipe on the revision's layout
views-eco: $(ECO_GDS)
	$(MAKE) --no-print-directory -f Makefile views BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) VIEWS_NAME=cgra_tile_eco \
	    VIEWS_LAYOUT=$(ECO_BUILD)/eco_final/$(DESIGN_TOP) VIEWS_SDC=$(SDC_FUNC_ECO) VIEWS_CHAINS=$(ECO_BASE)/gpl/chains.txt

views-eco-commit: $(ECO_GDS)
	$(MAKE) --no-print-directory -f Makefile views-commit BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) VIEWS_NAME=cgra_tile_eco \
	    VIEWS_LAYOUT=$(ECO_BUILD)/eco_final/$(DESIGN_TOP) VIEWS_SDC=$(SDC_FUNC_ECO) VIEWS_CHAINS=$(ECO_BASE)/gpl/chains.txt

# pin order at the new edge, keep-out and routing layers
check-eco-layout: $(ECO_FINAL)
	PIN_ORDER=$(PIN_ORDER_ECO) python3 scripts/check_floorplan.py $(ECO_FINAL)

# The revision's clock tree is the base's, so its skew and insertion delay must
# stay within a few ps of the base's on the same extraction, besides the targets.
check-eco-clock-tree: $(ECO_FINAL) $(ECO_BASE)/final/$(DESIGN_TOP).def
	@mkdir -p $(ECO_CHECKS)
	CHECK_DB=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) CHECK_OUT=$(ECO_CHECKS)/clock_latency.tsv SDC_FUNC=$(SDC_FUNC_ECO) \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(ECO_CHECKS)/clock_tree.log 2>&1
	CHECK_DB=$(ECO_BASE)/final/$(DESIGN_TOP).odb CHECK_SPEF=$(ECO_BASE)/final/$(DESIGN_TOP).spef \
	    CHECK_OUT=$(ECO_CHECKS)/base_latency.tsv $(PNR_RUN) scripts/clock_tree.tcl > $(ECO_CHECKS)/base_clock_tree.log 2>&1
	python3 scripts/check_clock_tree.py $(ECO_CHECKS)/clock_latency.tsv --skew $(CLOCK_SKEW_TARGET) \
	    --insertion $(CLOCK_INSERTION_TARGETS)
	python3 flow/eco/clock_change.py $(ECO_CHECKS)/base_latency.tsv $(ECO_CHECKS)/clock_latency.tsv \
	    --within $(CLOCK_CHANGE_LIMIT)

# The comparison must refuse a tree whose every arrival is 6 ps later.
check-clock-change-bad:
	@mkdir -p $(ECO_CHECKS)
	awk -F '\t' -v OFS='\t' 'NR > 1 { $$4 = sprintf("%.2f", $$4 + 6) } { print }' tests/cases/clock_tree_bad.tsv \
	    > $(ECO_CHECKS)/clock_later.tsv
	! python3 flow/eco/clock_change.py tests/cases/clock_tree_bad.tsv $(ECO_CHECKS)/clock_later.tsv \
	    --within $(CLOCK_CHANGE_LIMIT) > $(ECO_CHECKS)/clock_change_bad.txt
	grep -q "clk at slow: insertion moved by 6.0 ps" $(ECO_CHECKS)/clock_change_bad.txt

# The revision leaves the flops and their chains as they were.
check-eco-scan: $(ECO_FINAL) $(SIM_MODELS)
	@mkdir -p $(ECO_CHECKS)
	awk '{ print NF }' $(ECO_BASE)/gpl/chains.txt > $(ECO_CHECKS)/chain_lengths.txt
	$(call sim_gates,scan_shift_tb,$(ECO_V) scripts/scan_shift_tb.sv +lengths=$(ECO_CHECKS)/chain_lengths.txt) \
	    2>&1 | tee $(ECO_CHECKS)/scan.log

check-eco-reset: $(ECO_FINAL) $(SIM_MODELS)
	@mkdir -p $(ECO_CHECKS)
	$(call sim_gates,reset_x_tb,$(ECO_V) scripts/reset_x_tb.sv) 2>&1 | tee $(ECO_CHECKS)/reset.log

# every block-transfer port at the revision's budget or later
check-port-budget:
	python3 scripts/check_port_budget.py $(SDC_FUNC_ECO) --budget $(PORT_BUDGET)

# The check must refuse read data at the base's 445 ps and a ready output
# without a delay.
check-port-budget-bad:
	@mkdir -p $(ECO_CHECKS)
	! python3 scripts/check_port_budget.py tests/cases/port_budget_bad.sdc --budget $(PORT_BUDGET) \
	    > $(ECO_CHECKS)/port_budget_bad.txt
	grep -q "bt_rd_rsp_data: max output delay 445 ps" $(ECO_CHECKS)/port_budget_bad.txt
	grep -q "bt_wr_ready has no max output delay" $(ECO_CHECKS)/port_budget_bad.txt

endif
