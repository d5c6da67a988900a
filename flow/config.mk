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
# Only the units keep their own level, so that the floorplan can find them
# by name. Everything inside a unit is flattened into it, because constants
# that a parent ties onto a kept child's inputs are not propagated into the
# child by the plain synthesis: with every module kept, about 1,900 inputs
# of the statistics unit's trees stayed tied, and their dead gates were
# placed as if they were logic. The units themselves get constants too (the
# program front end's abort input is tied low), so synthesis also runs
# Yosys's hierarchical optimization (opt_hier), which moves a constant that
# a parent ties onto a unit's input into the unit, where it is propagated.
# scripts/check_tie_cones.py fails on a netlist where a tie still holds a
# gate's output constant.
# The "/" separator keeps the flattened names equal to the hierarchical ones.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_OPT_HIER          = 1
# Slang names each module after its instance. Make needs $$ for $.
export SYNTH_KEEP_MODULES      = \
    reset_sync$$parisol_cmp.u_core_reset \
    reset_sync$$parisol_cmp.u_bridge_core_reset \
    reset_sync$$parisol_cmp.u_bridge_pixel_reset \
    stream_front_end$$parisol_cmp.u_program_front_end \
    stream_front_end$$parisol_cmp.u_backup_front_end \
    bank_port$$parisol_cmp.g_program_bank[0].u_bank \
    bank_port$$parisol_cmp.g_program_bank[1].u_bank \
    bank_port$$parisol_cmp.g_backup_bank[0].u_bank \
    bank_port$$parisol_cmp.g_backup_bank[1].u_bank \
    bank_port$$parisol_cmp.g_backup_bank[2].u_bank \
    bank_port$$parisol_cmp.g_backup_bank[3].u_bank \
    bank_port$$parisol_cmp.g_backup_bank[4].u_bank \
    bank_port$$parisol_cmp.g_backup_bank[5].u_bank \
    search_lane$$parisol_cmp.g_lane[0].u_lane \
    search_lane$$parisol_cmp.g_lane[1].u_lane \
    search_lane$$parisol_cmp.g_lane[2].u_lane \
    search_lane$$parisol_cmp.g_lane[3].u_lane \
    search_lane$$parisol_cmp.g_lane[4].u_lane \
    offset_selector$$parisol_cmp.u_selector \
    pair_aligner$$parisol_cmp.u_aligner \
    pyramid_statistics$$parisol_cmp.u_statistics \
    message_unit$$parisol_cmp.u_message \
    analysis_sequencer$$parisol_cmp.u_sequencer
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_HIER_SEPARATOR    = /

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
