# Differential simulation of the 1 GHz grade against the released function, included by the Makefile

DIFF_DIR     ?= $(BUILD)/diff_sim
DIFF_DESIGN  ?= design_1ghz.json
DIFF_THREADS ?= 4
DIFF_SECONDS ?= 300
DIFF_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(DIFF_DESIGN))
DIFF_BENCH   := tb/cgra_tile_diff_tb.sv
DIFF_MODELS  := tb/cgra_tile_diff_cells.sv $(wildcard tb/models/*.sv)

# Each run is one line of plusargs. Both tiles start from zeros, so that data registers without a reset agree.
DIFF_RUNS := "+test=sweep +phase=0" \
             "+test=modes +phase=1" \
             "+test=mul +phase=1" \
             "+test=random +seed=1 +phase=0" \
             "+test=random +seed=2 +phase=1" \
             "+test=random +seed=3 +phase=0"

DIFF_VERILATOR_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                          -Wno-TIMESCALEMOD -Wno-ZERODLY -DCGRA_METAL_REV=1 --cc --main --exe --prefix Vbench \
                          -o bench --x-initial unique --x-assign unique --top-module cgra_tile_diff_tb -Itb

# $(1) build folder, $(2) RTL files, $(3) more options
define diff_build
rm -rf $(1)/obj && mkdir -p $(1)
$(SIM_VERILATE) $(DIFF_VERILATOR_OPTIONS) $(3) --Mdir $(1)/obj $(DIFF_MODELS) $(2) $(DIFF_BENCH) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; exit 1; }
$(MAKE) -s -C $(1)/obj -f Vbench.mk -j$(DIFF_THREADS) >> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) name of the run, $(3) plusargs; the log is $(1)/$(2).log
diff_run = timeout $(DIFF_SECONDS) $(1)/obj/bench +verilator+rand+reset+0 $(3) > $(1)/$(2).log 2>&1

.PHONY: diff-sim diff-sim-bad

# Every run must end with DIFF PASS and exit 0. The runs go side by side, one thread each.
diff-sim:
	$(call diff_build,$(DIFF_DIR),$(DIFF_RTL))
	printf '%s\n' $(DIFF_RUNS) | awk '{ name = $$0; gsub(/[+= ]+/, "_", name); print substr(name, 2) "\t" $$0 }' \
	    > $(DIFF_DIR)/runs.tsv
	status=0; \
	while IFS=$$'\t' read -r name args; do \
	    ( start=$$(date +%s); $(call diff_run,$(DIFF_DIR),$$name,$$args) < /dev/null; code=$$?; \
	      echo "$$code $$(( $$(date +%s) - start ))" > $(DIFF_DIR)/$$name.status ) & \
	    while [ $$(jobs -r | wc -l) -ge $(DIFF_THREADS) ]; do sleep 1; done; \
	done < $(DIFF_DIR)/runs.tsv; \
	wait; \
	while IFS=$$'\t' read -r name args; do \
	    read -r code seconds < $(DIFF_DIR)/$$name.status; \
	    log=$(DIFF_DIR)/$$name.log; \
	    if [ "$$code" = 0 ] && grep -q "^DIFF PASS" $$log && ! grep -q "DIFF FAIL" $$log; then \
	        echo "pass  $$args  ($$seconds s, $$(grep '^DIFF CYCLES' $$log | cut -d' ' -f3) cycles)"; \
	    else \
	        echo "FAIL  $$args  (exit $$code, see $$log)"; grep "DIFF FAIL" $$log | head -n 3; \
	        status=1; \
	    fi; \
	    grep "^COVER row" $(DIFF_DIR)/$$name.log | sed 's/^/      /'; \
	done < $(DIFF_DIR)/runs.tsv; \
	exit $$status

# Bad inputs, each of which must end in a port difference:
# - the grade with its write forwarding cut (ctx_mem's copy of a write into the word register never taken), in
#   the T(k)-1 sweep of each row;
# - the grade with its block-transfer write data one cycle late, a fault of the bench's own making.
DIFF_BAD_DIR := $(DIFF_DIR)_bad
DIFF_CUT     := s/if (late_write && late_addr == word_addr)/if (1'b0)/

diff-sim-bad:
	rm -rf $(DIFF_BAD_DIR) && mkdir -p $(DIFF_BAD_DIR)/cut/rtl
	cp $(DIFF_RTL) $(DIFF_BAD_DIR)/cut/rtl/
	sed -i "$(DIFF_CUT)" $(DIFF_BAD_DIR)/cut/rtl/ctx_mem.sv
	@! cmp -s rtl/ctx_mem.sv $(DIFF_BAD_DIR)/cut/rtl/ctx_mem.sv \
	    || { echo "diff-sim-bad: the forwarding pattern is not in rtl/ctx_mem.sv"; exit 1; }
	$(call diff_build,$(DIFF_BAD_DIR)/cut,$(addprefix $(DIFF_BAD_DIR)/cut/rtl/,$(notdir $(DIFF_RTL))))
	for row in 0 1 2; do \
	    ! $(call diff_run,$(DIFF_BAD_DIR)/cut,row$$row,+test=sweep +offset=1 +row=$$row) || exit 1; \
	    grep -q "^DIFF FAIL sweep: port .* differs" $(DIFF_BAD_DIR)/cut/row$$row.log || exit 1; \
	    grep "^DIFF FAIL" $(DIFF_BAD_DIR)/cut/row$$row.log; \
	done
	$(call diff_build,$(DIFF_BAD_DIR)/late,$(DIFF_RTL),-DDIFF_DELAY_DUT_INPUT)
	! $(call diff_run,$(DIFF_BAD_DIR)/late,late,+test=sweep +offset=1)
	grep -q "^DIFF FAIL sweep: port .* differs" $(DIFF_BAD_DIR)/late/late.log
	grep "^DIFF FAIL" $(DIFF_BAD_DIR)/late/late.log

# Mutants of the grade's new logic, each run against the differential bench and the testbench
MUTANTS_GRADE_DIR ?= $(BUILD)/mutants_grade
MUTANTS_GRADE      = python3 scripts/mutate_grade.py --design $(DIFF_DESIGN) --config signoff/cgra_tile_1ghz.toml \
                     --jobs $(DIFF_THREADS) --verilate "$(SIM_VERILATE)"

.PHONY: mutants-grade mutants-grade-bad

mutants-grade:
	$(MUTANTS_GRADE) --work $(MUTANTS_GRADE_DIR)

# The testbench alone never writes a context entry just before its step, so the mutant without forwarding must
# survive it, and the script must fail.
mutants-grade-bad:
	mkdir -p $(MUTANTS_GRADE_DIR)_bad
	! $(MUTANTS_GRADE) --work $(MUTANTS_GRADE_DIR)_bad --benches bench --only ctx.late_write.stuck0 \
	    > $(MUTANTS_GRADE_DIR)_bad.log 2>&1
	grep "mutants survived" $(MUTANTS_GRADE_DIR)_bad.log
	grep -q "1 mutants survived: ctx.late_write.stuck0" $(MUTANTS_GRADE_DIR)_bad.log
