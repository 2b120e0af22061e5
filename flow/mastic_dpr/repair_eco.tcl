# ============================================================================
# repair_eco.tcl : repair round of mastic_dpr on its routed extraction
# ============================================================================

# A repair round on the routed database, with every net extracted as
# routed. Only what the round changes is routed again, so the router's
# patches on every other wire stay.
#
#   1. Timing. Each corner reads REPAIR_ECO_SPEF (the extraction of
#      6_1_fill.odb as it is read here) and the flow SDC on the built tree.
#      Slew and capacitance misses are mended by repair_design or by sizing
#      drivers up (REPAIR_ECO_ELECTRICAL=resize, no new cell), setup misses
#      by sizing and threshold swaps only, and hold misses and paths within
#      REPAIR_ECO_HOLD_MARGIN ps by hold buffers. New buffers on new nets
#      would carry no parasitics in this session and look stronger than
#      they are, so only hold repair adds cells.
#   2. Placement. Every cell that the repairs did not add or resize is
#      LOCKED during detailed_placement, so that only new and resized cells
#      move.
#   3. Routing. The nets of new, moved or resized cells, and the signal
#      nets of the previous round's markers, lose their wires and are
#      routed again by incremental global routing and detailed routing. The
#      database is written before detailed routing (6_1_TAG_pre_drt.odb).
#      A detailed route on a routed database can stop with DRT-1231 (a pin
#      without access point) on a net that the round did not touch; the
#      nets of the pins listed in REPAIR_ECO_EXTRA_PINS then lose their
#      wires too, and REPAIR_ECO_RESUME=1 starts again from the written
#      database (repair_eco.sh runs that loop).
#   4. Fill, 6_1_fill.odb, then extraction to 6_1_TAG_routed.spef, written
#      after the database since extraction drops the router's patches.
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
#   REPAIR_ECO_RESUME       1: read 6_1_TAG_pre_drt.odb and go to step 3's
#                           detailed routing
#   REPAIR_ECO_TAG          name of the round in its files (default rep):
#                           6_1_TAG_pre_drt.odb, 6_1_TAG_routed.spef,
#                           6_1_TAG_drc.rpt
#   REPAIR_ECO_ELECTRICAL   repair_design (default) or resize
#   REPAIR_ECO_SETUP_ARGS   more options of repair_timing -setup
#   REPAIR_ECO_DONT_USE     1: set_dont_use DONT_USE_CELLS before the repairs
#   REPAIR_ECO_EDITS        a Tcl file of edits, sourced after the
#                           parasitics are read and the fillers removed,
#                           before the repairs; its cells count as changed
#                           like the repairs' own
#   REPAIR_ECO_MARKERS      the previous round's detailed-route marker
#                           report; the signal nets of its markers are
#                           routed again with the touched nets
#   REPAIR_ECO_REROUTE_WINDOW  with REPAIR_ECO_REROUTE_PINS: only registers
#                           within this many um (in x and y) of a changed
#                           cell (6_1_TAG_changed.txt, written by the first
#                           start)
#   REPAIR_ECO_GRT_ARGS     more options of global_route -end_incremental
#   NUM_CORES               threads

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] markers.tcl]

set tag rep
if {[env_var_exists_and_non_empty REPAIR_ECO_TAG]} {
  set tag $::env(REPAIR_ECO_TAG)
}
set resume [env_var_equals REPAIR_ECO_RESUME 1]
if {$resume} {
  log_cmd read_db $::env(RESULTS_DIR)/6_1_${tag}_pre_drt.odb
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

# Pins over their slew or capacitance limit at any corner, read from the
# timer's violator report. A line that is neither a heading nor a violator
# is reported as a warning, and the pins read so far are used.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line in {{max slew} {max capacitance}} || [string match {Pin *} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      dict set pins $pin 1
      continue
    }
    utl::warn FLW 970 "repair_eco: line of the violator report not read: $line"
  }
  return [dict keys $pins]
}

