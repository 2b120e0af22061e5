# ============================================================================
# check_placed.tcl : placed database against constraints, macros and supplies
# ============================================================================

# Runs in OpenROAD inside the flow's environment (make ... run RUN_SCRIPT=...)
# with CHECK_ODB, CHECK_SDC and optionally CHECK_ASYNC_INPUTS, the inputs
# that a set_max_delay alone bounds.

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_placed: FAIL $message"
}

# Runs a command with its messages printed and also returned.
proc logged {name body} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $body} result]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$name: $result"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set sdc_log [logged sdc { read_sdc $::env(CHECK_SDC) }]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|\[(WARNING|ERROR) STA} $line]} {
    fail "constraints: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set async_inputs {}
if {[info exists ::env(CHECK_ASYNC_INPUTS)]} {
  set async_inputs $::env(CHECK_ASYNC_INPUTS)
}

set setup_log [logged constrained {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -no_clock -loops -generated_clocks
}]

set section ""
set unconstrained {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq "" || ![string match "  *" $line]} {
    set section ""
    continue
  }
  if {[string match "*input ports missing set_input_delay*" $section] && $name in $async_inputs} {
    continue
  }
  dict incr unconstrained $section
  if {[dict get $unconstrained $section] <= 10} {
    fail "constrained: $section: $name"
  }
}
dict for {section count} $unconstrained {
  if {$count > 10} {
    fail "constrained: $section: [expr {$count - 10}] more"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set legal_orientations {R0 MY MX R180}
set macros {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $legal_orientations} {
    fail "macros: $name has orientation [$inst getOrient]"
  }

  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macros: $name at ($x, $y) is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

logged placement { check_placement -verbose }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr floating] <= 20} {
        fail "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$floating > 20} {
  fail "supplies: [expr {$floating - 20}] more supply pins are not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set supply [$net getName]
    logged grid_$supply { check_power_grid -net $supply }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_placed: [llength $failures] problems in $::env(CHECK_ODB)"
  exit 1
}
puts "check_placed: $::env(CHECK_ODB) passed ([llength $macros] macros)"
