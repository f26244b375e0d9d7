# The 1 GHz grade, cgra_tile_1ghz, included by the Makefile
#
# The grade runs the base's whole flow from its own design file, constraints and
# build folder, with the second revision's pins and the top-row context macros in
# pairs. Any stage or check of the Makefile runs on it as grade-TARGET, for
# example make grade-grt or make grade-check-scan.

ifndef GRADE_MK_READ
GRADE_MK_READ := 1

GRADE_BUILD   ?= build/cgra_tile_1ghz
GRADE_DESIGN  := design_1ghz.json
GRADE_SEED    ?= 1
GRADE_TOP_ROW ?= pairs
# The grade keeps the released outline with about 900 more cells of logic and
# repair, so its placement stands at 60 to 62% where the base's did at 55%. The
# ceiling is the grade's own; the routed layout is the test of it.
GRADE_UTILIZATION_CEILING := 62
GRADE_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
GRADE_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1]))["defines"].items()))' $(GRADE_DESIGN))
GRADE_VARS     = BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) RTL_FILES="$(GRADE_FILES)" RTL_DEFINES="$(GRADE_DEFINES)" \
                 SDC_FUNC=constraints/func_1ghz.sdc PIN_ORDER=flow/pins_eco.csv TOP_ROW_PLAN=$(GRADE_TOP_ROW) PLACE_SEED=$(GRADE_SEED) \
                 UTILIZATION_CEILING=$(GRADE_UTILIZATION_CEILING) FINAL_IN=$(GRADE_BUILD)/clock_eco/clock_eco.odb \
                 SIGNOFF_CONFIG=signoff/cgra_tile_1ghz.toml SIGNOFF_OUT=build/signoff/cgra_tile_1ghz

# Threads are pinned by stage, so that a rebuild repeats the layout: four through
# global route, as the floorplan study ran, and eight for the router.
ifeq ($(abspath $(BUILD)),$(abspath $(GRADE_BUILD)))
$(FLOORPLAN_OUT) $(SCAN_OUT) $(GPL_OUT) $(PLACE_OUT) $(CTS_OUT) $(GRT_OUT): override PNR_THREADS := 4
$(ROUTE_OUT) $(FINAL_OUT): override PNR_THREADS := 8

# clock ECO on the routed database, between route and final
# A leaf with a sink over CLOCK_ECO_SLEW at the typical corner is split in two,
# 5 ps inside sign-off's 60 ps, since the stage's extraction read 2.7 ps under
# sign-off's on the one such leaf of the first route. A leaf still over it is
# split again, up to CLOCK_ECO_ROUNDS rounds.
CLOCK_ECO_SLEW := 55
CLOCK_ECO_ROUNDS := 3
# The fetch group (f1_pc, f1_valid, bundle_valid) takes the branch decision from
# the bundle and the context word of D. Its setup is the routed grade's shortest
# (sign-off -3.5 ps on 7 endpoints without this step, run 031), with over 160 ps on
# its own launch, so its clock comes two buffers later (one gives about 10 ps at
# SS). The whole group moves, so that its paths inside keep their hold, and the
# repair after the split mends the hold that paths from outside the group lose.
CLOCK_ECO_LATE       := u_seq.f1_pc* u_seq.f1_valid* u_seq.bundle_valid*
CLOCK_ECO_LATE_STEPS := 2
CLOCK_ECO_OUT  := $(BUILD)/clock_eco/clock_eco.odb
$(CLOCK_ECO_OUT): override PNR_THREADS := 8
.PHONY: clock-eco
clock-eco: $(CLOCK_ECO_OUT)

$(BUILD)/clock_eco/inputs.sha256: $(ROUTE_OUT) FORCE
	@$(STAMP) $@ $(ROUTE_OUT) $(SDC_FUNC) flow/clock_eco.tcl flow/clock_eco_repair.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_HOOKS) \
	    scripts/corner_slack.tcl scripts/stage_floor.py -- "$(CLOCK_ECO_SETUP_FLOOR) $(CLOCK_ECO_HOLD_FLOOR)" "$(CLOCK_ECO_SLEW) $(CLOCK_ECO_ROUNDS) $(CLOCK_ECO_LATE) $(CLOCK_ECO_LATE_STEPS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_TIME_LIMIT) $(FILL_CELLS) $(RCX_RULES)" \
	    "$(SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(SLEW_MARGIN)"

$(CLOCK_ECO_OUT): $(BUILD)/clock_eco/inputs.sha256
	CLOCK_ECO_SLEW=$(CLOCK_ECO_SLEW) CLOCK_ECO_ROUNDS=$(CLOCK_ECO_ROUNDS) CLOCK_ECO_LATE='$(CLOCK_ECO_LATE)' CLOCK_ECO_LATE_STEPS=$(CLOCK_ECO_LATE_STEPS) CLOCK_ECO_SPLIT=1 STAGE_IN=$(ROUTE_OUT) STAGE_DIR=$(BUILD)/clock_eco \
	    $(PNR_RUN) flow/clock_eco.tcl 2>&1 | tee $(BUILD)/clock_eco/log.txt
	STAGE_IN=$(BUILD)/clock_eco/split.odb STAGE_DIR=$(BUILD)/clock_eco $(PNR_RUN) flow/clock_eco_repair.tcl 2>&1 \
	    | tee $(BUILD)/clock_eco/repair_log.txt
	$(call clock_eco_slack,$(BUILD)/clock_eco,$(ROUTE_OUT),$(BUILD)/clock_eco/before.spef,$@,$(BUILD)/clock_eco/after.spef)

