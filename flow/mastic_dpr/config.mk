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

# Abstract and timing views of the partition, one Liberty file per corner,
# each written in a session of its own. The flow reads run-time copies of
# the Liberty views, in which a clock pin written without a tree gets the
# load of the partition's root buffer.
PARTITION_RESULTS       = $(PROJECT_ROOT)/build/flow/dpr_partition/results
PARTITION_LIB_DIR       = $(PROJECT_ROOT)/build/flow/$(DESIGN_NAME)/partition_views
PARTITION_LIB_BUILD    := $(shell tclsh $(PROJECT_ROOT)/flow/mastic_dpr/partition_views.tcl \
                             $(PARTITION_RESULTS) $(PARTITION_LIB_DIR) >/dev/null || echo failed)
ifneq ($(PARTITION_LIB_BUILD),)
  $(error partition Liberty copies could not be written from $(PARTITION_RESULTS))
endif

BLOCK_LEFS              = $(PARTITION_RESULTS)/dpr_partition.lef
BLOCK_SLOW_LIBS         = $(PARTITION_LIB_DIR)/dpr_partition_slow.lib
BLOCK_FAST_LIBS         = $(PARTITION_LIB_DIR)/dpr_partition_fast.lib
# The typical view serves only the top's own typical timing view (make
# abstract-mastic_dpr); the flow itself runs the slow and fast corners.
BLOCK_TYP_LIBS          = $(PARTITION_LIB_DIR)/dpr_partition_typ.lib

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

# The row of four partitions and three 5 um channels sets the width, and 54%
# with the partitions at their outline sets the height:
#
#   partitions       4 x 194.40 x 194.40                =  151,165 um2
#   ingress macros   4 x 8.36 x 33.60                   =    1,124 um2
#   top cells        5,420 placed, +15% tree and repair =    6,230 um2
#   taps             strip rows only                    =      420 um2
#   total                                               =  158,940 um2
#
#   core area        158,940 / 0.54                     =  294,330 um2
#   core width       4 x 194.40 + 3 x 5 = 792.60, on the site grid 792.936 um
#   core height      294,330 / 792.936 = 371.2, in whole rows 371.52 um
#
# The north strip above the partitions and their channel is then about
# 172 um tall.
export DIE_AREA         = 0 0 797.256 375.84
export CORE_AREA        = 2.16 2.16 795.096 373.68

# ----------------------------------------------------------------------------
# Macros, taps and grid
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mastic_dpr/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/mastic_dpr/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/mastic_dpr/pdn_vias.tcl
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
# The update queues' entries each sit behind a clock gate, and the tree
# builder left up to 100 ps between the gates' subtrees. Stitched by
# location alone, about 3,800 shift hops crossed from one subtree to
# another and took most of the 20,000 hold buffers
# (runs/top_scan_groups.rst). The flops behind one gate are kept together.
export SCAN_GROUP_BY_CLOCK_NET = 1

# ----------------------------------------------------------------------------
# Pins and placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/mastic_dpr/edge_registers.tcl
export PRE_IO_PLACEMENT_TCL         = $(PROJECT_ROOT)/flow/mastic_dpr/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_ROOT)/flow/mastic_dpr/edge_release.tcl
export PLACE_DENSITY                = 0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The level's hooks extend the common ones. The builder's register tree
# hangs on a trunk that also feeds the four partition pins, the port
# register columns and the ingress macros' gates by balanced branches, and
# clk_ctl gets a trunk of its own, each aligned at both corners, before the
# constraints are read again and timing is repaired.
export PRE_CTS_TCL          = $(PROJECT_ROOT)/flow/mastic_dpr/cts_setup.tcl
export POST_CTS_TCL         = $(PROJECT_ROOT)/flow/mastic_dpr/cts_repair.tcl
# The port columns' delay stages are sized again on a trial global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/mastic_dpr/grt_balance.tcl
export PARTITION_SLOW_LIB   = $(BLOCK_SLOW_LIBS)
export PARTITION_FAST_LIB   = $(BLOCK_FAST_LIBS)

# The scan hops and the partition inputs take several thousand hold
# buffers, more than the stock limit of a fifth of the instances.
export CTS_REPAIR_ARGS      = -max_buffer_percent 40

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# M8 and M9 carry the power grid only.
export MAX_ROUTING_LAYER    = M7

# An earlier top run came down to 23 spacing faults after the fifth pass of
# detailed routing and gained nothing in the next three, the last of which
# ran over 12 minutes (runs/top_route.rst). The router stops after eight
# passes, so that a run that stalls still writes a database and a GDS for
# sign-off to judge; what it leaves is reported as DRC.
export DETAILED_ROUTE_END_ITERATION = 8
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/mastic_dpr/final_report.tcl
export ADDITIONAL_GDS       = $(PARTITION_RESULTS)/6_final.gds
