# ============================================================================
# Makefile : flow, views, bench, CI and sign-off of Mastic-DPR
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME     ?= /opt/orfs/flow
SIGNOFF       ?= signoff
# A Python with the klayout module (flow/mastic_dpr/gds_cells.py)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LEVELS        := dpr_partition mastic_dpr
MACROS        := fakeram_256x64 fakeregfile_128x64

# Cores for checks and sign-off runs; the flow pins its own in flow/.
CHECK_CORES   ?= 4
CI_CHECKS     ?= lock,design,bench,coverage,mutants

# The flow's stages run one at a time: under make -j the flow's Makefile
# starts floorplan before synthesis has written its constraints.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME)
results = build/flow/$(1)/results

.PHONY: help
help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | cts-LEVEL | route-LEVEL | finish-LEVEL"
	@echo "make macro-libs | abstract-LEVEL | views | bench | early-LEVEL | check-placed-LEVEL"
	@echo "make ci | signoff        LEVEL is one of: $(LEVELS)"

# ----------------------------------------------------------------------------
# Macro Liberty without power tables
# ----------------------------------------------------------------------------

.PHONY: macro-libs
macro-libs:
	tclsh flow/common/macro_liberty.tcl build/views/lib $(MACROS)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

STAGES := synth floorplan place cts route finish

# Until the partition is routed, the top is built on views of the placed
# partition, written the same way. make signoff sets PARTITION_VIEWS to the
# views of the finished partition.
PARTITION_VIEWS ?= abstract-placed-dpr_partition


define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): macro-libs $(if $(filter mastic_dpr,$(2)),$(PARTITION_VIEWS))
	$$(call orfs,$(2)) $(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out $(if $(filter mastic_dpr,$(level)),route),$(STAGES)),$(eval $(call stage_rule,$(stage),$(level)))))

# The top's detailed route runs at 14 threads, its other stages at the flow's
# eight (flow/common/asap7.mk): 1 h 26 min and 41.7 GB at its peak
# (runs/mended_route.rst 1). Run nothing large beside it. A run repeats
# exactly only at the same thread count.
TOP_ROUTE_CORES ?= 14
.PHONY: route-mastic_dpr
route-mastic_dpr: macro-libs $(PARTITION_VIEWS)
	$(call orfs,mastic_dpr) grt
	$(call orfs,mastic_dpr) route NUM_CORES=$(TOP_ROUTE_CORES)
finish-mastic_dpr: route-mastic_dpr

# ----------------------------------------------------------------------------
# Partition hold ECO
# ----------------------------------------------------------------------------

# The last hold misses of the partition are mended on its routed database by
# threshold swaps, which need no new routing. The patched 6_1_fill.odb is
# then reported and streamed again. Swaps are tried on every path within 6 ps,
# since the top's flat timing reads hold inside a partition a few ps worse
# than the partition alone, and the ECO fails only where hold stays negative.
# It follows the whole finish stage, so that the two never write the same
# files at once under make -j, and starts from the routed database each time.
hold_eco_done := $(call results,dpr_partition)/6_1_hold_eco.done

.PHONY: eco-dpr_partition
eco-dpr_partition: finish-dpr_partition
	$(MAKE) --no-print-directory $(hold_eco_done)

$(hold_eco_done): $(call results,dpr_partition)/5_route.odb flow/common/hold_eco.tcl \
                  constraints/dpr_partition.func.sdc
	$(call orfs,dpr_partition) do-6_1_fill
	$(call orfs,dpr_partition) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_hold_eco \
	  HOLD_ECO_SDC=$(CURDIR)/constraints/dpr_partition.func.sdc HOLD_ECO_MARGIN=6
	$(call orfs,dpr_partition) do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# One session for each corner: with several loaded, write_timing_model gives
# the fast view the slow clock-to-output and hides hold misses at the top.
# The typical view reads the macros' and the partition's typical views
# (ADDITIONAL_LIBS holds the partition's slow one).
.PHONY: $(LEVELS:%=abstract-%)
abstract-mastic_dpr: eco-mastic_dpr
	$(call orfs,mastic_dpr) do-generate_abstract CORNERS=slow
	$(call orfs,mastic_dpr) do-generate_abstract CORNERS=fast
	$(call orfs,mastic_dpr) do-generate_abstract CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(BLOCK_TYP_LIBS)'

# The partition's views are inputs of the top's floorplan and placement by
# file date, so each set is written only when its database changes, and
# writing one set marks the other out of date.
routed_views_done := $(call results,dpr_partition)/views_routed.done
placed_views_done := $(call results,dpr_partition)/views_placed.done

