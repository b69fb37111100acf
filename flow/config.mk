# ============================================================================
# config.mk
# ORFS settings for pnc_top synthesis
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME        = pnc_top
export DESIGN_NICKNAME    = pnc_top
export PLATFORM           = asap7

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES 1
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ============================================================================
# Synthesis
# ============================================================================

# Map at the slow corner, where the 1 ns clock has to close
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT first, so flops and clock buffers are LVT. The delay-mapping script
# (ABC_AREA = 1) pushes SLVT past the 28% ceiling, so the speed script stays.
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_AREA               = 0

# ABC builds the adders. The stock FA/HA map made slow ripple chains.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIER_SEPARATOR   = .
export CLOCK_GATE_MIN_FLOPS   = 8

# Register arrays of up to 4 x 1,344 bits (the double-buffered sets) are
# flops by design, above the stock 4,096-bit guard against stray memories
export SYNTH_MEMORY_MAX_BITS  = 8192
