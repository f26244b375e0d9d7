# cgra_tile flow settings, by stage

DESIGN_TOP    := cgra_tile
ARRAY_ROWS    ?= 2
DESIGN_PARAMS  = ARRAY_ROWS=$(ARRAY_ROWS)

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef

# kit views
VT_TAGS       := L R SL
VT_NAMES      := LVT RVT SLVT
SS_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SYNTH_LIBS    := $(foreach vt,$(VT_NAMES),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SS_LIB_GROUPS))))
FAST_LIBS     := $(subst _SS_,_FF_,$(SYNTH_LIBS))
MACROS        := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS    := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS       := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis
# SDF and ICG are inserted by the flow or instantiated in the RTL, never inferred.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SLVT_CEILING   := 28

# floorplan
DIE_WIDTH     ?= 161
DIE_HEIGHT    ?= 191
CORE_MARGIN   ?= 0
MACRO_HALO    := 2
WEST_CHANNEL  ?= 8
# top-row context macros: one a column, or in pairs at the ends of the tier
TOP_ROW_PLAN  ?= columns
# top-row context macros at the foot, middle or head of their tier
TOP_ROW_ALIGN ?= bottom
KEEPOUT_SIZE  := 24
KEEPOUT_LAYERS := M1 M2 M3 M4 M5
TARGET_UTILIZATION := 46
UTILIZATION_CEILING := 58
PIN_ORDER     := flow/pins.csv
RDP_REGION_WIDTH ?= 4
REGION_DENSITY   ?= 0.5
# central-file registers: a box x0 y0 x1 y1 (um), or empty to let placement choose
CENTRAL_FILE_BOX ?=
TAP_CELL      := TAPCELL_ASAP7_75t_L
TAP_DISTANCE  := 25

# spare cells
# Spare groups keep off the gcells that the level's own global route found over capacity.
SPARES_AVOID  ?= flow/spare_avoid.tsv

# layout views
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS        := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

# routing layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER   := M4

# placement
PLACE_DENSITY ?= 0.62
PLACE_SEED    ?= 1

# clock tree
CTS_BUFFERS    := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_WIRE_LAYER := M5
CTS_MAX_SKEW   ?= 50
CTS_MAX_SLEW   ?= 60
HOLD_MARGIN    ?= 10
SLEW_MARGIN    ?= 10
SETUP_MARGIN   ?= 20
ROUTE_HOLD_MARGIN ?= 15

# clock targets, ps
CLOCK_SKEW_TARGET       := 80
CLOCK_INSERTION_TARGETS := clk=350 clk_axi=420

# routing
ROUTING_ADJUSTMENT ?= 0.25
ROUTE_TIME_LIMIT   ?= 5400
# The row fill takes the widest cell that fits a gap, so decap fills every gap of
# four sites or more and filler the rest.
DECAP_CELLS        := $(foreach vt,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
FILL_CELLS         := $(DECAP_CELLS) $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

export SPARES_AVOID DESIGN_TOP DESIGN_PARAMS PLATFORM_DIR RCX_RULES SYNTH_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF SC_LEFS DONT_USE_CELLS
export CENTRAL_FILE_BOX TOP_ROW_ALIGN DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO WEST_CHANNEL TOP_ROW_PLAN KEEPOUT_SIZE KEEPOUT_LAYERS PIN_ORDER RDP_REGION_WIDTH REGION_DENSITY
export TARGET_UTILIZATION UTILIZATION_CEILING SLVT_CEILING TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PLACE_DENSITY PLACE_SEED
export CTS_BUFFERS CTS_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW HOLD_MARGIN SLEW_MARGIN SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTING_ADJUSTMENT ROUTE_TIME_LIMIT FILL_CELLS