# Drive strength from an ASAP7 cell name (xp33 0.33, x1p5 1.5, x12f 12)
proc cell_drive {name} {
  if {![regexp {^(.*?)x(p?)([0-9]+)(?:p([0-9]+))?(f?)_ASAP7_75t_(SL|L|R)$} $name -> base frac int dec f vt]} {
    return ""
  }
  if {$frac eq "p"} {
    set drive [expr {double("0.$int")}]
  } elseif {$dec ne ""} {
    set drive [expr {double("$int.$dec")}]
  } else {
    set drive [expr {double($int)}]
  }
  return [list $base $drive $f $vt]
}

# A cell that DONT_USE_CELLS names (the Liberty dont_use property does not
# show set_dont_use, so the names are matched here)
proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next stronger usable cell of the same function and threshold: for a
# buffer (BUF or the HB hold buffers) the next BUF, for any other cell the
# next drive of its own family. "" when there is none.
proc stronger_cell {cell_name} {
  set parsed [cell_drive $cell_name]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed base drive f vt
  if {[regexp {^(BUF|HB[0-9])$} $base]} {
    set family BUF
    if {$base ne "BUF"} {
      set drive 0
    }
  } else {
    set family $base
  }
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    set c [cell_drive $name]
    if {$c eq "" || [lindex $c 0] ne $family || [get_property $candidate dont_use] || [dont_use_cell $name]} {
      continue
    }
    set d [lindex $c 1]
    if {$d > $drive && ($best eq "" || $d < $best_drive)} {
      set best $name
      set best_drive $d
    }
  }
  return $best
}

# Slew and capacitance misses mended by sizing the driving cell up one step
# a pass, on the nets' extracted parasitics, for up to 8 passes.
proc resize_electrical {} {
  for {set pass 1} {$pass <= 8} {incr pass} {
    set pins [electrical_violators]
    utl::info FLW 971 "repair_eco: resize pass $pass, [llength $pins] pins over a slew or capacitance limit"
    if {[llength $pins] == 0} {
      return
    }
    set drivers {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        utl::warn FLW 972 "repair_eco: pin $name of the violator report not found"
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      foreach p [get_pins -quiet -of_objects $net] {
        if {[get_property $p direction] eq "output"} {
          dict set drivers [get_full_name [$p instance]] 1
        }
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [sta::find_instance $name]
      set cell [get_name [$inst liberty_cell]]
      set next [stronger_cell $cell]
      if {$next eq ""} {
        utl::warn FLW 973 "repair_eco: no stronger cell for $name ($cell)"
        continue
      }
      replace_cell $inst $next
      utl::info FLW 974 "repair_eco: resized $name $cell -> $next"
      incr resized
    }
    if {$resized == 0} {
      return
    }
  }
}

if {!$resume} {
  # --------------------------------------------------------------------------
  # 1. Timing
  # --------------------------------------------------------------------------
  # The flow's dont-use list is not loaded in a run session, and
  # repair_design otherwise picks the HB1xp67 buffers that it bars.
  if {[env_var_equals REPAIR_ECO_DONT_USE 1]} {
    log_cmd set_dont_use $::env(DONT_USE_CELLS)
  }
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

  # Signal nets of the previous round's markers, read before any edit
  set marker_net_names {}
  if {[env_var_exists_and_non_empty REPAIR_ECO_MARKERS]} {
    set markers [read_markers $::env(REPAIR_ECO_MARKERS)]
    foreach marker $markers {
      foreach net [lindex [marker_nets $block [lindex $marker 1]] 1] {
        if {[lsearch -exact $marker_net_names [$net getName]] < 0} {
          lappend marker_net_names [$net getName]
        }
      }
    }
    utl::info FLW 804 "repair_eco: [llength $markers] marker(s) in $::env(REPAIR_ECO_MARKERS),\
      [llength $marker_net_names] signal net(s) on them"
  }

  log_cmd global_route -start_incremental
  if {[env_var_exists_and_non_empty REPAIR_ECO_EDITS]} {
    if {![file exists $::env(REPAIR_ECO_EDITS)]} {
      utl::error FLW 975 "repair_eco: REPAIR_ECO_EDITS $::env(REPAIR_ECO_EDITS) not found"
    }
    log_cmd source $::env(REPAIR_ECO_EDITS)
    report_corners edits
  }
  if {[env_var_equals REPAIR_ECO_ELECTRICAL resize]} {
    resize_electrical
  } else {
    log_cmd repair_design
  }
  report_corners design
  # Times are in the SDC's unit, ps
  set setup_args {}
  if {[env_var_exists_and_non_empty REPAIR_ECO_SETUP_ARGS]} {
    set setup_args $::env(REPAIR_ECO_SETUP_ARGS)
  }
  log_cmd repair_timing -setup -skip_buffering -skip_gate_cloning {*}$setup_args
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
  # Where the changed cells stand, for REPAIR_ECO_REROUTE_WINDOW on a resumed
  # start too (generated here)
  set stream [open $::env(RESULTS_DIR)/6_1_${tag}_changed.txt w]
  puts $stream "# 6_1_${tag}_changed.txt: written by flow/mastic_dpr/repair_eco.tcl; changed cells and their origins in dbu"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
      puts $stream "$name [join [$inst getLocation]]"
    }
  }
  close $stream
  foreach name $marker_net_names {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 805 "repair_eco: net $name of a marker is gone after the repairs"
    }
    dict set touched $name 1
    utl::info FLW 806 "repair_eco: net $name routed again (REPAIR_ECO_MARKERS)"
  }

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
  # The tidy round's end stops with GRT-0116 without -allow_congestion
  set grt_args {}
  if {[env_var_exists_and_non_empty REPAIR_ECO_GRT_ARGS]} {
    set grt_args $::env(REPAIR_ECO_GRT_ARGS)
  }
  log_cmd global_route -end_incremental {*}$grt_args
  log_cmd write_db $::env(RESULTS_DIR)/6_1_${tag}_pre_drt.odb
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

