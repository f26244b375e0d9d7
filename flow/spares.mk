# Spare-cell list, its checks and its picture, included by the Makefile after flow/views.mk and flow/pictures.mk
#
# Like the views and pictures, these targets only read a finished layout and never
# start a flow stage.

SPARES_DEF   ?= $(BUILD)/final/$(DESIGN_TOP).def
SPARES_DIR   ?= $(CHECK_DIR)
SPARES_REACH ?= 20
spare_list    = python3 scripts/spare_list.py $(1) --lef $(SC_LEFS) $(MACRO_LEFS) --avoid $(SPARES_AVOID) \
                --reach $(SPARES_REACH) --keepout $(KEEPOUT_SIZE) --halo $(MACRO_HALO)

.PHONY: check-spares check-spares-bad check-eco-spares check-eco-spares-bad picture-spares scan-record-spares-bad

# hand-off list
$(VIEWS_RAW)/spares.sha256: FORCE
	@$(STAMP) $@ $(VIEWS_LAYOUT).def scripts/spare_list.py $(SPARES_AVOID) $(SPARES_USED) \
	    -- "$(SPARES_REACH) $(KEEPOUT_SIZE) $(MACRO_HALO)"

# A metal fix names the spares that it uses, and the list marks them.
$(VIEWS_SPARES): $(VIEWS_RAW)/spares.sha256
	$(call spare_list,$(VIEWS_LAYOUT).def) $(if $(SPARES_USED),--used $(SPARES_USED)) -o $@ \
	    --header "$(call views_header,views,scripts/spare_list.py from $(VIEWS_LAYOUT).def)" | tee $(VIEWS_RAW)/spares.log

# list and checks of the final layout
check-spares:
	@$(call need_files,$(SPARES_DEF))
	@mkdir -p $(SPARES_DIR)
	$(call spare_list,$(SPARES_DEF)) -o $(SPARES_DIR)/spares.csv | tee $(SPARES_DIR)/spares.txt

# The check must refuse a spare input on a logic net, a spare output that drives
# a cell, a spare placed but not fixed and a group in the keep-out.
check-spares-bad:
	@mkdir -p $(SPARES_DIR)
	! $(call spare_list,tests/cases/spares_bad.def) > $(SPARES_DIR)/spares_bad.txt
	grep -q "1 spare inputs not on a tie net driven by a TIELO of their own group, such as spare_000_nand2_0/B (n_logic" \
	    $(SPARES_DIR)/spares_bad.txt
	grep -q "1 spare outputs connected, such as spare_000_buf2/Y (n_load)" $(SPARES_DIR)/spares_bad.txt
	grep -q "1 spares not FIXED" $(SPARES_DIR)/spares_bad.txt
	grep -q "18 spares in the keep-out" $(SPARES_DIR)/spares_bad.txt

# The revision must keep every spare of its base, in place and with its ties.
check-eco-spares:
	@$(call need_files,$(ECO_BASE)/final/$(DESIGN_TOP).def $(ECO_FINAL))
	@mkdir -p $(ECO_CHECKS)
	$(call spare_list,$(ECO_BASE)/final/$(DESIGN_TOP).def) -o $(ECO_CHECKS)/base_spares.csv > $(ECO_CHECKS)/base_spares.txt \
	    || { cat $(ECO_CHECKS)/base_spares.txt; exit 1; }
	$(call spare_list,$(ECO_FINAL)) -o $(ECO_CHECKS)/spares.csv | tee $(ECO_CHECKS)/spares.txt
	python3 scripts/spare_list.py --compare $(ECO_CHECKS)/base_spares.csv $(ECO_CHECKS)/spares.csv

# The comparison must refuse the base's list with one spare moved by four sites.
check-eco-spares-bad:
	@$(call need_files,$(ECO_BASE)/final/$(DESIGN_TOP).def)
	@mkdir -p $(ECO_CHECKS)
	$(call spare_list,$(ECO_BASE)/final/$(DESIGN_TOP).def) -o $(ECO_CHECKS)/base_spares.csv > $(ECO_CHECKS)/base_spares.txt \
	    || { cat $(ECO_CHECKS)/base_spares.txt; exit 1; }
	awk -F, -v OFS=, '!moved && $$1 ~ /^spare_/ { $$4 = sprintf("%.3f", $$4 + 0.216); moved = $$2 } 1' \
	    $(ECO_CHECKS)/base_spares.csv > $(ECO_CHECKS)/spares_moved.csv
	! python3 scripts/spare_list.py --compare $(ECO_CHECKS)/base_spares.csv $(ECO_CHECKS)/spares_moved.csv \
	    > $(ECO_CHECKS)/spares_moved.txt
	grep -q "^MISS  spare_[0-9]*_[a-z0-9_]*: x_um .* in the base, .* in the revision" $(ECO_CHECKS)/spares_moved.txt
	grep -q "FAIL  1 differences" $(ECO_CHECKS)/spares_moved.txt

# unit picture with the spare groups framed
SPARES_PNG   ?= $(PICTURE_DIR)/$(DESIGN_TOP)_spares.png
SPARES_TITLE ?= $(UNITS_DEF): cells by unit and spare groups (flow/picture_units.py)
picture-spares:
	@$(call need_files,$(UNITS_DEF))
	mkdir -p $(PICTURE_DIR) $(dir $(SPARES_PNG))
	$(call spare_list,$(UNITS_DEF)) -o $(PICTURE_DIR)/spares.csv > $(PICTURE_DIR)/spares.txt \
	    || { cat $(PICTURE_DIR)/spares.txt; exit 1; }
	$(PICTURE_RUN) flow/picture_units.py $(UNITS_DEF) $(SPARES_PNG) --lef $(PICTURE_LEFS) --spares $(PICTURE_DIR)/spares.csv \
	    --title "$(SPARES_TITLE)" | tee $(PICTURE_DIR)/units_spares.txt

# The scan record must refuse a spare flop in a chain, one among the clock-tree
# sinks and one whose clock pin is not tied low.
scan-record-spares-bad:
	@mkdir -p $(CHECK_DIR)
	cp tests/cases/clock_tree_bad.tsv $(CHECK_DIR)/clock_spare_bad.tsv
	printf 'clk\tslow\tspare_000_flop_1/CLK\t250.0\n' >> $(CHECK_DIR)/clock_spare_bad.tsv
	! python3 scripts/scan_record.py tests/cases/scan_record_spare_bad.txt $(CHECK_DIR)/clock_spare_bad.tsv \
	    --spares tests/cases/scan_record_spares.csv 2> $(CHECK_DIR)/scan_record_spare_bad.txt
	grep -q "chain 0: spare flop spare_000_flop_0" $(CHECK_DIR)/scan_record_spare_bad.txt
	grep -q "spare flop spare_000_flop_1 is a clock-tree sink of clk" $(CHECK_DIR)/scan_record_spare_bad.txt
	grep -q "spare flop spare_000_flop_1: clock pin on open, not tied low" $(CHECK_DIR)/scan_record_spare_bad.txt
