# ============================================================================
# repair_eco.tcl : repair round of mastic_dpr on its routed extraction
# ============================================================================

# Follows route_eco.tcl (route mode) and the first timing_eco.tcl round.
# route_eco.tcl repairs on the SPEF of the wiring as it stood before it
# routed again, so the nets that its own repairs create carry no parasitics
# there, and a weak repair buffer on a long new net looks sufficient: the
# route-mode database missed setup by 367.5 ps behind one HB1xp67 cell
# (wire17498, 36.5 fF on its output) and had slew misses on 34 pins at the
# slow corner (runs/top_route_eco.rst 6). This stage repairs again with
# every net extracted as routed, and routes only what it changes, keeping
# the router's patches on every other wire:
#
#   1. Timing. Each corner reads REPAIR_ECO_SPEF (the extraction of
#      6_1_fill.odb as it is read here); the flow SDC is read on the built
#      tree. repair_design mends slew and capacitance misses; repair_timing
#      -setup mends setup misses by sizing and threshold swaps only (no new
#      buffers, whose nets would again carry no parasitics); repair_timing
#      -hold mends hold misses and paths within REPAIR_ECO_HOLD_MARGIN ps.
#   2. Placement. Every cell that the repairs did not add or resize is
#      LOCKED during detailed_placement and given its status back after it,
#      so that only new and resized cells move.
#   3. Routing. The nets of new, moved or resized cells lose their wires and
#      are routed again by incremental global routing and detailed routing.
#      The database is written before detailed routing
#      (6_1_rep_pre_drt.odb). A detailed route on a routed database can
#      stop with DRT-1231 (a pin without access point) on a net that the
#      ECO did not touch (runs/top_route_eco.rst 4); the nets of the pins
#      listed in REPAIR_ECO_EXTRA_PINS then lose their wires too, and
#      REPAIR_ECO_RESUME=1 starts again from the written database
#      (scripts/repair_eco.sh runs that loop).
#   4. Fill, write 6_1_fill.odb, then extraction to 6_1_rep_routed.spef
#      (written after the database, since extraction drops the router's
#      patches from the wires) for the threshold-swap round that follows.
#
# Environment:
#   REPAIR_ECO_SPEF         SPEF of 6_1_fill.odb as read
#   REPAIR_ECO_SDC          the flow SDC
#   REPAIR_ECO_HOLD_MARGIN  hold margin of repair_timing (ps)
#   REPAIR_ECO_DRT_ITERS    detailed-routing iterations
#   REPAIR_ECO_EXTRA_PINS   file of pins (INST/PIN, one a line) whose nets
#                           lose their wires before detailed routing; may be
#                           absent
#   REPAIR_ECO_REROUTE_PINS register pin names (such as SE) whose nets lose
#                           their wires before detailed routing
#   REPAIR_ECO_RESUME       1: read 6_1_rep_pre_drt.odb and go to step 3's
#                           detailed routing
#   NUM_CORES               threads

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set resume [env_var_equals REPAIR_ECO_RESUME 1]
if {$resume} {
  log_cmd read_db $::env(RESULTS_DIR)/6_1_rep_pre_drt.odb
} else {
  log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb
}
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 960 [format "repair_eco: %-8s %-4s setup %8.2f ps  hold %8.2f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

if {!$resume} {
  # --------------------------------------------------------------------------
  # 1. Timing
  # --------------------------------------------------------------------------
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  source $::env(REPAIR_ECO_SDC)
  if {![file exists $::env(REPAIR_ECO_SPEF)]} {
    utl::error FLW 961 "repair_eco: REPAIR_ECO_SPEF $::env(REPAIR_ECO_SPEF) not found"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(REPAIR_ECO_SPEF)
  }
  report_corners before

  # Cells as they stand once the fillers are out, to find what the repairs
  # add, move, resize or remove
  remove_fillers
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  log_cmd global_route -start_incremental
  log_cmd repair_design
  report_corners design
  # Times are in the SDC's unit, ps
  log_cmd repair_timing -setup -skip_buffering -skip_gate_cloning
  report_corners setup
  log_cmd repair_timing -hold -hold_margin $::env(REPAIR_ECO_HOLD_MARGIN) -max_buffer_percent 2
  report_corners hold

  # --------------------------------------------------------------------------
  # 2. Placement: only new and resized cells move
  # --------------------------------------------------------------------------
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
      continue
    }
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  utl::info FLW 962 "repair_eco: [llength $locked] unchanged cells locked for detailed placement"
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_corners placed

  # --------------------------------------------------------------------------
  # 3. Routing of the touched nets
  # --------------------------------------------------------------------------
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
      continue
    }
    incr changed
    utl::info FLW 963 "repair_eco: changed $name [lindex $now 0]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set touched [$net getName] 1
      }
    }
  }
  # Cells that the repairs removed leave nets whose pins changed
  foreach name [dict keys $before_cells] {
    if {[$block findInst $name] eq "NULL"} {
      incr changed
      utl::info FLW 963 "repair_eco: removed $name"
    }
  }
  utl::info FLW 964 "repair_eco: $changed cells added, moved, resized or removed; [dict size $touched] nets touched"

  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 965 "repair_eco: wires of $destroyed nets destroyed for routing again"
  log_cmd global_route -end_incremental
  log_cmd write_db $::env(RESULTS_DIR)/6_1_rep_pre_drt.odb
}

# Nets of the pins that an earlier detailed route stopped on (DRT-1231)
set extra 0
if {[env_var_exists_and_non_empty REPAIR_ECO_EXTRA_PINS] && [file exists $::env(REPAIR_ECO_EXTRA_PINS)]} {
  set f [open $::env(REPAIR_ECO_EXTRA_PINS)]
  foreach line [split [read $f] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # The router prints names with their brackets escaped
    set iterm [$block findITerm $line]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $line]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 966 "repair_eco: pin $line of REPAIR_ECO_EXTRA_PINS not found"
    }
    set net [$iterm getNet]
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr extra
      utl::info FLW 967 "repair_eco: wires of [$net getName] destroyed (pin $line)"
    }
  }
  close $f
}
utl::info FLW 968 "repair_eco: $extra more nets' wires destroyed for pins without access point"

# Nets of the register pins named in REPAIR_ECO_REROUTE_PINS (pin names,
# such as SE) lose their wires too. Both DRT-1231 stops seen on this
# database, in two runs, were on scan-enable pins of queue registers, on
# nets that the ECO did not touch (runs/top_repair_eco.rst); routing every
# scan-enable net from the start gives each of those pins access points.
set pin_nets 0
set reroute_pins {}
if {[env_var_exists_and_non_empty REPAIR_ECO_REROUTE_PINS]} {
  set reroute_pins $::env(REPAIR_ECO_REROUTE_PINS)
}
if {$reroute_pins ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin_name $reroute_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr pin_nets
      }
    }
  }
}
utl::info FLW 969 "repair_eco: $pin_nets more nets' wires destroyed on register pins {$reroute_pins}"

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_1_rep_drc.rpt \
  -droute_end_iter $::env(REPAIR_ECO_DRT_ITERS) -verbose 1

# --------------------------------------------------------------------------
# 4. Fill, database, extraction
# --------------------------------------------------------------------------
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(REPAIR_ECO_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_rep_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_rep_routed.spef
}
report_corners routed
