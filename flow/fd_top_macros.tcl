# Slices 0 and 1 stand north of the spine, 2 and 3 south of it mirrored about
# the x axis, so every slice has its spine edge on the spine. The split queue
# stands in the middle of the spine, and the four chunk queues at its east
# end.

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# The register files' signal pins are M4 squares on the edge, centred 12 nm
# above a multiple of 48 nm like the M4 tracks, so the register files stand
# on a 48 nm grid in y. The slices' M5 pins need the same grid in x, which
# their origins in the settings keep.
set pin_track_pitch 0.048

proc instance_index {inst} {
  if {![regexp {(\d+)[^0-9]*$} [lindex [split [$inst getName] .] 0] -> index]} {
    fail "no index in instance name [$inst getName]"
  }
  return $index
}

proc instances_of {master_name} {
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

proc slice_box {index} {
  global slice_origins
  set slice [dict get [instances_of fd_slice] $index]
  set master [$slice getMaster]
  lassign [dict get $slice_origins $index] x y
  return [list $x $y [expr {$x + [microns [$master getWidth]]}] [expr {$y + [microns [$master getHeight]]}]]
}

proc place_level_macros {} {
  global slice_origins core_area macro_halo pin_track_pitch
  set slices [instances_of fd_slice]
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
    fail "expected slices 0 to 3, found [dict keys $slices]"
  }
  foreach index {0 1 2 3} {
    lassign [dict get $slice_origins $index] x y
    fix_macro [dict get $slices $index] $x $y [expr {$index < 2 ? "R0" : "MX"}]
  }

  # spine between the slice rows
  set spine_bottom [lindex [slice_box 2] 3]
  set spine_top [lindex [slice_box 0] 1]
  set middle [expr {([lindex $core_area 0] + [lindex $core_area 2]) / 2.0}]

  set split {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend split $inst
    }
  }
  if {[llength $split] != 1} {
    fail "expected one split queue"
  }
  set master [[lindex $split 0] getMaster]
  set x [snap [expr {$middle - [microns [$master getWidth]] / 2}] 0.054 0]
  set y [snap [expr {($spine_bottom + $spine_top - [microns [$master getHeight]]) / 2}] $pin_track_pitch 0]
  fix_macro [lindex $split 0] $x $y R0

  # The chunk queues stand east of the slices' spine pins, where few nets
  # cross the spine, back to back in two columns: queues 1 and 3 face west
  # into the spine, 0 and 2 face east into the register block's corner.
  # Queues beside each slice's chunk pins, tried at the near-square outline,
  # walled the ingress in and took unrepaired setup at global route from
  # -32.8 to -51.2 ps, so the long chunk words are buffered instead.
  set chunks [instances_of fakeregfile_64x64]
  if {[lsort -integer [dict keys $chunks]] ne {0 1 2 3}} {
    fail "expected chunk queues 0 to 3, found [dict keys $chunks]"
  }
  set east_pins [expr {[lindex [slice_box 1] 0] + [slice_pin_extent fd_slice]}]
  dict for {index queue} $chunks {
    set master [$queue getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x [expr {$east_pins + $macro_halo}]
    set orient R0
    if {$index % 2 == 0} {
      set x [expr {$x + $width + $macro_halo}]
      set orient MY
    }
    if {$index < 2} {
      set y [snap [expr {$spine_top - $macro_halo - $height}] $pin_track_pitch 0]
    } else {
      set y [snap [expr {$spine_bottom + $macro_halo + $pin_track_pitch}] $pin_track_pitch 0]
    }
    fix_macro $queue [snap [expr {$x + 0.053}] 0.054 0] $y $orient
  }
}

# east end of the signal pins on a block's spine edge
proc slice_pin_extent {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set extent 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0 || [$box yMin] < [um 1.0]} {
      set extent [expr {max($extent, [microns [$box xMax]])}]
    }
  }
  return $extent
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Update ports on the west edge around the spine, APB on the east edge, and
# engine ports on the north and south edges above and below their columns.
proc place_level_pins {} {
  global die_area pin_layers
  lassign $die_area die_x0 die_y0 die_x1 die_y1
  set spine [expr {([lindex [slice_box 2] 3] + [lindex [slice_box 0] 1]) / 2.0}]

  place_pin -pin_name core_clk -layer [lindex $pin_layers 0] -location [list $die_x0 $spine] -pin_size {0.4 0.024}

  set control [ports_matching {core_rst_n scan_*}]
  set update [ports_matching {upd_*}]
  set_io_pin_constraint -pin_names $control -region left:[expr {$spine - 12}]-[expr {$spine - 1}]
  set_io_pin_constraint -pin_names $update -region left:[expr {$spine - 100}]-[expr {$spine + 100}]
  set_io_pin_constraint -pin_names [ports_matching {apb_*}] -region right:[expr {$spine - 20}]-[expr {$spine + 20}]

  for {set engine 0} {$engine < 16} {incr engine} {
    set slice [expr {$engine / 4}]
    set column [expr {$engine % 4}]
    lassign [slice_box $slice] x0 y0 x1 y1
    set pitch [expr {($x1 - $x0) / 4.0}]
    set left [expr {$x0 + $pitch * $column + 1}]
    set right [expr {$x0 + $pitch * ($column + 1) - 1}]
    set pins [concat eng_valid\[$engine\] eng_credit\[$engine\] \
      [bus_bits eng_data [expr {64 * $engine}] [expr {64 * $engine + 63}]]]
    set_io_pin_constraint -pin_names $pins -region [expr {$slice < 2 ? "top" : "bottom"}]:$left-$right
  }

  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.096 -corner_avoidance 2
}
