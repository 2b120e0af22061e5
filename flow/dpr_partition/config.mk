# ============================================================================
# config.mk : dpr_partition flow settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME      = dpr_partition
MACRO_NAMES             = fakeram_256x64

include $(PROJECT_ROOT)/flow/common/asap7.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list is the one that sign-off reads for this level.
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
                            'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                            $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/dpr_partition.flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core holds the placed cells at 53% once the tree and repair have
# added about 12%, with a 1.08 um margin for the pins.
export DIE_AREA         = 0 0 194.40 194.40
export CORE_AREA        = 1.08 1.08 193.32 193.32

# ----------------------------------------------------------------------------
# Macros, taps and grid
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/dpr_partition/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/dpr_partition/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CLOCKS      = clk

# ----------------------------------------------------------------------------
# Pins and placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/dpr_partition/pins.tcl
export PLACE_DENSITY        = 0.62

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER    = M5
