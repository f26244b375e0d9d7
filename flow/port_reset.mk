# Block-transfer beats across a core reset, on every level, included by the Makefile

PORT_RESET_DIR     ?= $(BUILD)/port_reset
PORT_RESET_RTL_DIR ?= rtl
PORT_RESET_THREADS ?= 4
PORT_RESET_SECONDS ?= 60
PORT_RESET_LEVELS  := design design_mfix design_1ghz design_r1
PORT_RESET_TOP     := tb/cgra_tile_port_reset_tb.sv
PORT_RESET_MODELS  := tb/cgra_tile_diff_cells.sv $(wildcard tb/models/*.sv)

PORT_RESET_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -o bench \
                                --top-module cgra_tile_port_reset_tb -Itb

# RTL files of a level's design file, taken from PORT_RESET_RTL_DIR in place of rtl/, its defines and its period
port_reset_rtl = $(shell python3 -c 'import json, sys; \
    files = json.load(open(sys.argv[1]))["files"]; \
    print(" ".join(sys.argv[2] + f[3:] if f.startswith("rtl/") else f for f in files))' $(1).json $(PORT_RESET_RTL_DIR))
port_reset_defines = $(shell python3 -c 'import json, sys; \
    defines = json.load(open(sys.argv[1])).get("defines") or {}; \
    print(" ".join(f"-D{k}={v}" for k, v in defines.items()))' $(1).json)
port_reset_period = $(shell python3 -c 'import json, sys; \
    print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1).json)

# $(1) level, $(2) name of the run, $(3) plusargs; a failing run is listed in the level's folder and the rest go on
define port_reset_run
timeout $(PORT_RESET_SECONDS) $(PORT_RESET_DIR)/$(1)/obj/bench $(3) +period_ns=$(call port_reset_period,$(1)) \
    > $(PORT_RESET_DIR)/$(1)/$(2).log 2>&1 && echo "$(1) $(2): pass" || \
    { echo "$(1) $(2): FAIL"; grep -m 2 "^BENCH FAIL" $(PORT_RESET_DIR)/$(1)/$(2).log || \
      tail -n 3 $(PORT_RESET_DIR)/$(1)/$(2).log; echo $(2) >> $(PORT_RESET_DIR)/$(1)/failed; }
endef

.PHONY: bench-port-reset $(addprefix bench-port-reset-,$(PORT_RESET_LEVELS))

# The levels run one after another, so that the build never takes more than PORT_RESET_THREADS threads.
bench-port-reset:
	status=0; for level in $(PORT_RESET_LEVELS); do \
	    $(MAKE) --no-print-directory bench-port-reset-$$level || status=1; \
	done; exit $$status

$(addprefix bench-port-reset-,$(PORT_RESET_LEVELS)): bench-port-reset-%:
	rm -rf $(PORT_RESET_DIR)/$* && mkdir -p $(PORT_RESET_DIR)/$*
	$(SIM_VERILATE) $(PORT_RESET_VERILATOR_OPTIONS) $(call port_reset_defines,$*) -j $(PORT_RESET_THREADS) \
	    --build-jobs $(PORT_RESET_THREADS) --Mdir $(PORT_RESET_DIR)/$*/obj $(PORT_RESET_MODELS) \
	    $(call port_reset_rtl,$*) $(PORT_RESET_TOP) > $(PORT_RESET_DIR)/$*/build.log 2>&1 \
	    || { tail -n 20 $(PORT_RESET_DIR)/$*/build.log; exit 1; }
	$(call port_reset_run,$*,writes_alone_axi,+test=writes_alone +mid=0)
	$(call port_reset_run,$*,writes_alone_mid,+test=writes_alone +mid=1)
	$(call port_reset_run,$*,directed_axi,+test=directed +mid=0)
	$(call port_reset_run,$*,directed_mid,+test=directed +mid=1)
	$(call port_reset_run,$*,staging_axi,+test=staging +mid=0)
	$(call port_reset_run,$*,staging_mid,+test=staging +mid=1)
	$(call port_reset_run,$*,random_1,+test=random +seed=1 +resets=40)
	$(call port_reset_run,$*,random_2,+test=random +seed=2 +resets=40)
	$(call port_reset_run,$*,store_axi,+test=store +mid=0 +seed=3)
	$(call port_reset_run,$*,store_mid,+test=store +mid=1 +seed=4)
	test ! -e $(PORT_RESET_DIR)/$*/failed

# A copy of the RTL whose write head waits out the core reset again, as before the
# port drained its writes there, must fail the runs with reads queued ahead.
PORT_RESET_UNDRAINED := s/assign wr_turn = wr_head_valid \&\& (core_rst || wr_head_tag == rd_performed);/assign wr_turn = !core_rst \&\& wr_head_valid \&\& wr_head_tag == rd_performed;/

.PHONY: bench-port-reset-bad
bench-port-reset-bad:
	rm -rf $(PORT_RESET_DIR)/bad && mkdir -p $(PORT_RESET_DIR)/bad/rtl
	cp rtl/*.sv $(PORT_RESET_DIR)/bad/rtl/
	sed -i "$(PORT_RESET_UNDRAINED)" $(PORT_RESET_DIR)/bad/rtl/bt_port.sv
	! cmp -s rtl/bt_port.sv $(PORT_RESET_DIR)/bad/rtl/bt_port.sv
	! $(MAKE) --no-print-directory bench-port-reset-design PORT_RESET_RTL_DIR=$(PORT_RESET_DIR)/bad/rtl \
	    PORT_RESET_DIR=$(PORT_RESET_DIR)/bad > $(PORT_RESET_DIR)/bad/make.log 2>&1
	grep "FAIL" $(PORT_RESET_DIR)/bad/make.log
	grep -q "^directed_axi$$" $(PORT_RESET_DIR)/bad/design/failed
	grep -q "^writes_alone_axi$$" $(PORT_RESET_DIR)/bad/design/failed && exit 1 || true
