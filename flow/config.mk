# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for parisol_cmp
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = parisol_cmp
export PLATFORM         = sky130hd
export PLATFORM_DIR    ?= $(PROJECT_DIR)/build/platform

export VERILOG_FILES   ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views from the run-time platform copy
export ADDITIONAL_LEFS  = $(SRAM_LEF)
export ADDITIONAL_LIBS  = $(SRAM_LIB)
export ADDITIONAL_GDS   = $(SRAM_GDS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Slow and fast lists are set in the platform copy
export CORNERS          = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Unpacked arrays become registers. The FIFO entries and the column
# accumulators are written under several gated clocks, which Yosys can
# neither map as a memory nor leave unmapped.
export SYNTH_SLANG_ARGS        = --no-implicit-memories

# The Kogge-Stone carry map stays in place of the ripple full-adder map, and
# only the final ABC run maps logic. With the speed script the netlist met
# 12.12 ns at the slow corner before placement, on about 54,000 cells. The
# area script left more slack but nearly twice the cells.
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 12120
