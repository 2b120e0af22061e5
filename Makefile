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

# One session for each corner: with several loaded, write_timing_model gives
# the fast view the slow clock-to-output and hides hold misses at the top.
# The typical view reads the macros' and the partition's typical views
# (ADDITIONAL_LIBS holds the partition's slow one).
.PHONY: $(LEVELS:%=abstract-%)
$(LEVELS:%=abstract-%): abstract-%: finish-%
	$(call orfs,$*) do-generate_abstract CORNERS=slow
	$(call orfs,$*) do-generate_abstract CORNERS=fast
	$(call orfs,$*) do-generate_abstract CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(BLOCK_TYP_LIBS)'

.PHONY: abstract-placed-dpr_partition
abstract-placed-dpr_partition: place-dpr_partition
	$(call orfs,dpr_partition) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call orfs,dpr_partition) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(call orfs,dpr_partition) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# ----------------------------------------------------------------------------
# Partition hold ECO
# ----------------------------------------------------------------------------

# The last hold misses of the partition are mended on its routed database by
# threshold swaps, which need no new routing. The patched 6_1_fill.odb is
# then reported and streamed again. Swaps are tried on every path within 6 ps,
# since the top's flat timing reads hold inside a partition a few ps worse
# than the partition alone, and the ECO fails only where hold stays negative.
# It follows the whole finish stage, so that the two never write the same
# files at once under make -j.
hold_eco_done := $(call results,dpr_partition)/6_1_hold_eco.done

.PHONY: eco-dpr_partition
eco-dpr_partition: finish-dpr_partition
	$(MAKE) --no-print-directory $(hold_eco_done)

$(hold_eco_done): $(call results,dpr_partition)/5_route.odb flow/common/hold_eco.tcl
	$(call orfs,dpr_partition) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_hold_eco \
	  HOLD_ECO_SDC=$(CURDIR)/constraints/dpr_partition.func.sdc HOLD_ECO_MARGIN=6
	$(call orfs,dpr_partition) do-6_report do-gds
	touch $@

abstract-dpr_partition: eco-dpr_partition

# ----------------------------------------------------------------------------
# Top ECO
# ----------------------------------------------------------------------------

# The top's routed database is mended by scripted ECO stages
# (runs/mended_route.rst):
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
#   5. Round "close" (runs/close_route.rst): a second repair round on the
#      final extraction with a hold margin at the partitions' inputs
#      (flow/mastic_dpr/close_margins.tcl), then steps 3 and 4 again.
#   6. Round "tidy" (runs/close_route.rst 5): two registers moved out from
#      under VSS via stacks, one slew driver sized up, the last hold miss
#      repaired, then steps 3 and 4 again.
#   7. Round "clear" (runs/clear_route.rst): the supply via stack beside
#      each M3 spacing marker that the tidy round's route left is taken
#      away below its M7 strap (no signal wire changes), then step 4.
# All read the flow SDC: the func mode's constraints with scan_en left
# free, so that the shift mode's scan hops are timed for hold in the same
# session (a hold check compares the same clock edge, so the shift mode's
# longer period does not change it).
# With the flow's own drop analysis the top's final report took 21 min 38 s
# (runs/mended_route.rst 1); signoff's ir and grid checks judge the grid, so
# the ECO's report leaves it out. Set TOP_REPORT_VARS= to run it.
TOP_REPORT_VARS ?= PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
branch_eco_done := $(call results,mastic_dpr)/6_1_branch_eco.done
mend_eco_done   := $(call results,mastic_dpr)/6_1_mend_eco.done
MEND_ECO_CORES  ?= 14

.PHONY: eco-mastic_dpr
eco-mastic_dpr: finish-mastic_dpr
	$(MAKE) --no-print-directory $(clear_eco_done)

$(branch_eco_done): $(call results,mastic_dpr)/5_route.odb flow/mastic_dpr/route_eco.tcl \
                    flow/mastic_dpr/eco_apply.tcl flow/mastic_dpr/edge_ports.tcl
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco NUM_CORES=8 ROUTE_ECO_MODE=swap \
	  ROUTE_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc ROUTE_ECO_HOLD_MARGIN=10 \
	  ROUTE_ECO_DRT_ITERS=12 ROUTE_ECO_MACRO_LEAD=50
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_apply
	touch $@

$(mend_eco_done): $(branch_eco_done) flow/mastic_dpr/repair_eco.tcl flow/mastic_dpr/repair_eco.sh \
                  flow/common/timing_eco.tcl flow/mastic_dpr/gds_cells.py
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
	touch $@

