# Unit tests of single modules, included by the Makefile

UNITS_DIR      ?= $(BUILD)/units
MUL16_BOOTH_DIR = $(UNITS_DIR)/mul16_booth
MUL16_BOOTH_TB  = $(MUL16_BOOTH_DIR)/obj/Vmul16_booth_tb

.PHONY: mul16-booth-test mul16-booth-test-bad

$(MUL16_BOOTH_TB): rtl/mul16.sv rtl/mul16_booth.sv tb_units/mul16_booth_tb.sv
	rm -rf $(MUL16_BOOTH_DIR) && mkdir -p $(MUL16_BOOTH_DIR)
	$(SIM_VERILATE) --binary --timing -Wall -Wno-DECLFILENAME --top-module mul16_booth_tb -j 4 \
	    --Mdir $(MUL16_BOOTH_DIR)/obj $^ > $(MUL16_BOOTH_DIR)/build.log 2>&1

# the Booth multiplier against the released one and x * z, product by product
mul16-booth-test: $(MUL16_BOOTH_TB)
	$(MUL16_BOOTH_TB) 2>&1 | tee $(MUL16_BOOTH_DIR)/run.log
	grep -q "^mul16_booth: PASS" $(MUL16_BOOTH_DIR)/run.log

# With digit 5 of z forced to select x with the opposite sign the test must fail.
mul16-booth-test-bad: $(MUL16_BOOTH_TB)
	! $(MUL16_BOOTH_TB) +bad_digit > $(MUL16_BOOTH_DIR)/run_bad.log 2>&1
	grep -q "products checked, [1-9][0-9]* mismatches" $(MUL16_BOOTH_DIR)/run_bad.log
