# Mullein-MCS flow settings

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export LIB_FILES = $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE = asap7sc7p5t
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*

# Floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 1.35
export DIE_HEIGHT = 108.0
export MACRO_PLACE_HALO = 1.0 1.0
export DESC_BUFFER_WEST = *u_low.u_macro
export DESC_PIN_SPAN = 125
export RETIRE_AREA_WIDTH = 80
export RETIRE_INSTANCES = u_retire.*
export RETIRE_FENCE_WIDTH = 40
export FENCE_DEPTH = 24
export FENCE_DENSITY = 0.5
export MACRO_SPACING = 0.288
export DESC_EDGE_BAND = 4
export DESC_TOP_CHANNEL = 2.4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export BUMP_PITCH = 50
export BUMP_PAD_SIZE = 16
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 2.7
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8
export PDN_M8_WIDTH = 2.0
export PDN_M8_PITCH = 6.0
export PDN_M9_WIDTH = 1.4
export PDN_M9_PITCH = 5.0
export PDN_MACRO_M5_PITCH = 2.16

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CORE_CHAINS = 15

# Spare cells
export SPARE_PITCH = 36
export SPARE_GATES = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CHANNEL_MACRO = fakeram_256x64
export SPARE_CHANNEL_WIDTH = 4 20
export SPARE_FENCE = retire
export SPARE_CORE_CLOCK = clk_core
export SPARE_REG_CLOCK = clk_reg
export SPARE_REG_UNIT = u_reg_bridge.*

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export CLOCK_TREE_SETUP_ALLOWANCE = 50
export HELD_REGISTERS = u_rebase.limited_first* u_rebase.limited_second* u_rebase.inexact_second*
export HELD_SOURCE_FANOUT = 8
export SLVT_MAX_SHARE = 0.34
