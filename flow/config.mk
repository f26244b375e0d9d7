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
MACROS        := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS    := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS       := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis
# SDF and ICG are inserted by the flow or instantiated in the RTL, never inferred.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# floorplan
DIE_WIDTH     ?= 160
DIE_HEIGHT    ?= 190
CORE_MARGIN   ?= 0
MACRO_HALO    := 2
WEST_CHANNEL  ?= 8
KEEPOUT_SIZE  := 24
KEEPOUT_LAYERS := M1 M2 M3 M4 M5
TARGET_UTILIZATION := 46
UTILIZATION_CEILING := 58
PIN_ORDER     := flow/pins.csv
RDP_REGION_WIDTH ?= 4
TAP_CELL      := TAPCELL_ASAP7_75t_L
TAP_DISTANCE  := 25

# routing layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER   := M4

# placement
PLACE_DENSITY ?= 0.62
PLACE_SEED    ?= 1

export DESIGN_TOP DESIGN_PARAMS PLATFORM_DIR SYNTH_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF SC_LEFS DONT_USE_CELLS
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO WEST_CHANNEL KEEPOUT_SIZE KEEPOUT_LAYERS PIN_ORDER RDP_REGION_WIDTH
export TARGET_UTILIZATION UTILIZATION_CEILING TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PLACE_DENSITY PLACE_SEED