# Round "close" on the mended database (runs/close_route.rst):
# flow/mastic_dpr/close_margins.tcl raises the partitions' hold checks by
# 10% in the repair session only, since flat timing read the boundary up to
# 12.8 ps worse than the views; the three pins over the slew limit are
# sized up on the final extraction; the net beside the M3 spacing fault is
# routed again; setup is sized to a 10 ps margin, since flat timing read
# top-internal paths up to 5.7 ps worse than the top's own timing. Then
# threshold swaps, the final report and the GDS.
close_eco_done  := $(call results,mastic_dpr)/6_1_close_eco.done
CLOSE_ECO_CORES ?= 14

$(close_eco_done): $(mend_eco_done) flow/mastic_dpr/close_margins.tcl
	REPAIR_ECO_TAG=close flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(CLOSE_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_final.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_EDITS=$(CURDIR)/flow/mastic_dpr/close_margins.tcl \
	  REPAIR_ECO_REROUTE_NETS=net10880 \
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
	touch $@

# Round "tidy" on the close round's database (runs/close_route.rst 5):
# flow/mastic_dpr/tidy_edits.tcl moves the two registers whose scan-enable
# pins lie under a VSS via stack, where the close round's detailed route
# left its two M3 markers, sizes up the drivers of the two nets over the
# slew limit in the sign-off run, and keeps close_margins.tcl; then the
# repairs (the hold miss of 0.12 ps at a register file input), threshold
# swaps, the final report and the GDS. Its detailed route runs at 14
# threads, with nothing large beside it.
tidy_eco_done  := $(call results,mastic_dpr)/6_1_tidy_eco.done
TIDY_ECO_CORES ?= 14

.PHONY: eco-tidy-mastic_dpr
eco-tidy-mastic_dpr:
	$(MAKE) --no-print-directory $(tidy_eco_done)

$(tidy_eco_done): $(close_eco_done) flow/mastic_dpr/tidy_edits.tcl flow/mastic_dpr/repair_eco.tcl
	REPAIR_ECO_TAG=tidy flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(TIDY_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_final.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_EDITS=$(CURDIR)/flow/mastic_dpr/tidy_edits.tcl \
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

$(clear_eco_done): $(tidy_eco_done) flow/mastic_dpr/clear_stacks.tcl
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/clear_stacks.tcl \
	  RUN_LOG_NAME_STEM=6_1_clear_stacks CLEAR_STACKS_IN=6_1_tidy_fill.odb \
	  CLEAR_STACKS_DRC=$(CURDIR)/$(call results,mastic_dpr)/../reports/6_1_tidy_drc.rpt
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	touch $@

abstract-mastic_dpr: eco-mastic_dpr

# ----------------------------------------------------------------------------
# Earlier top ECO rounds
# ----------------------------------------------------------------------------

# The stages below mended the layout routed before commit 0cfe492 (RTL and
# M9 grid of that time) and ran at the commits that their comments name;
# they are not part of make eco-mastic_dpr, make signoff or CI. That layout
# was routed before pdn.tcl gave the ingress macros their M6 straps, so
# flow/mastic_dpr/route_eco.tcl ran twice there. Its swap mode renames nets that
# bear an instance's name, mends the V6 arrays, balances the port register
# branches by threshold swaps and extracts the wiring to 6_1_eco.spef; it
# writes no database, since extraction drops the router's patches, and
# eco_apply.tcl replays its edits on the routed database. Its route mode
# then reads that database with 6_1_eco.spef, lays the grid again from
# pdn.tcl, mends slew, setup and hold misses with new cells, routes the
# touched nets again (incremental global and detailed routing), writes the
# database and extracts it to 6_1_eco_routed.spef. Then the threshold swaps
# of flow/common/timing_eco.tcl, which need no new routing, mend the last
# setup misses and any hold miss left. Both read the flow SDC: the func
# mode's constraints with scan_en left free, so that the shift mode's scan
# hops are timed for hold in the same session (a hold check compares the same
# clock edge, so the shift mode's longer period does not change it). The scan
# hops' hold buffers take several swaps each, so the hold swaps run for up to
# 24 rounds. The patched 6_1_fill.odb is reported and streamed again, and
# flow/mastic_dpr/gds_cells.py draws the partition in the streamed GDS as in
# its own GDS (the flow's merge adds the shapes of like-named cells
# together).
route_eco_done  := $(call results,mastic_dpr)/6_1_route_eco.done
# On that layout the flow's own drop analysis in the final report stopped
# (PSM-0069) while the ingress macros' supply was cut off from the grid.
timing_eco_done := $(call results,mastic_dpr)/6_1_timing_eco.done
repair_eco_done := $(call results,mastic_dpr)/6_1_repair_eco.done
repair3_eco_done := $(call results,mastic_dpr)/6_1_repair3_eco.done
REPAIR_ECO_CORES ?= 6
REPAIR3_ECO_CORES ?= 12
ROUTE_ECO_CORES ?= 8
# The route mode's detailed routing of the whole top: 14 threads and
# iterations 0 to 7 (2 h 42 min in runs/top_route_eco.rst). The last of
# them is a "stubborn tiles" iteration, which peaked at 45.6 GB there
# (46 GB at 8 threads in the first pass): run nothing beside it.
ROUTE_ROUTE_CORES ?= 14

# The route stage and the first three rounds ran at commit 8d1162e
# (runs/top_route_eco.rst, runs/top_repair_eco.rst,
# runs/top_repair3_eco.rst); make eco3-mastic_dpr runs them. The fourth and
# fifth rounds (eco4-mastic_dpr, eco5-mastic_dpr) edit cells and nets of
# that layout by name (runs/top_repair4_eco.rst).
$(route_eco_done): $(call results,mastic_dpr)/5_route.odb flow/mastic_dpr/route_eco.tcl flow/mastic_dpr/eco_apply.tcl \
                   flow/mastic_dpr/pdn.tcl flow/mastic_dpr/pdn_vias.tcl
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco NUM_CORES=$(ROUTE_ECO_CORES) ROUTE_ECO_MODE=swap \
	  ROUTE_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc ROUTE_ECO_HOLD_MARGIN=10 \
	  ROUTE_ECO_DRT_ITERS=12
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_apply
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/mastic_dpr/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco_r NUM_CORES=$(ROUTE_ROUTE_CORES) ROUTE_ECO_MODE=route \
	  ROUTE_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_eco.spef \
	  ROUTE_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc ROUTE_ECO_HOLD_MARGIN=10 \
	  ROUTE_ECO_REROUTE=all ROUTE_ECO_CLOCK_SLEW=60 ROUTE_ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_R \
	  ROUTE_ECO_DRT_ITERS=7
	touch $@

$(timing_eco_done): $(route_eco_done) flow/common/timing_eco.tcl
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_eco_routed.spef
	touch $@

# Second repair round on the routed extraction (flow/mastic_dpr/repair_eco.tcl:
# repair_design, sizing, threshold swaps and hold buffers, only the touched
# and scan-enable nets routed again), then a second threshold-swap round on
# its extraction, the final report and the GDS (flow/mastic_dpr/gds_cells.py
# draws the partition in the streamed GDS as in its own GDS, since the
# flow's merge adds the shapes of like-named cells together).
$(repair_eco_done): $(timing_eco_done) flow/mastic_dpr/repair_eco.tcl flow/mastic_dpr/repair_eco.sh \
                    flow/common/timing_eco.tcl flow/mastic_dpr/gds_cells.py
	flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(REPAIR_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_eco_routed.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_DRT_ITERS=5 REPAIR_ECO_REROUTE_PINS=SE
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_2 \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep_routed.spef
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	touch $@

# Third repair round (make eco3-mastic_dpr, runs/top_repair3_eco.rst 7): it
# reads the second round's extraction and mends slew and capacitance by sizing drivers up, setup by sizing and
# threshold swaps, with no new cell but hold buffers
# (REPAIR_ECO_ELECTRICAL=resize) and the flow's dont-use list set; every
# touched net and every net on a register's scan-enable or scan-in pin is
# routed again (with only the touched nets, and then with the scan-enable
# nets too, its detailed route stopped with DRT-1231 on a scan-enable and
# then a scan-in pin of untouched registers); up to 15 routing iterations,
# so that the router also works on the markers that the second round left.
# Then a third threshold-swap round, the final report and the GDS.
.PHONY: eco3-mastic_dpr
eco3-mastic_dpr:
	$(MAKE) --no-print-directory $(repair3_eco_done)

$(repair3_eco_done): $(repair_eco_done) flow/mastic_dpr/repair_eco.tcl flow/mastic_dpr/repair_eco.sh \
                     flow/common/timing_eco.tcl flow/mastic_dpr/gds_cells.py
	REPAIR_ECO_TAG=rep3 flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(REPAIR3_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep_routed.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_ELECTRICAL=resize REPAIR_ECO_SETUP_ARGS='-skip_buffer_removal -setup_margin 5' \
	  REPAIR_ECO_DONT_USE=1 \
	  REPAIR_ECO_DRT_ITERS=15 'REPAIR_ECO_REROUTE_PINS=SE SI'
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_3 \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep3_routed.spef
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	touch $@

# Fourth repair round (make eco4-mastic_dpr, run at commit 238b7d7 on the
# layout routed before commit 0cfe492, and not part of make signoff):
# explicit edits from the third
# round's whole sign-off run and flat timing (flow/mastic_dpr/eco4_edits.tcl:
# the slew net split, a buffer at a partition output pin, delay at
# partition input pins), the two nets that the router left with M3 faults
# routed again, then the third round's repairs (sizing, threshold swaps,
# hold buffers) and routing of the touched nets and of the scan-enable and
# scan-in nets of registers within 20 um of a changed cell (where the
# router rips up wires, and where the third round's DRT-1231 stops came
# from), a threshold-swap round, the final report and the GDS.
repair4_eco_done := $(call results,mastic_dpr)/6_1_repair4_eco.done
REPAIR4_ECO_CORES ?= 12

.PHONY: eco4-mastic_dpr
eco4-mastic_dpr:
	$(MAKE) --no-print-directory $(repair4_eco_done)

$(repair4_eco_done): $(repair3_eco_done) flow/mastic_dpr/repair_eco.tcl flow/mastic_dpr/repair_eco.sh \
                     flow/mastic_dpr/eco4_edits.tcl flow/common/timing_eco.tcl flow/mastic_dpr/gds_cells.py
	REPAIR_ECO_TAG=rep4 flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(REPAIR4_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep3_routed.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_EDITS=$(CURDIR)/flow/mastic_dpr/eco4_edits.tcl \
	  'REPAIR_ECO_REROUTE_NETS=net11041 net10980' \
	  REPAIR_ECO_ELECTRICAL=resize REPAIR_ECO_SETUP_ARGS='-skip_buffer_removal -setup_margin 5' \
	  REPAIR_ECO_DONT_USE=1 REPAIR_ECO_DRT_ITERS=10 \
	  'REPAIR_ECO_REROUTE_PINS=SE SI' REPAIR_ECO_REROUTE_WINDOW=20
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_4 \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep4_routed.spef
	$(call orfs,mastic_dpr) do-6_report do-gds $(TOP_REPORT_VARS)
	$(KLAYOUT_PYTHON) flow/mastic_dpr/gds_cells.py $(call results,mastic_dpr)/6_final.gds \
	  $(call results,dpr_partition)/6_final.gds $(call results,mastic_dpr)/6_final.cells.gds
	mv $(call results,mastic_dpr)/6_final.cells.gds $(call results,mastic_dpr)/6_final.gds
	touch $@

# Fifth repair round (make eco5-mastic_dpr, run at commit a24cbd3 on the
# same layout, and not part of make signoff): the register whose scan-enable
# pin lies under a VSS via stack, where the fourth round's detailed route
# left its one marker, moved into the next free gap of its row
# (flow/mastic_dpr/eco5_edits.tcl); then as the fourth round, with the scan
# nets of registers within 10 um of a changed cell routed again.
repair5_eco_done := $(call results,mastic_dpr)/6_1_repair5_eco.done
REPAIR5_ECO_CORES ?= 6

.PHONY: eco5-mastic_dpr
eco5-mastic_dpr:
	$(MAKE) --no-print-directory $(repair5_eco_done)

$(repair5_eco_done): $(repair4_eco_done) flow/mastic_dpr/repair_eco.tcl flow/mastic_dpr/repair_eco.sh \
                     flow/mastic_dpr/eco5_edits.tcl flow/common/timing_eco.tcl flow/mastic_dpr/gds_cells.py
	REPAIR_ECO_TAG=rep5 flow/mastic_dpr/repair_eco.sh $(call results,mastic_dpr) $(call orfs,mastic_dpr) \
	  NUM_CORES=$(REPAIR5_ECO_CORES) \
	  REPAIR_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep4_routed.spef \
	  REPAIR_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc REPAIR_ECO_HOLD_MARGIN=5 \
	  REPAIR_ECO_EDITS=$(CURDIR)/flow/mastic_dpr/eco5_edits.tcl \
	  REPAIR_ECO_ELECTRICAL=resize REPAIR_ECO_SETUP_ARGS='-skip_buffer_removal -setup_margin 5' \
	  REPAIR_ECO_DONT_USE=1 REPAIR_ECO_DRT_ITERS=10 \
	  'REPAIR_ECO_REROUTE_PINS=SE SI' REPAIR_ECO_REROUTE_WINDOW=10
	$(call orfs,mastic_dpr) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_timing_eco_5 \
	  TIMING_ECO_SDC=$(CURDIR)/constraints/mastic_dpr.flow.sdc TIMING_ECO_HOLD_MARGIN=0 \
	  TIMING_ECO_HOLD_ROUNDS=24 TIMING_ECO_SPEF=$(CURDIR)/$(call results,mastic_dpr)/6_1_rep5_routed.spef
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
signoff:
	$(MAKE) -k --no-print-directory PARTITION_VIEWS=abstract-dpr_partition \
	  signoff-dpr_partition signoff-mastic_dpr own-checks ir-maps

signoff-dpr_partition: views-dpr_partition
	$(SIGNOFF) run signoff/dpr_partition.toml -j $(CHECK_CORES)

# The top's levels check reads the partition's own sign-off run.
signoff-mastic_dpr: signoff-dpr_partition views-mastic_dpr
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
