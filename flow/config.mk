# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for kavehlo_sar
# ----------------------------------------------------------------------------

PROJECT_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = kavehlo_sar
export DESIGN_NICKNAME  = kavehlo_sar
export PLATFORM         = asap7

# ============================================================================
# Sources
# ============================================================================

# The macro models under rtl/macros stay out, because synthesis takes the
# macros as black boxes from their Liberty views.
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# Every module is kept, so cells carry their unit's path for the
# constraints, the floorplan regions and the per-unit area report.
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

# Every RTL register keeps its own name in the netlist, so that the
# netlist can be compared with the RTL register by register.
export SYNTH_CANONICALIZE_TCL   = $(PROJECT_DIR)/flow/synth_memories.tcl

# Plain Yosys adders and no generic ABC pass map faster arithmetic on
# ASAP7 than the kit's full-adder cells.
export SYNTH_ARGS               = -noabc
export ADDER_MAP_FILE          :=
