# Tool commands of the flow, included by the Makefile

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 4

# synthesis
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_RUN         = $(SYNTH) tools/synth.tcl
export SYNTH_THREADS SYNTH_EFFORT SYNTH_LEAK_PRICE

# place and route, one Tcl stage per call
# The stages take the tool's own commands from the hooks file.
PNR_RUN = $(PNR) -exit -no_init -threads $(PNR_THREADS)
LAYOUT_HOOKS := tools/layout_hooks.tcl
ECO_HOOKS    := tools/eco_hooks.tcl
export LAYOUT_HOOKS ECO_HOOKS

# simulation
SIM_RUN = $(SIM) sim
# a Verilator build by the simulator, with Verilator's options
SIM_VERILATE = $(SIM) verilate

# gate-level simulation with the kit's cell models
# The kit models its RVT cells alone, and the other flavours are copies under
# their own names. The simulator must see every UDP before its first use, so the
# primitives of the sequential models go into a file of their own, read first.
SIM_CELLS   := $(BUILD)/sim_cells
SIM_MODELS  := $(SIM_CELLS)/models.f
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS := $(wildcard tb/models/*.sv)

$(SIM_MODELS): $(CELL_MODELS)
	rm -rf $(SIM_CELLS) && mkdir -p $(SIM_CELLS)
	for vt in $(VT_TAGS); do \
	    for model in $(CELL_MODELS); do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" $$model | \
	        awk -v first=$$(case $$model in *_SEQ_*) echo $(SIM_CELLS)/primitives_$$vt.v;; *) echo /dev/null;; esac) \
	            '/^primitive/ { inside = 1 } inside { print >> first } !inside { print } /^endprimitive/ { inside = 0 }' \
	            > $(SIM_CELLS)/$${vt}_$$(basename $$model); \
	    done; \
	done
	printf '%s\n' $(SIM_CELLS)/primitives_*.v > $@
	for model in $(SIM_CELLS)/[A-Z]*_*.v; do printf -- '-v %s\n' $$model; done >> $@

sim_gates = $(SIM) sim -nospecify --top $(1) -f $(SIM_MODELS) $(MACRO_MODELS) $(2)

# equivalence of a layout netlist with the RTL
# The reference is the RTL without the scan outputs, which only the layout has.
# The job holds scan_en at 0, and with the divided clock both clocks are listed
# and the glitch rule is off, so crossings and glitches stay unchecked here.
EQUIV_WALL ?= 1800
# Synthesis's record of its stages guides the job; a netlist that no synthesis
# made goes without it (EQUIV_HINTS empty).
EQUIV_HINTS ?= in/stages
equiv_ref = $(SYNTH) ref --top $(DESIGN_TOP) $(foreach p,$(DESIGN_PARAMS),-G $(p)) $(foreach d,$(RTL_DEFINES),-D $(d)) \
            $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out -o $(1) $(RTL_FILES)

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]
mode: replace
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
golden_x: dont_care
control_rule: off
$(if $(EQUIV_HINTS),hints: ['$(EQUIV_HINTS)'])
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: report.json
log_file: equiv.log
endef
comma := ,
equiv_run = $(EQUIV) --config $(1)

# registers that differ between a layout netlist and the RTL
# The job pairs the registers by name and sweeps their compare points once, so
# that its report lists every point that differs. The reference and netlist of
# equiv_final_inputs are first renamed and given stand-ins for new registers
# (tools/equiv_pairs.py); its second argument is the folder of the netlist's
# synthesis stages. Paired registers refuse golden_x: dont_care, so an x of the
# reference would make its points differ rather than pass.
define equiv_points_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]
registers: paired
search: points
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
control_rule: off
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: report.json
log_file: equiv.log
endef
export equiv_points_job
equiv_pairs   = python3 tools/equiv_pairs.py $(1)/in/ref.v $(1)/in/netlist.v --clock clk --ladder $(2)/ladder.txt \
                --list $(1)/pairs.tsv
equiv_changed = python3 tools/equiv_report.py --changed $(2) --pairs $(dir $(1))pairs.tsv $(1)

# verdict of a run from its report
# A pass needs every compare point proved. A bad input must be refuted with a
# counterexample, or, where it lies too deep for that, at least left unproved,
# and in no case may the checker refuse its inputs.
equiv_complete = python3 tools/equiv_report.py $(1)
equiv_refuted  = python3 tools/equiv_report.py --refuted $(1)
equiv_unproved = python3 tools/equiv_report.py --unproved $(1)

# the equivalence target under the checker's name
.PHONY: eqcheck
eqcheck: equiv

# every tool of this file on the path
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
