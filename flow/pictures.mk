# Unit and congestion pictures and the bypass-loop report, included by the Makefile
#
# These targets only read a finished layout and never start a flow stage, so they
# can be pointed at a build that someone else owns. Their outputs go to
# PICTURE_DIR.

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DIR    ?= $(BUILD)/pictures
PICTURE_LEFS    = $(SC_LEFS) $(MACRO_LEFS)
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON)
need_files      = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: picture-units picture-congestion picture-congestion-bad loop-paths loop-paths-bad

# cells by unit on the routed layout
UNITS_DEF   ?= $(BUILD)/final/$(DESIGN_TOP).def
UNITS_PNG   ?= $(PICTURE_DIR)/$(DESIGN_TOP)_units.png
UNITS_TITLE ?= $(UNITS_DEF): cells by unit (flow/picture_units.py)
picture-units:
	@$(call need_files,$(UNITS_DEF))
	mkdir -p $(PICTURE_DIR) $(dir $(UNITS_PNG))
	$(PICTURE_RUN) flow/picture_units.py $(UNITS_DEF) $(UNITS_PNG) --lef $(PICTURE_LEFS) --title "$(UNITS_TITLE)" \
	    | tee $(PICTURE_DIR)/units.txt

# gcells over capacity at the end of the global route stage
CONGESTION_DEF    ?= $(BUILD)/grt/grt.def
CONGESTION_REPORT ?= $(BUILD)/grt/congestion_repaired.rpt
CONGESTION_PNG    ?= $(PICTURE_DIR)/$(DESIGN_TOP)_congestion.png
CONGESTION_TITLE  ?= $(CONGESTION_REPORT): gcells over capacity (flow/picture_congestion.py)
picture-congestion:
	@$(call need_files,$(CONGESTION_DEF) $(CONGESTION_REPORT))
	mkdir -p $(PICTURE_DIR) $(dir $(CONGESTION_PNG))
	$(PICTURE_RUN) flow/picture_congestion.py $(CONGESTION_DEF) $(CONGESTION_REPORT) $(CONGESTION_PNG) \
	    --lef $(PICTURE_LEFS) --title "$(CONGESTION_TITLE)" --summary $(PICTURE_DIR)/congestion.txt

# A report entry that cannot be read must stop the picture.
picture-congestion-bad:
	@$(call need_files,$(CONGESTION_DEF) $(CONGESTION_REPORT))
	mkdir -p $(PICTURE_DIR)
	sed '0,/bbox = (/s//bbox = (x/' $(CONGESTION_REPORT) > $(PICTURE_DIR)/congestion_bad.rpt
	! $(PICTURE_RUN) flow/picture_congestion.py $(CONGESTION_DEF) $(PICTURE_DIR)/congestion_bad.rpt \
	    $(PICTURE_DIR)/congestion_bad.png --lef $(PICTURE_LEFS) > $(PICTURE_DIR)/congestion_bad.log 2>&1
	grep -q "entries of .* unread" $(PICTURE_DIR)/congestion_bad.log

# paths of the bypass loop at the slow corner
# The routed layout is timed on its SPEF, a global route on wires estimated from
# its routes.
LOOP_STAGE ?= final
LOOP_DB     = $(if $(filter final,$(LOOP_STAGE)),$(BUILD)/final/$(DESIGN_TOP).odb,$(BUILD)/$(LOOP_STAGE)/$(LOOP_STAGE).odb)
LOOP_SPEF   = $(if $(filter final,$(LOOP_STAGE)),$(BUILD)/final/$(DESIGN_TOP).spef)
LOOP_DIR    = $(PICTURE_DIR)/loop_$(LOOP_STAGE)
loop-paths:
	@$(call need_files,$(LOOP_DB) $(LOOP_SPEF))
	mkdir -p $(LOOP_DIR)
	LOOP_DB=$(LOOP_DB) LOOP_SPEF=$(LOOP_SPEF) LOOP_DIR=$(LOOP_DIR) $(PNR_RUN) scripts/loop_paths.tcl > $(LOOP_DIR)/log.txt 2>&1
	python3 scripts/loop_paths.py $(LOOP_DIR) --title "Bypass loop of $(LOOP_DB)" | tee $(LOOP_DIR)/loop_paths.txt

# A missing slot pair must fail the report.
loop-paths-bad:
	@$(call need_files,$(LOOP_DIR)/worst.json)
	rm -rf $(LOOP_DIR)_bad && cp -r $(LOOP_DIR) $(LOOP_DIR)_bad && rm $(LOOP_DIR)_bad/w_3_3.json
	! python3 scripts/loop_paths.py $(LOOP_DIR)_bad --title bad > $(LOOP_DIR)_bad.log 2>&1
	grep -q "w_3_3.json is missing" $(LOOP_DIR)_bad.log

# worst path of each path family at the slow corner, with the threshold flavours
# of its cells, on the stage that LOOP_STAGE names
FAMILY_DIR = $(PICTURE_DIR)/family_$(LOOP_STAGE)
.PHONY: family-paths family-paths-bad
family-paths:
	@$(call need_files,$(LOOP_DB) $(LOOP_SPEF))
	mkdir -p $(FAMILY_DIR)
	FAMILY_DB=$(LOOP_DB) FAMILY_SPEF=$(LOOP_SPEF) FAMILY_DIR=$(FAMILY_DIR) $(PNR_RUN) scripts/family_paths.tcl \
	    > $(FAMILY_DIR)/log.txt 2>&1 || { tail -n 3 $(FAMILY_DIR)/log.txt; exit 1; }
	python3 scripts/family_paths.py $(FAMILY_DIR) --title "Path families of $(LOOP_DB)" | tee $(FAMILY_DIR)/family_paths.txt

# A path whose cells have no flavour on record must fail the table.
family-paths-bad:
	@$(call need_files,$(FAMILY_DIR)/masters.tsv)
	rm -rf $(FAMILY_DIR)_bad && cp -r $(FAMILY_DIR) $(FAMILY_DIR)_bad && : > $(FAMILY_DIR)_bad/masters.tsv
	! python3 scripts/family_paths.py $(FAMILY_DIR)_bad --title bad > $(FAMILY_DIR)_bad.log 2>&1
	grep -q "no master for" $(FAMILY_DIR)_bad.log

# a global route judged: each family's worst path, the gcells over capacity and
# where the central file and the slots were placed
.PHONY: grt-judge
grt-judge:
	$(MAKE) --no-print-directory family-paths LOOP_STAGE=grt
	$(MAKE) --no-print-directory picture-congestion
	python3 scripts/unit_box.py $(BUILD)/grt/grt.def --level $(notdir $(BUILD)) | tee $(PICTURE_DIR)/unit_box.tsv
