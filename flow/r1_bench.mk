# Bad inputs of the one-row level's testbench, included by the Makefile

R1_BENCH_DIR     ?= build/cgra_tile_r1/bench_bad
R1_BENCH_THREADS ?= 4
R1_BENCH_SECONDS ?= 120
R1_BENCH_DESIGN  := design_r1.json
R1_BENCH_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                        $(R1_BENCH_DESIGN))
R1_BENCH_TOP     := tb/cgra_tile_r1_tb.sv
R1_BENCH_MODELS  := tb/cgra_tile_diff_cells.sv $(wildcard tb/models/*.sv)
R1_BENCH_CASES   := tests/cases_r1

R1_BENCH_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                              -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DCGRA_METAL_REV=1 -o bench \
                              --top-module cgra_tile_r1_tb -Itb

# $(1) build folder, $(2) array rows of the tile, $(3) RTL files
define r1_bench_build
rm -rf $(1)/obj && mkdir -p $(1)
$(SIM_VERILATE) $(R1_BENCH_VERILATOR_OPTIONS) -DCGRA_ARRAY_ROWS=$(2) -j $(R1_BENCH_THREADS) \
    --build-jobs $(R1_BENCH_THREADS) --Mdir $(1)/obj $(R1_BENCH_MODELS) $(3) $(R1_BENCH_TOP) \
    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) name of the run, $(3) plusargs; the log is $(1)/$(2).log
r1_bench_run = timeout $(R1_BENCH_SECONDS) $(1)/obj/bench $(3) +period_ns=1.111 > $(1)/$(2).log 2>&1

.PHONY: bench-r1-bad-rows bench-r1-late-bad bench-r1-unbuilt-bad

# The bench against a tile built at two rows must fail on ID in its first access.
bench-r1-bad-rows:
	$(call r1_bench_build,$(R1_BENCH_DIR)/rows2,2,$(R1_BENCH_RTL))
	! $(call r1_bench_run,$(R1_BENCH_DIR)/rows2,axi,+test=axi +phase=0)
	grep -q "^BENCH FAIL axi: ID reads 0x43470102, expected 0x43470101" $(R1_BENCH_DIR)/rows2/axi.log
	grep -m 1 "^BENCH FAIL" $(R1_BENCH_DIR)/rows2/axi.log

# Two copies of the case folder with bt_late changed, and the traffic run must fail on each:
# - the last step's context words are also late beats, with the data that the load image gives them, so the
#   program is the same but only the first step's four words are left to hold, and the request ready holds
#   none of them back;
# - the late bundle's mark differs from the one that the case expects.
R1_LATE_HELD := '$$1 ~ /^2[0-3]/ { entry = substr($$1, 3, 2); if (entry > last) last = entry; words[NR] = $$1 } \
                 END { for (n in words) if (substr(words[n], 3, 2) == last) print words[n] }'

bench-r1-late-bad:
	$(call r1_bench_build,$(R1_BENCH_DIR)/late,1,$(R1_BENCH_RTL))
	rm -rf $(R1_BENCH_DIR)/late/held4 $(R1_BENCH_DIR)/late/mark
	cp -r $(R1_BENCH_CASES) $(R1_BENCH_DIR)/late/held4
	cp -r $(R1_BENCH_CASES) $(R1_BENCH_DIR)/late/mark
	grep -v "^ffff" $(R1_BENCH_CASES)/bt_late/late.mem > $(R1_BENCH_DIR)/late/held4/bt_late/late.mem
	awk $(R1_LATE_HELD) $(R1_BENCH_CASES)/bt_late/load.mem >> $(R1_BENCH_DIR)/late/held4/bt_late/late.mem
	grep "^ffff" $(R1_BENCH_CASES)/bt_late/late.mem >> $(R1_BENCH_DIR)/late/held4/bt_late/late.mem
	test $$(grep -c "^2" $(R1_BENCH_DIR)/late/held4/bt_late/late.mem) \
	    -gt $$(grep -c "^2" $(R1_BENCH_CASES)/bt_late/late.mem)
	sed -i 's/600d\(14200308\)$$/600c\1/' $(R1_BENCH_DIR)/late/mark/bt_late/late.mem
	! cmp -s $(R1_BENCH_CASES)/bt_late/late.mem $(R1_BENCH_DIR)/late/mark/bt_late/late.mem
	! $(call r1_bench_run,$(R1_BENCH_DIR)/late,held4,+test=bt_traffic +seed=1 +cases=$(R1_BENCH_DIR)/late/held4)
	grep -q "^BENCH FAIL bt_traffic: the read request ready held back none of 4 context reads" \
	    $(R1_BENCH_DIR)/late/held4.log
	grep "^BENCH FAIL" $(R1_BENCH_DIR)/late/held4.log
	! $(call r1_bench_run,$(R1_BENCH_DIR)/late,mark,+test=bt_traffic +seed=1 +cases=$(R1_BENCH_DIR)/late/mark)
	grep -q "^BENCH FAIL bt_traffic: case bt_late: block-transfer read of 0x0184 returned 0x0000600c" \
	    $(R1_BENCH_DIR)/late/mark.log
	grep "^BENCH FAIL" $(R1_BENCH_DIR)/late/mark.log

# Two copies of the RTL with the context map changed, and the bench must fail on each:
# - the port's context range cut to the built pairs, so that a beat to a pair that is not built no longer stalls
#   the tile, which only the beat in array mode shows (on CYCLES and STALLS);
# - the pair decode of the context writes without address bit 10, so that pairs 4 to 7 write pairs 0 to 3, which
#   the map edges show.
R1_CUT_RANGE := s/assign to_ctx = beat_addr\[15:11\] == 5'b00100;/assign to_ctx = beat_addr[15:10] == 6'b001000;/
R1_CUT_PAIR  := s/bt_mem_addr\[10:8\] == 3'(u \/ 2)/bt_mem_addr[9:8] == 2'(u \/ 2)/

bench-r1-unbuilt-bad:
	rm -rf $(R1_BENCH_DIR)/range $(R1_BENCH_DIR)/pair
	mkdir -p $(R1_BENCH_DIR)/range/rtl $(R1_BENCH_DIR)/pair/rtl
	cp $(R1_BENCH_RTL) $(R1_BENCH_DIR)/range/rtl/
	cp $(R1_BENCH_RTL) $(R1_BENCH_DIR)/pair/rtl/
	sed -i "$(R1_CUT_RANGE)" $(R1_BENCH_DIR)/range/rtl/bt_port.sv
	sed -i "$(R1_CUT_PAIR)" $(R1_BENCH_DIR)/pair/rtl/cgra_tile.sv
	! cmp -s rtl/bt_port.sv $(R1_BENCH_DIR)/range/rtl/bt_port.sv
	! cmp -s rtl/cgra_tile.sv $(R1_BENCH_DIR)/pair/rtl/cgra_tile.sv
	$(call r1_bench_build,$(R1_BENCH_DIR)/range,1,$(addprefix $(R1_BENCH_DIR)/range/rtl/,$(notdir $(R1_BENCH_RTL))))
	! $(call r1_bench_run,$(R1_BENCH_DIR)/range,array,+test=array)
	grep -q "^BENCH FAIL array: case fir with a beat to 0x2... (pair [4-7], not built): CYCLES .* STALLS 0, expected" \
	    $(R1_BENCH_DIR)/range/array.log
	grep "^BENCH FAIL" $(R1_BENCH_DIR)/range/array.log
	$(call r1_bench_build,$(R1_BENCH_DIR)/pair,1,$(addprefix $(R1_BENCH_DIR)/pair/rtl/,$(notdir $(R1_BENCH_RTL))))
	! $(call r1_bench_run,$(R1_BENCH_DIR)/pair,traffic,+test=bt_traffic +seed=1)
	grep -q "^BENCH FAIL bt_traffic: context word of a built pair after writes to the pairs not built" \
	    $(R1_BENCH_DIR)/pair/traffic.log
	grep "^BENCH FAIL" $(R1_BENCH_DIR)/pair/traffic.log
