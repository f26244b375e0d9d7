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
PNR_RUN = $(PNR) -exit -no_init -threads $(PNR_THREADS)

# simulation
SIM_RUN = $(SIM) sim

# equivalence of a layout netlist with the RTL
# The reference is the RTL without the scan outputs, which only the layout has.
# The job holds scan_en at 0, and with the divided clock both clocks are listed
# and the glitch rule is off, so crossings and glitches stay unchecked here.
EQUIV_WALL ?= 1800
equiv_ref = $(SYNTH) ref --top $(DESIGN_TOP) $(foreach p,$(DESIGN_PARAMS),-G $(p)) \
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
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: report.json
log_file: equiv.log
endef
comma := ,
equiv_run = $(EQUIV) --config $(1)

# the equivalence target under the checker's name
.PHONY: eqcheck
eqcheck: equiv

# every tool of this file on the path
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
