# ============================================================================
# config.mk : mastic_dpr flow settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME      = mastic_dpr
# The bank macro is named too, since the partition RTL is read and left as
# a black box.
MACRO_NAMES             = fakeregfile_128x64 fakeram_256x64

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Abstract and timing views of the placed partition, one Liberty file per
# corner, each written in a session of its own.
PARTITION_RESULTS       = $(PROJECT_ROOT)/build/flow/dpr_partition/results
BLOCK_LEFS              = $(PARTITION_RESULTS)/dpr_partition.lef
BLOCK_SLOW_LIBS         = $(PARTITION_RESULTS)/dpr_partition_slow.lib
BLOCK_FAST_LIBS         = $(PARTITION_RESULTS)/dpr_partition_fast.lib

include $(PROJECT_ROOT)/flow/common/asap7.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list is the one that sign-off reads for this level, less the
# partition itself, which is read as its Liberty view. Reading its RTL as a
# black box fails in elaboration on a generate-block parameter (OWNER).
export VERILOG_FILES    = $(filter-out %/dpr_partition.sv,$(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
                            'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                            $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json)))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/mastic_dpr.flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four partitions and three 5 um channels set the width, and 54% with the
# partitions at their outline sets the height.
export DIE_AREA         = 0 0 840.132 393.12
export CORE_AREA        = 2.16 2.16 837.972 390.96

# ----------------------------------------------------------------------------
# Macros, taps and grid
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mastic_dpr/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/mastic_dpr/pdn.tcl
# Half the 5 um channel, so that no row is left in a channel.
export MACRO_ROWS_HALO_X   = 2.6
export MACRO_ROWS_HALO_Y   = 1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains start in the control domain, cross to the core clock once through a
# lockup latch, and end in the partitions.
export SCAN_CLOCKS      = clk_ctl clk
export SCAN_THROUGH     = u_part0 u_part1 u_part2 u_part3

# ----------------------------------------------------------------------------
# Pins and placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mastic_dpr/pins.tcl
export PLACE_DENSITY        = 0.60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER    = M7
