# ============================================================================
# asap7.mk : flow settings shared by both levels
# ============================================================================

export PLATFORM                       = asap7
export NUM_CORES                      = 8

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------

export WORK_HOME                      = $(PROJECT_ROOT)/build/flow/$(DESIGN_NAME)
override export RESULTS_DIR           = $(WORK_HOME)/results
override export LOG_DIR               = $(WORK_HOME)/logs
override export REPORTS_DIR           = $(WORK_HOME)/reports
override export OBJECTS_DIR           = $(WORK_HOME)/objects

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# Run-time Liberty copies without power tables, since the macros are charged
# a fixed power at sign-off. They are rebuilt here when the kit view changes.
MACRO_LIB_DIR   = $(PROJECT_ROOT)/build/views/lib
MACRO_LEF_DIR   = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_BUILD := $(shell tclsh $(PROJECT_ROOT)/flow/common/macro_liberty.tcl \
                     $(MACRO_LIB_DIR) $(MACRO_NAMES) >/dev/null || echo failed)
ifneq ($(MACRO_LIB_BUILD),)
  $(error macro Liberty copies could not be written to $(MACRO_LIB_DIR))
endif

MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(MACRO_LIB_DIR)/$(name).lib)
export ADDITIONAL_LEFS += $(foreach name,$(MACRO_NAMES),$(MACRO_LEF_DIR)/$(name).lef) $(BLOCK_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND             = slang
export YOSYS_FLAGS                    = -m slang
export CORNER                         = WC
export ASAP7_USE_VT                   = RVT LVT SLVT
export ADDER_MAP_FILE                 =
export SYNTH_ARGS                     = -noabc

# ABC's area script maps for delay here, and placed the partition 115 ps
# faster than the speed script, at 15% more cells.
export ABC_AREA                       = 1
export SYNTH_HIERARCHICAL             = 1

# DFFHQx4 has no scan twin, and the scan and clock gate cells must stay
# usable. The platform assigns this list after the design settings are read,
# so it is overridden here.
override export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# The macros have only a typical view, which is read at both corners and
# derated in the constraints. Hardened blocks bring one view per corner.
export CORNERS                        = slow fast
export SLOW_LIB_FILES                 = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES                 = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export HOLD_SLACK_MARGIN              = 15
export SETUP_SLACK_MARGIN             = 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS                    = 8
export SCAN_ENABLE                    = scan_en
export SCAN_IN                        = scan_in
export SCAN_OUT                       = scan_out
export SCAN_EXCLUDE                   = *reset_sync*u_stage*
export SCAN_REPORT                    = $(REPORTS_DIR)/scan_chains.txt
export POST_FLOORPLAN_TCL             = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(PROJECT_ROOT)/flow/common/place_repair.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export IO_PLACER_H                    = M4
export IO_PLACER_V                    = M5
export MIN_ROUTING_LAYER              = M2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built from the placed flops, and timing is repaired in the
# project's hook once the constraints have been read again on the tree.
export LEVEL_SDC                      = $(SDC_FILE)
export PRE_CTS_TCL                    = $(PROJECT_ROOT)/flow/common/cts_setup.tcl
export POST_CTS_TCL                   = $(PROJECT_ROOT)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING         = 1
export CTS_BUF_LIST                   = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export GDS_ALLOW_EMPTY                = fake.*
