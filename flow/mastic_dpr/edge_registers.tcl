# ============================================================================
# edge_registers.tcl : stream port registers placed at their edges
# ============================================================================

# The ingress input registers and the egress output registers are found from
# their ports through the netlist and placed in a column on the west and east
# edges of the north strip, where their pins will go. They are held FIRM
# through global placement, so that the pins and the logic around them follow,
# and released once it is done.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set part_box    [[$block findInst u_part0] getBBox]
set strip_south [$part_box yMax]
set strip_north [$core yMax]

source [file join [file dirname [info script]] edge_ports.tcl]
set groups [edge_groups $block]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Data bits run south to north in port order. On the west edge they span the
# ingress macros, since slot i of a beat is written to the i-th macro from the
# south, and the handshake registers follow north of them. On the east edge
# the data and then the handshake registers span the strip.
proc bit_order {registers} {
  set keyed {}
  dict for {name port} $registers {
    regexp {\[([0-9]+)\]} $port -> bit
    lappend keyed [list $bit $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set macro_south $strip_north
set macro_north $strip_south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro_south [expr {min($macro_south, [[$inst getBBox] yMin])}]
    set macro_north [expr {max($macro_north, [[$inst getBBox] yMax])}]
  }
}

# Rows of the strip by their south edge, each with the x ranges taken by its
# fixed cells
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_south} {
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set row_ys [lsort -integer [dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# First free site from x towards the core, on the row at or above y
proc place_on_row {inst y x step} {
  upvar 1 rows rows taken taken row_ys row_ys
  set width [[$inst getMaster] getWidth]
  foreach row_y $row_ys {
    if {$row_y < $y} {
      continue
    }
    foreach segment [dict get $rows $row_y] {
      lassign $segment x_min x_max orient
      set site [expr {$x_min + (($x - $x_min) / 54) * 54}]
      while {$site >= $x_min && $site + $width <= $x_max} {
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach used [dict get $taken $row_y] {
            lassign $used used_min used_max
            if {$site < $used_max && $site + $width > $used_min} {
              set free 0
            }
          }
        }
        if {$free} {
          $inst setOrient $orient
          $inst setLocation $site $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $site [expr {$site + $width}]]
          return 1
        }
        incr site $step
      }
    }
  }
  return 0
}

set margin [expr {int(2.0 * $dbu)}]
dict for {side registers} $groups {
  set data    {}
  set control {}
  dict for {name port} $registers {
    if {[string match *tdata* $port]} {
      dict set data $name $port
    } else {
      lappend control $name
    }
  }
  if {[dict size $data] == 0} {
    utl::error FLW 941 "no data registers found for the $side edge"
  }
  set data    [bit_order $data]
  set control [lsort $control]

  if {$side eq "west" && $macro_north > $macro_south} {
    set span_south $macro_south
    set span_north $macro_north
  } else {
    set data [concat $data $control]
    set control {}
    set span_south $strip_south
    set span_north $strip_north
  }
  if {$side eq "west"} {
    set x    [expr {[$core xMin] + $margin}]
    set step 54
  } else {
    set x    [expr {[$core xMax] - $margin - int(1.5 * $dbu)}]
    set step -54
  }

  set pitch [expr {($span_north - $span_south) / double([llength $data])}]
  set index 0
  foreach name $data {
    set y [expr {int($span_south + $index * $pitch)}]
    if {![place_on_row [$block findInst $name] $y $x $step]} {
      utl::error FLW 943 "no free site on the $side edge for $name"
    }
    incr index
  }
  set y $span_north
  foreach name $control {
    if {![place_on_row [$block findInst $name] $y $x $step]} {
      utl::error FLW 943 "no free site on the $side edge for $name"
    }
    set y [expr {$y + 2 * 270}]
  }
  utl::info FLW 942 "$side edge: [expr {[llength $data] + [llength $control]}] port registers placed"
}

# ----------------------------------------------------------------------------
# Port reset synchronizers
# ----------------------------------------------------------------------------

# The second stage of a stream port's reset synchronizer gates the port's
# handshakes and is placed in the port column above. Its first stage is put on
# the next free site beside it, so that the wire between the two stages, which
# the second stage's resolution time pays for, stays a few microns long. The
# first stage's input is the asynchronous reset port, whose wire length does
# not matter.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set paired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*_reset_sync)\.u_stage2$} $name -> prefix]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set first [$block findInst $prefix.u_stage1]
  if {$first eq "NULL"} {
    utl::error FLW 945 "no first stage $prefix.u_stage1 beside $name"
  }
  lassign [$inst getLocation] x y
  set step [expr {$x < $center_x ? 54 : -54}]
  if {![place_on_row $first $y $x $step]} {
    utl::error FLW 943 "no free site beside $name for its first stage"
  }
  incr paired
}
utl::info FLW 946 "$paired port reset synchronizer first stages placed beside their second stages"
