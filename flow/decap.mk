# Decap capacitance and leakage of the row fill, included by the Makefile
#
# The kit's Liberty has no decap cells, so their capacitance between the rails and
# their leakage are simulated with ngspice from the kit's extracted netlists and
# summed over the fill of the routed layout.

SPICE_KIT     ?= /opt/pdk/asap7
DECAP_DIR     ?= $(BUILD)/decap
DECAP_SIZES   := 10 6 4 2 2b 1
DECAP_MASTERS := $(foreach vt,$(VT_TAGS),$(foreach size,$(DECAP_SIZES),DECAPx$(size)_ASAP7_75t_$(vt)))
DECAP_CORNERS := SS:0.63:100 TT:0.70:25 FF:0.77:0
DECAP_TSV     := $(DECAP_DIR)/decap_char.tsv
DECAP_DEF     ?= $(BUILD)/final/$(DESIGN_TOP).def
DECAP_LEFS     = $(SC_LEFS) $(MACRO_LEFS)
DECAP_CHAR     = python3 scripts/decap_char.py

.PHONY: decap-char decap-report decap-char-bad decap-report-bad

# capacitance and leakage of each decap master
decap-char: $(DECAP_TSV)

$(DECAP_TSV): scripts/decap_char.py flow/decap.mk
	mkdir -p $(DECAP_DIR)
	$(DECAP_CHAR) $(DECAP_DIR) --kit $(SPICE_KIT) --masters $(DECAP_MASTERS) $(addprefix --corner ,$(DECAP_CORNERS)) \
	    | tee $(DECAP_DIR)/char.txt

# fill cells of the routed layout by area
decap-report: $(DECAP_TSV)
	@test -f $(DECAP_DEF) || { echo "missing $(DECAP_DEF)"; exit 1; }
	python3 scripts/decap_report.py $(DECAP_DEF) $(DECAP_TSV) --lef $(DECAP_LEFS) --out $(DECAP_DIR)/report \
	    | tee $(DECAP_DIR)/report.txt

# The simulation must stop on a netlist without the decap's subcircuit, and on
# one whose decap ngspice cannot simulate (a device model the card lacks).
DECAP_BAD := $(DECAP_DIR)/char_bad
decap-char-bad:
	rm -rf $(DECAP_BAD) && mkdir -p $(DECAP_BAD)/missing $(DECAP_BAD)/broken
	awk '/^\.subckt DECAPx10_ASAP7_75t_L /{ skip = 1 } !skip; /^\.ends/{ skip = 0 }' \
	    $(SPICE_KIT)/netlist/asap7sc7p5t_28_L.sp > $(DECAP_BAD)/missing/asap7sc7p5t_28_L.sp
	! $(DECAP_CHAR) $(DECAP_BAD)/missing --kit $(SPICE_KIT) --netlist-dir $(DECAP_BAD)/missing \
	    --masters DECAPx1_ASAP7_75t_L DECAPx10_ASAP7_75t_L --corner TT:0.70:25 > $(DECAP_BAD)/missing.log 2>&1
	grep -q "no subcircuit decapx10_asap7_75t_l" $(DECAP_BAD)/missing.log
	sed '/^\.subckt DECAPx1_ASAP7_75t_L /,/^\.ends/s/nmos_lvt/nmos_none/' \
	    $(SPICE_KIT)/netlist/asap7sc7p5t_28_L.sp > $(DECAP_BAD)/broken/asap7sc7p5t_28_L.sp
	! $(DECAP_CHAR) $(DECAP_BAD)/broken --kit $(SPICE_KIT) --netlist-dir $(DECAP_BAD)/broken \
	    --masters DECAPx1_ASAP7_75t_L --corner TT:0.70:25 > $(DECAP_BAD)/broken.log 2>&1
	grep -q "ngspice gave no" $(DECAP_BAD)/broken.log

# The report must refuse a garbled component line and a decap master that was
# not simulated.
decap-report-bad: $(DECAP_TSV)
	mkdir -p $(DECAP_DIR)/report_bad
	! python3 scripts/decap_report.py tests/cases/decap_fill_bad.def $(DECAP_TSV) --lef $(DECAP_LEFS) \
	    --out $(DECAP_DIR)/report_bad > $(DECAP_DIR)/report_bad.log 2>&1
	grep -q "no readable placement" $(DECAP_DIR)/report_bad.log
	grep -q "no known decap or filler" $(DECAP_DIR)/report_bad.log
