# ============================================================================
# config.mk : flow settings for woodruff_cem
# ============================================================================

export DESIGN_NAME     = woodruff_cem
export DESIGN_NICKNAME = woodruff_cem
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")

# ============================================================================
# Kit views
# ============================================================================

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_SRAM_LIBS   = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_SRAM_LIBS   = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_SRAM_LIBS    = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLOW_SRAM_LIBS)
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FAST_SRAM_LIBS)
export TYP_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TYP_SRAM_LIBS)
export LIB_FILES        = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES         ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export VERILOG_TOP_PARAMS     = PIPELINES 2
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/woodruff_cem_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA               = 1

# ============================================================================
# Floorplan
# ============================================================================

export CORE_WIDTH      = 1908
export CORE_HEIGHT     = 1272
export CORE_MARGIN     = 10
export MACRO_HALO      = 40
export COEFFICIENT_GAP = 10

# With MACRO_EDGE_BLOCKAGE = 1, no cell is placed between a corner SRAM's
# halo and the west or east core edge
export MACRO_EDGE_BLOCKAGE = 0

# SRAM places and the north pin span, in core x (um)
export MACRO_X_WEST        = 60
export MACRO_X_EAST        = 1145
export MACRO_X_COEFFICIENT = 794
export NORTH_PIN_SPAN      = 773 1135
export PIN_DISTANCE        = 2
export TARGET_UTILIZATION    = 52
export UTILIZATION_TOLERANCE = 3

# ============================================================================
# Power grid
# ============================================================================

export POWER_FEED_PITCH = 75.6

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS_CORE   = 7
export SCAN_CHAINS_FABRIC = 1

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export PLACE_PADDING          = 1 1
export REPAIR_SLEW_MARGIN     = 60
export REPAIR_CAP_MARGIN      = 30
export SETUP_MARGIN_PLACE     = clk_core 0.870 clk_fabric 2.0
export SETUP_MARGIN_CTS       = clk_core 0.435 clk_fabric 1.0
export SETUP_MARGIN_GRT       = clk_core 0.150 clk_fabric 0.5
export HOLD_SLACK_MARGIN      = 0.08
export CAPTURE_HOLD_MARGIN    = 0
export MAX_UTILIZATION_REPAIR = 80

# ============================================================================
# Antenna diodes at the SRAMs
# ============================================================================

# With MACRO_DIODES = 1, every signal input of an SRAM has a diffusion of its
# own, its tie cell or a diode, fixed at the floorplan within
# MACRO_DIODE_REACH um of its pin, and every cell input that an SRAM output
# drives has a diode within MACRO_DIODE_LOAD_REACH um (block specification,
# section 14)
export MACRO_DIODES           = 0
export MACRO_DIODE_MASTER     = sg13g2_antennanp
export MACRO_DIODE_REACH      = 60
export MACRO_DIODE_LOAD_REACH = 60

# ============================================================================
# ECO on the routed database
# ============================================================================

export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.06
export ECO_CLOCK_SLEW   = 0.170
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 25

# ============================================================================
# Compact derivative
# ============================================================================

ifeq ($(VARIANT),compact)
include $(PROJECT_ROOT)/flow/compact_config.mk
endif