abstract-dpr_partition: eco-dpr_partition
	$(MAKE) --no-print-directory $(routed_views_done)

$(routed_views_done): $(hold_eco_done)
	rm -f $(placed_views_done)
	$(call orfs,dpr_partition) do-generate_abstract CORNERS=slow
	$(call orfs,dpr_partition) do-generate_abstract CORNERS=fast
	$(call orfs,dpr_partition) do-generate_abstract CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(BLOCK_TYP_LIBS)'
	touch $@

.PHONY: abstract-placed-dpr_partition
abstract-placed-dpr_partition: place-dpr_partition
	$(MAKE) --no-print-directory $(placed_views_done)

$(placed_views_done): $(call results,dpr_partition)/3_place.odb
	rm -f $(routed_views_done)
	$(call orfs,dpr_partition) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call orfs,dpr_partition) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(call orfs,dpr_partition) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	touch $@

# ----------------------------------------------------------------------------
# Top ECO
# ----------------------------------------------------------------------------

# The top's routed database is mended by scripted ECO stages:
#   1. flow/mastic_dpr/route_eco.tcl in swap mode extracts the wiring
#      (6_1_eco.spef) and balances the long clock branches by threshold
#      swaps of their own cells, with no wire change: the port columns to
#      the registers' mean, and the register files' clock pins to
#      ROUTE_ECO_MACRO_LEAD ps before it (their view's hold time).
#      eco_apply.tcl replays the swaps on the database as routed.
#   2. flow/mastic_dpr/repair_eco.sh (round "mend") on that extraction:
#      slew and capacitance by sizing drivers up, setup by sizing and
#      threshold swaps, hold by buffers; the touched nets and the scan nets
#      of registers within 20 um of a changed cell are routed again.
#   3. flow/common/timing_eco.tcl: threshold swaps on the round's
#      extraction for the setup and hold misses left.
#   4. The final report and the GDS; flow/mastic_dpr/gds_cells.py draws the
#      partition in the streamed GDS as in its own GDS (the flow's merge
#      adds the shapes of like-named cells together).
#   5. Round "close": a second repair round on the final extraction with
#      a hold margin at the partitions' inputs
#      (flow/mastic_dpr/close_margins.tcl), the nets of the mend round's
#      router markers routed again, then steps 3 and 4 again.
#   6. Round "tidy": cells beside supply via stacks at the close round's
#      markers moved out of the stacks' columns, slew repaired to a 20 ps
#      margin, the nets of the other markers routed again, then steps 3
#      and 4 again.
#   7. Round "clear": the supply via stack beside each spacing marker that
#      the tidy round's route left is taken away below its M7 strap (no
#      signal wire changes), then step 4.
# Every round derives its edits from the database and the previous
# round's marker report, so that a build from an empty build folder runs
# the same stages on whatever layout it routed.
# All read the flow SDC: the func mode's constraints with scan_en left
# free, so that the shift mode's scan hops are timed for hold in the same
# session (a hold check compares the same clock edge, so the shift mode's
# longer period does not change it).
# With the flow's own drop analysis the top's final report took 21 min 38 s
# (runs/mended_route.rst 1); signoff's ir and grid checks judge the grid, so
# the ECO's report leaves it out. Set TOP_REPORT_VARS= to run it.
TOP_REPORT_VARS ?= PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
# Each round starts from its own copy of the previous round's database and
# extraction, so that a round run again does not start from a later one's.
eco_inputs      := constraints/mastic_dpr.flow.sdc flow/mastic_dpr/repair_eco.tcl \
                   flow/mastic_dpr/repair_eco.sh flow/mastic_dpr/markers.tcl \
                   flow/common/timing_eco.tcl flow/mastic_dpr/gds_cells.py
branch_eco_done := $(call results,mastic_dpr)/6_1_branch_eco.done
mend_eco_done   := $(call results,mastic_dpr)/6_1_mend_eco.done
MEND_ECO_CORES  ?= 14

.PHONY: eco-mastic_dpr
eco-mastic_dpr: finish-mastic_dpr
	$(MAKE) --no-print-directory $(clear_eco_done)

