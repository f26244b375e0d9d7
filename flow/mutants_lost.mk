# Mutants of the metal-fix revision's new register logic, included by the Makefile

MUTANTS_LOST_DIR  ?= $(BUILD)/mutants_lost
MUTANTS_LOST_JOBS ?= 4
MUTANTS_LOST       = python3 scripts/mutate_lost.py --design design_mfix.json --config signoff/cgra_tile_mfix.toml \
                     --jobs $(MUTANTS_LOST_JOBS) --threads 2 --verilate "$(SIM_VERILATE)"

.PHONY: mutants-lost mutants-lost-bad

# every mutant must make some run of the bench fail
mutants-lost:
	$(MUTANTS_LOST) --work $(MUTANTS_LOST_DIR)

# Without the axi runs two mutants that only those runs reach must survive, so the script must fail.
mutants-lost-bad:
	mkdir -p $(MUTANTS_LOST_DIR)_bad
	python3 -c 'import json; print(*json.load(open("design_mfix.json"))["bench"]["plusargs"], sep="\n")' \
	    | grep -v "^+test=axi " > $(MUTANTS_LOST_DIR)_bad/runs.txt
	! $(MUTANTS_LOST) --work $(MUTANTS_LOST_DIR)_bad --runs $(MUTANTS_LOST_DIR)_bad/runs.txt \
	    --only start_lost.strobe.stuck1 clear_lost.bit4.stuck1 > $(MUTANTS_LOST_DIR)_bad.log 2>&1
	grep -q "2 mutants survived" $(MUTANTS_LOST_DIR)_bad.log