# Nets of the register pins named in REPAIR_ECO_REROUTE_PINS lose their
# wires too. DRT-1231 stops have come on scan-enable pins of untouched
# registers; routing their nets from the start gives those pins access
# points.
set pin_nets 0
set reroute_pins {}
if {[env_var_exists_and_non_empty REPAIR_ECO_REROUTE_PINS]} {
  set reroute_pins $::env(REPAIR_ECO_REROUTE_PINS)
}
# With REPAIR_ECO_REROUTE_WINDOW (um), only registers within that distance
# (in x and in y) of a changed cell count: a stop comes where the router
# rips up wires, which is near the changed cells when they are few.
set window_points {}
set window_dbu 0
if {[env_var_exists_and_non_empty REPAIR_ECO_REROUTE_WINDOW]} {
  set window_dbu [expr {round($::env(REPAIR_ECO_REROUTE_WINDOW) * [$block getDbUnitsPerMicron])}]
  set changed_file $::env(RESULTS_DIR)/6_1_${tag}_changed.txt
  if {![file exists $changed_file]} {
    utl::error FLW 978 "repair_eco: $changed_file not found for REPAIR_ECO_REROUTE_WINDOW"
  }
  set stream [open $changed_file]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend window_points [lrange $line end-1 end]
  }
  close $stream
  utl::info FLW 979 "repair_eco: register pins within $::env(REPAIR_ECO_REROUTE_WINDOW) um of [llength $window_points] changed cells"
}
proc in_window {inst points d} {
  if {$d == 0} {
    return 1
  }
  lassign [$inst getLocation] x y
  foreach point $points {
    lassign $point px py
    if {abs($x - $px) <= $d && abs($y - $py) <= $d} {
      return 1
    }
  }
  return 0
}
if {$reroute_pins ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![in_window $inst $window_points $window_dbu]} {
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

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_1_${tag}_drc.rpt \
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
write_spef $::env(RESULTS_DIR)/6_1_${tag}_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_${tag}_routed.spef
}
report_corners routed