# The stage moves clock arrival, so it reads setup at SS and hold at FF on the
# extracted layout before and after itself, one corner a session, and stops when
# either falls below its floor: setup below 0, or hold below 4 ps. On the grade of
# release 1.3 the stage read hold 1.3 ps above sign-off (6.6 against 5.3 ps at FF),
# so the floor keeps sign-off's hold positive with room for that difference.
CLOCK_ECO_SETUP_FLOOR := 0
CLOCK_ECO_HOLD_FLOOR  := 4
define clock_eco_slack
for corner in slow fast; do \
    SLACK_CORNER=$$corner SLACK_DB=$(2) SLACK_SPEF=$(3) SLACK_OUT=$(1)/before_$$corner.rpt \
        $(PNR_RUN) scripts/corner_slack.tcl > $(1)/before_$$corner.log 2>&1 || exit 1; \
    SLACK_CORNER=$$corner SLACK_DB=$(4) SLACK_SPEF=$(5) SLACK_OUT=$(1)/after_$$corner.rpt \
        $(PNR_RUN) scripts/corner_slack.tcl > $(1)/after_$$corner.log 2>&1 || exit 1; \
done
python3 scripts/stage_floor.py --dir $(1) --setup-floor $(CLOCK_ECO_SETUP_FLOOR) --hold-floor $(CLOCK_ECO_HOLD_FLOOR) \
    | tee $(1)/slack.txt
endef

# A hold floor above what the stage left must stop it.
.PHONY: clock-eco-floor-bad
clock-eco-floor-bad: $(CLOCK_ECO_OUT)
	! python3 scripts/stage_floor.py --dir $(BUILD)/clock_eco --setup-floor $(CLOCK_ECO_SETUP_FLOOR) --hold-floor 30 \
	    > $(BUILD)/clock_eco/floor_bad.txt 2>&1
	grep "hold at FF .* is below the floor of 30.0 ps" $(BUILD)/clock_eco/floor_bad.txt

# With no leaf split, the routed layout's late sinks must stop the stage.
.PHONY: clock-eco-bad
clock-eco-bad: $(ROUTE_OUT)
	mkdir -p $(BUILD)/clock_eco_bad
	! CLOCK_ECO_SLEW=$(CLOCK_ECO_SLEW) CLOCK_ECO_ROUNDS=$(CLOCK_ECO_ROUNDS) CLOCK_ECO_LATE= CLOCK_ECO_LATE_STEPS=0 CLOCK_ECO_SPLIT=0 STAGE_IN=$(ROUTE_OUT) STAGE_DIR=$(BUILD)/clock_eco_bad \
	    $(PNR_RUN) flow/clock_eco.tcl > $(BUILD)/clock_eco_bad/log.txt 2>&1
	grep "clock ECO: sinks still over $(CLOCK_ECO_SLEW) ps" $(BUILD)/clock_eco_bad/log.txt
endif

.PHONY: grade signoff-1ghz gpl-check-1ghz early-1ghz views-1ghz views-1ghz-commit
grade: grade-gds

grade-%: FORCE
	$(MAKE) --no-print-directory -f Makefile $* $(GRADE_VARS)

signoff-1ghz: grade-signoff
gpl-check-1ghz: grade-gpl-check
early-1ghz: grade-early
views-1ghz: grade-views
views-1ghz-commit: grade-views-commit

# released levels kept
# The five levels must synthesize and route to the files of the release run of
# release 1.5 (run 031). CI checks the netlists, and a clean build of all five
# levels the DEFs too. The sums of earlier releases stay beside it as their record.
RELEASED_SUMS := runs/release-1.5.sha256
.PHONY: check-released-synth check-released check-released-bad

check-released-synth: $(SYNTH_OUT) $(MFIX_SYNTH)
	$(MAKE) --no-print-directory grade-synth r1-synth
	grep -hv '^#' $(RELEASED_SUMS) | grep '/synth/' | sha256sum --strict -c -

check-released: $(SYNTH_OUT) $(MFIX_SYNTH) $(FINAL_OUT) $(ECO_FINAL) $(MFIX_FINAL)
	$(MAKE) --no-print-directory grade-final r1-final
	grep -hv '^#' $(RELEASED_SUMS) | sha256sum --strict -c -

# A list in which the base's netlist has another sum must be refused.
check-released-bad: $(SYNTH_OUT)
	@mkdir -p $(CHECK_DIR)
	grep -h '^[0-9a-f]* *build/cgra_tile/synth/' $(RELEASED_SUMS) | sed 's/^./0/;s/^00/11/' > $(CHECK_DIR)/released_bad.sha256
	! sha256sum --strict -c $(CHECK_DIR)/released_bad.sha256 > $(CHECK_DIR)/released_bad.txt 2>&1
	grep -q "FAILED" $(CHECK_DIR)/released_bad.txt

endif