$(branch_eco_done): $(call results,mastic_dpr)/5_route.odb flow/mastic_dpr/route_eco.tcl \
                    flow/mastic_dpr/eco_apply.tcl flow/mastic_dpr/edge_ports.tcl \
                    flow/mastic_dpr/pdn_vias.tcl constraints/mastic_dpr.flow.sdc
	$(call orfs,mastic_dpr) do-6_1_fill
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco NUM_CORES=8 ROUTE_ECO_MODE=swap \
	  ROUTE_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc ROUTE_ECO_HOLD_MARGIN=10 \
	  ROUTE_ECO_DRT_ITERS=12 ROUTE_ECO_MACRO_LEAD=50
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_apply
	cp $(call results,mastic_dpr)/6_1_fill.odb $(call results,mastic_dpr)/6_1_branch_fill.odb
	touch $@

$(mend_eco_done): $(branch_eco_done) $(eco_inputs)
	cp $(call results,mastic_dpr)/6_1_branch_fill.odb $(call results,mastic_dpr)/6_1_fill.odb
	REPAIR_ECO_TAG=mend flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(MEND_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_eco.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_ELECTRICAL=resize REPAIR_ECO_SETUP_ARGS='-skip_buffer_removal -setup_margin 5' \
	  REPAIR_ECO_DONT_USE=1 REPAIR_ECO_DRT_ITERS=10 \
	  'REPAIR_ECO_REROUTE_PINS=SE SI' REPAIR_ECO_REROUTE_WINDOW=20
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_mend \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_mend_routed.spef
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	cp $(call results,mastic_dpr)/6_1_fill.odb $(call results,mastic_dpr)/6_1_mend_fill.odb
	cp $(call results,mastic_dpr)/6_final.spef $(call results,mastic_dpr)/6_1_mend_final.spef
	touch $@

# Round "close" on the mended database: flow/mastic_dpr/close_margins.tcl
# raises the partitions' hold checks by 10% in the repair session only,
# since flat timing has read the boundary up to 12.8 ps worse than the
# views; the signal nets of the mend round's router markers are routed
# again; setup is sized to a 10 ps margin, since flat timing has read
# top-internal paths up to 5.7 ps worse than the top's own timing. Then
# threshold swaps, the final report and the GDS.
close_eco_done  := $(call results,mastic_dpr)/6_1_close_eco.done
CLOSE_ECO_CORES ?= 14

$(close_eco_done): $(mend_eco_done) flow/mastic_dpr/close_margins.tcl $(eco_inputs)
	cp $(call results,mastic_dpr)/6_1_mend_fill.odb $(call results,mastic_dpr)/6_1_fill.odb
	REPAIR_ECO_TAG=close flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(CLOSE_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_mend_final.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_EDITS=$(CURDIR)/flow/mastic_dpr/close_margins.tcl \
	  REPAIR_ECO_MARKERS=$(CURDIR)/$(call results,mastic_dpr)/../reports/6_1_mend_drc.rpt \
	  REPAIR_ECO_ELECTRICAL=resize REPAIR_ECO_SETUP_ARGS='-skip_buffer_removal -setup_margin 10' \
	  REPAIR_ECO_DONT_USE=1 REPAIR_ECO_DRT_ITERS=10 \
	  'REPAIR_ECO_REROUTE_PINS=SE SI' REPAIR_ECO_REROUTE_WINDOW=20
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_close \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_close_routed.spef
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	cp $(call results,mastic_dpr)/6_1_fill.odb $(call results,mastic_dpr)/6_1_close_fill.odb
	cp $(call results,mastic_dpr)/6_final.spef $(call results,mastic_dpr)/6_1_close_final.spef
	touch $@

# Round "tidy" on the close round's database: flow/mastic_dpr/tidy_edits.tcl
# moves each cell whose pin lies beside a supply via stack at one of the
# close round's router markers out of the stack's column, repairs slew to a
# 20 ps margin and keeps close_margins.tcl; the signal nets of the other
# markers are routed again. Then the repairs, threshold swaps, the final
# report and the GDS. Its detailed route runs at 14 threads, with nothing
# large beside it.
tidy_eco_done  := $(call results,mastic_dpr)/6_1_tidy_eco.done
TIDY_ECO_CORES ?= 14

.PHONY: eco-tidy-mastic_dpr
eco-tidy-mastic_dpr:
	$(MAKE) --no-print-directory $(tidy_eco_done)

$(tidy_eco_done): $(close_eco_done) flow/mastic_dpr/tidy_edits.tcl flow/mastic_dpr/close_margins.tcl \
                  $(eco_inputs)
	cp $(call results,mastic_dpr)/6_1_close_fill.odb $(call results,mastic_dpr)/6_1_fill.odb
	REPAIR_ECO_TAG=tidy flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(TIDY_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_close_final.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_EDITS=$(CURDIR)/flow/mastic_dpr/tidy_edits.tcl \
	  REPAIR_ECO_MARKERS=$(CURDIR)/$(call results,mastic_dpr)/../reports/6_1_close_drc.rpt \
	  'REPAIR_ECO_GRT_ARGS=-allow_congestion -congestion_report_file $(CURDIR)/$(call results,mastic_dpr)/../reports/6_1_tidy_congestion.rpt' \
	  REPAIR_ECO_ELECTRICAL=resize REPAIR_ECO_SETUP_ARGS='-skip_buffer_removal -setup_margin 10' \
	  REPAIR_ECO_DONT_USE=1 REPAIR_ECO_DRT_ITERS=10 \
	  'REPAIR_ECO_REROUTE_PINS=SE SI' REPAIR_ECO_REROUTE_WINDOW=10
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_tidy \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_tidy_routed.spef
	cp $(call results,mastic_dpr)/6_1_fill.odb $(call results,mastic_dpr)/6_1_tidy_fill.odb
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	touch $@

# Round "clear" on the tidy round's database (runs/clear_route.rst):
# flow/mastic_dpr/clear_stacks.tcl reads the tidy round's detailed-route
# markers and, at each M3 spacing marker between a supply via stack's pad
# and a signal wire, takes away that stack below its M7 strap (M3 to M6
# pads, V2 to V6 cuts). No signal wire or cell changes, so the wiring,
# the extraction and the timing stay as the tidy round left them; then the
# final report and the GDS.
clear_eco_done := $(call results,mastic_dpr)/6_1_clear_eco.done

.PHONY: eco-clear-mastic_dpr
eco-clear-mastic_dpr:
	$(MAKE) --no-print-directory $(clear_eco_done)

$(clear_eco_done): $(tidy_eco_done) flow/mastic_dpr/clear_stacks.tcl flow/mastic_dpr/markers.tcl \
                   flow/mastic_dpr/gds_cells.py
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/clear_stacks.tcl \
	  RUN_LOG_NAME_STEM=6_1_clear_stacks CLEAR_STACKS_IN=6_1_tidy_fill.odb \
	  CLEAR_STACKS_DRC=$(CURDIR)/$(call results,mastic_dpr)/../reports/6_1_tidy_drc.rpt
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	touch $@


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views $(LEVELS:%=views-%)
views: $(LEVELS:%=views-%)

$(LEVELS:%=views-%): views-%: abstract-%
	mkdir -p build/views/$*
	cp $(call results,$*)/6_final.gds  build/views/$*/$*.gds
	cp $(call results,$*)/6_final.v    build/views/$*/$*.v
	cp $(call results,$*)/6_final.spef build/views/$*/$*.spef
	cp $(call results,$*)/$*.lef       build/views/$*/$*.lef
	for corner in slow typ fast; do \
	  cp $(call results,$*)/$*_$$corner.lib build/views/$*/$*_$$corner.lib; \
	done
	cp constraints/$*.func.sdc constraints/$*.shift.sdc build/views/$*/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: bench
bench: macro-libs
	$(SIGNOFF) run signoff/mastic_dpr.toml --only design,bench -j $(CHECK_CORES) \
	  --out build/signoff_bench

# The partition is judged on its placed database, the top on its netlist.
early_input_dpr_partition := $(call results,dpr_partition)/3_place.odb
early_input_mastic_dpr    := $(call results,mastic_dpr)/1_2_yosys.v

.PHONY: $(LEVELS:%=early-%)
$(LEVELS:%=early-%): early-%: macro-libs
	$(SIGNOFF) run signoff/$*.toml --early $(early_input_$*) -j $(CHECK_CORES) \
	  --out build/signoff_early_$*

async_inputs_mastic_dpr := rst_n ctl_rst_n

.PHONY: $(LEVELS:%=check-placed-%)
$(LEVELS:%=check-placed-%): check-placed-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed NUM_CORES=$(CHECK_CORES) \
	  CHECK_ODB=$(CURDIR)/$(call results,$*)/3_place.odb \
	  CHECK_SDC=$(CURDIR)/constraints/$*.flow.sdc \
	  CHECK_ASYNC_INPUTS="$(async_inputs_$*)"

# The marker reader and the stack moves of the top's repair rounds, run on
# the placed partition, whose grid climbs from its rails in the same via
# stacks with M3 pads
.PHONY: test-markers
test-markers:
	MARKERS_TEST_ODB=$(CURDIR)/$(call results,dpr_partition)/3_place.odb \
	  MARKERS_TEST_DIR=$(CURDIR)/build/markers_test \
	  openroad -no_init -no_splash -exit flow/mastic_dpr/markers_test.tcl

.PHONY: $(LEVELS:%=check-floorplan-%)
$(LEVELS:%=check-floorplan-%): check-floorplan-%:
	python3 scripts/check_floorplan.py $*

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Each step leaves a .pass or .fail mark and a log in build/ci, so that one
# failure does not hide the others.
ci_step = if $(2) >build/ci/$(1).log 2>&1; then \
            touch build/ci/$(1).pass; echo "ci: $(1) passed"; \
          else \
            touch build/ci/$(1).fail; echo "ci: $(1) FAILED (build/ci/$(1).log)"; \
            tail -n 15 build/ci/$(1).log; \
          fi

.PHONY: ci ci-function-dpr_partition ci-function-mastic_dpr ci-flow
ci:
	rm -rf build/ci
	mkdir -p build/ci
	$(MAKE) --no-print-directory macro-libs
	$(MAKE) --no-print-directory -j 3 ci-function-dpr_partition ci-function-mastic_dpr ci-flow
	@passed=$$(ls build/ci | grep -c '\.pass$$' || true); \
	failed=$$(ls build/ci | grep -c '\.fail$$' || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

ci-function-dpr_partition ci-function-mastic_dpr: ci-function-%:
	@$(call ci_step,function-$*,$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j 3 --out build/signoff_ci_$*)

ci-flow:
	@$(call ci_step,place-dpr_partition,$(MAKE) --no-print-directory place-dpr_partition)
	@$(call ci_step,check-placed-dpr_partition,$(MAKE) --no-print-directory check-placed-dpr_partition)
	@$(call ci_step,test-markers,$(MAKE) --no-print-directory test-markers)
	@$(call ci_step,check-floorplan-dpr_partition,$(MAKE) --no-print-directory check-floorplan-dpr_partition)
	@$(call ci_step,early-dpr_partition,$(MAKE) --no-print-directory early-dpr_partition)
	@$(call ci_step,abstract-placed-dpr_partition,$(MAKE) --no-print-directory abstract-placed-dpr_partition)
	@$(call ci_step,synth-mastic_dpr,$(MAKE) --no-print-directory synth-mastic_dpr)
	@$(call ci_step,early-mastic_dpr,$(MAKE) --no-print-directory early-mastic_dpr)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks beside the sign-off command. Each one runs even
# when an earlier one failed, so that every check reports.
OWN_CHECKS := scripts/scan_shift.sh scripts/four_state.sh scripts/latency.sh \
              scripts/flat_timing.sh scripts/slvt_share.py \
              "scripts/utilization.py --check" \
              "scripts/power_sources.py --check --odb build/flow/mastic_dpr/results/6_final.odb"

.PHONY: signoff $(LEVELS:%=signoff-%) own-checks own-checks-self-test ir-maps

# The levels are judged one after the other, since the top's levels check
# reads the partition's run, and each is judged whatever the other's
# verdict. The old runs go first, so that the drop maps never read a run
# that did not happen.
signoff:
	rm -rf build/signoff/dpr_partition build/signoff/mastic_dpr
	status=0; \
	$(MAKE) -k --no-print-directory PARTITION_VIEWS=abstract-dpr_partition \
	  signoff-dpr_partition || status=1; \
	$(MAKE) -k --no-print-directory PARTITION_VIEWS=abstract-dpr_partition \
	  signoff-mastic_dpr own-checks || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	exit $$status

signoff-dpr_partition: views-dpr_partition
	$(SIGNOFF) run signoff/dpr_partition.toml -j $(CHECK_CORES)

signoff-mastic_dpr: views-mastic_dpr
	$(SIGNOFF) run signoff/mastic_dpr.toml -j $(CHECK_CORES)

own-checks: views
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $$check || failed=1; \
	done; \
	test $$failed -eq 0

# Each own check run once on a bad input, where it must fail. The
# simulations exit 1 on their broken input; the other scripts check their own
# failure and exit 0.
own-checks-self-test:
	! scripts/scan_shift.sh --self-test
	! scripts/four_state.sh --self-test
	! scripts/latency.sh --self-test
	scripts/slvt_share.py --self-test
	scripts/utilization.py --self-test
	scripts/power_sources.py --self-test
	scripts/ir_maps.py --self-test
	scripts/flat_timing.sh --self-test
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py --self-test

ir-maps:
	scripts/ir_maps.py
