# Four columns, one per engine queue q. Banks q and q+4 stand back to back on
# the spine edge (south) with their pins facing the channels, and engine queue
# q stands on the engine edge (north) above them.

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# The macros' signal pins are M4 squares on the edge, centred 12 nm above a
# multiple of 48 nm like the M4 tracks. The macros therefore stand on a 48 nm
# grid in y, or the router finds no way into pins that are off every track.
set pin_track_pitch 0.048

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# index in the first bracket of the name
proc instance_index {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    fail "no index in macro name [$inst getName]"
  }
  return $index
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [instance_index $inst] $inst
    }
  }
  return $found
}

proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

proc place_level_macros {} {
  global core_area pin_track_pitch
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set pitch [expr {($core_x1 - $core_x0) / 4.0}]

  set banks [macros_of fakeram7_256x32]
  set queues [macros_of fakeregfile_64x64]
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    fail "expected banks 0 to 7, found [dict keys $banks]"
  }
  if {[lsort -integer [dict keys $queues]] ne {0 1 2 3}} {
    fail "expected engine queues 0 to 3, found [dict keys $queues]"
  }

  foreach q {0 1 2 3} {
    set centre [expr {$core_x0 + $pitch * ($q + 0.5)}]
    set left [dict get $banks $q]
    set right [dict get $banks [expr {$q + 4}]]
    set width [expr {[[$left getMaster] getWidth] / double([[block] getDbUnitsPerMicron])}]
    set x [snap [expr {$centre - $width}] 0.054 0]
    set y [snap_up $core_y0 $pin_track_pitch]
    fix_macro $left $x $y R0
    fix_macro $right [expr {$x + $width}] $y MY

    set queue [dict get $queues $q]
    set width [expr {[[$queue getMaster] getWidth] / double([[block] getDbUnitsPerMicron])}]
    set height [expr {[[$queue getMaster] getHeight] / double([[block] getDbUnitsPerMicron])}]
    set x [snap [expr {$centre - $width / 2}] 0.054 0]
    set y [snap [expr {$core_y1 - $height}] $pin_track_pitch 0]
    fix_macro $queue $x $y R0
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spine edge (south), west to east: chunk input and lane 0, the clock at the
# middle with the wake input beside it, lane 1, then control, status, scan,
# reset and the split return. Lane 1 starts at the middle so that its pins
# stay as near the top's west ingress as on the narrower slice, since the
# crossbar's grant path has no cycle to spare. The east end stays clear for
# the top's chunk queues, which stand in the spine east of the pins. Engine
# pins (north) sit above their own columns.
proc place_level_pins {} {
  global die_area core_area pin_layers
  lassign $die_area die_x0 die_y0 die_x1 die_y1
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set middle [expr {($die_x0 + $die_x1) / 2.0}]
  set pitch [expr {($core_x1 - $core_x0) / 4.0}]

  place_pin -pin_name core_clk -layer [lindex $pin_layers 1] -location [list $middle $die_y0] -pin_size {0.024 0.4}

  set west [concat [ports_matching {chunk_*}] xbar_valid\[0\] xbar_credit\[0\] [bus_bits xbar_data 0 63]]
  set lane [concat xbar_wake xbar_valid\[1\] xbar_credit\[1\] [bus_bits xbar_data 64 127]]
  set east [concat [ports_matching {cfg_* stat_* scan_* core_rst_n}] [ports_matching {split_*}]]
  set_io_pin_constraint -pin_names $west -region bottom:[expr {$core_x0 + 2}]-[expr {$middle - 2}]
  set_io_pin_constraint -pin_names $lane -region bottom:[expr {$middle + 2}]-[expr {$middle + 24}]
  set_io_pin_constraint -pin_names $east -region bottom:[expr {$middle + 26}]-[expr {$core_x1 - 13}]

  foreach q {0 1 2 3} {
    set pins [concat eng_valid\[$q\] eng_credit\[$q\] [bus_bits eng_data [expr {64 * $q}] [expr {64 * $q + 63}]]]
    set x0 [expr {$core_x0 + $pitch * $q + 1}]
    set x1 [expr {$core_x0 + $pitch * ($q + 1) - 1}]
    set_io_pin_constraint -pin_names $pins -region top:$x0-$x1
  }

  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.096 -corner_avoidance 1
}
