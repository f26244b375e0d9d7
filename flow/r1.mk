# The one-row level, cgra_tile_r1, included by the Makefile
#
# The level runs the base's whole flow at ARRAY_ROWS = 1 from its own design file,
# outline and build folder, with the second revision's pins and budgets. Any stage
# or check of the Makefile runs on it as r1-TARGET, for example make r1-grt or
# make r1-check-scan.

ifndef R1_MK_READ
R1_MK_READ := 1

R1_BUILD   ?= build/cgra_tile_r1
R1_DESIGN  := design_r1.json
R1_SEED    ?= 2
# Seed 2 routed best of three, and the top-row context macros stand at the head of
# their tier (run 028). The outline is set at the level's RTL freeze (specification,
# The one-row derivative).
R1_DIE_WIDTH  ?= 160
R1_DIE_HEIGHT ?= 161.5
R1_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R1_DESIGN))
R1_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1]))["defines"].items()))' $(R1_DESIGN))
R1_VARS     = BUILD=$(R1_BUILD) DESIGN_JSON=$(R1_DESIGN) RTL_FILES="$(R1_FILES)" RTL_DEFINES="$(R1_DEFINES)" ARRAY_ROWS=1 \
              SDC_FUNC=constraints/func_eco.sdc PIN_ORDER=flow/pins_eco.csv DIE_WIDTH=$(R1_DIE_WIDTH) DIE_HEIGHT=$(R1_DIE_HEIGHT) \
              PLACE_SEED=$(R1_SEED) TOP_ROW_ALIGN=top SPARES_AVOID=flow/spare_avoid_r1.tsv \
              SIGNOFF_CONFIG=signoff/cgra_tile_r1.toml SIGNOFF_OUT=build/signoff/cgra_tile_r1

# Threads are pinned by stage, so that a rebuild repeats the layout.
ifeq ($(abspath $(BUILD)),$(abspath $(R1_BUILD)))
$(FLOORPLAN_OUT) $(SCAN_OUT) $(GPL_OUT) $(PLACE_OUT) $(CTS_OUT) $(GRT_OUT): override PNR_THREADS := 4
$(ROUTE_OUT) $(FINAL_OUT): override PNR_THREADS := 8
endif

.PHONY: signoff-r1 gpl-check-r1 early-r1 views-r1 views-r1-commit
r1-%: FORCE
	$(MAKE) --no-print-directory -f Makefile $* $(R1_VARS)

signoff-r1: r1-signoff
gpl-check-r1: r1-gpl-check
early-r1: r1-early
views-r1: r1-views
views-r1-commit: r1-views-commit

endif
