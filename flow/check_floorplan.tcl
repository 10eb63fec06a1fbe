# usage: LEVEL=fd_slice STAGE=floorplan|placed IN_DB=... openroad -exit flow/check_floorplan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

set failures 0
set checks 0

proc expect {ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# which die edge a pin lies on
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return [list $best $x $y]
}

proc pins_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# every pin of a pattern on one edge
proc expect_side {pattern side} {
  set pins [pins_matching $pattern]
  set wrong {}
  foreach bterm $pins {
    if {[lindex [pin_side $bterm] 0] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  expect [expr {[llength $pins] > 0 && [llength $wrong] == 0}] \
    "[llength $pins] pins $pattern on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# the edge of a placed macro that carries its signal pins
proc macro_pin_side {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

# the strip beside a macro's pin edge must be free of other macros and
# inside the core, so that the pins face logic
proc expect_pins_face_logic {macros} {
  global core
  set strip [expr {round(2.0 * $::dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set side [macro_pin_side $inst]
    switch $side {
      west  { set face [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] }
      south { set face [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] }
      north { set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] }
    }
    lassign $face x0 y0 x1 y1
    set blocked [expr {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]}]
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {$x0 < [$obox xMax] && $x1 > [$obox xMin] && $y0 < [$obox yMax] && $y1 > [$obox yMin]} {
        set blocked 1
      }
    }
    expect [expr {!$blocked}] "[$inst getName] ([$inst getOrient]) has its pins on the $side, facing logic"
  }
}

# fill of the rows at the floorplan, before placement adds buffers
if {$::env(STAGE) eq "floorplan"} {
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set fill [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  expect [expr {abs($fill - 53.0) <= 2.0}] [format "starting utilization %.1f%% (53%% within 2 points)" $fill]
  puts "floorplan check: [expr {$checks - $failures}] passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# the placed level
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]

# routing layers
set tech [ord::get_db_tech]
set top_layer [dict get {fd_slice M6 fd_top M7} $::env(LEVEL)]
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $layers -] end]
  expect [expr {$highest eq $top_layer}] "$name routing stops at $highest (specification: $top_layer)"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
expect [expr {[llength $high] == 0}] "no signal pin above $top_layer[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

# keep-outs: no standard cell within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect [expr {$macro_halo >= 1.0}] "macro halo $macro_halo um (at least 1 um)"
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo &&
        [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
      lappend intruders [$inst getName]
    }
  }
}
expect [expr {[llength $intruders] == 0}] "no cell inside a macro keep-out[expr {[llength $intruders] ? ": [llength $intruders], [lrange $intruders 0 2]" : ""}]"

# scan replacement: only synchronizers and reset synchronizers stay plain
set flops 0
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC_DFF* $name]} {
    incr flops
    if {[string match SDF* $name]} {
      incr scan
    } elseif {![regexp {u_sync|sync|stage[12]} [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
expect [expr {$flops > 0 && [llength $plain] == 0}] \
  "$scan of $flops flops are scan flops, the rest synchronizers[expr {[llength $plain] ? "; plain: [lrange $plain 0 4]" : ""}]"

if {$::env(LEVEL) eq "fd_slice"} {
  expect [expr {$aspect <= 1.5}] [format "aspect ratio %.2f (at most 1.5)" $aspect]

  # pins: spine edge south, engine edge north, clock at the middle
  foreach pattern {xbar_* chunk_* split_* cfg_* stat_* scan_* core_rst_n core_clk} {
    expect_side $pattern south
  }
  expect_side eng_* north
  lassign [pin_side [lindex [pins_matching core_clk] 0]] side x y
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  expect [expr {abs($x - $middle) <= 0.1 * [$die dx]}] [format "core_clk %.1f um from the middle of the spine edge" [um [expr {abs($x - $middle)}]]]

  # engine pins above their column
  set column [expr {[$die dx] / 4.0}]
  set astray {}
  foreach bterm [pins_matching eng_*] {
    if {![regexp {\[(\d+)\]} [$bterm getName] -> bit]} continue
    set queue [expr {[string match eng_data* [$bterm getName]] ? $bit / 64 : $bit}]
    lassign [pin_side $bterm] side x y
    if {$x < [$die xMin] + $queue * $column || $x > [$die xMin] + ($queue + 1) * $column} {
      lappend astray [$bterm getName]
    }
  }
  expect [expr {[llength $astray] == 0}] "engine pins above their column[expr {[llength $astray] ? ": [lrange $astray 0 4]" : ""}]"

  # banks on the spine edge, engine queues on the engine edge
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  foreach inst $macros {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      expect [expr {$centre < $middle_y}] "bank [$inst getName] in the spine half"
    } else {
      expect [expr {$centre > $middle_y}] "engine queue [$inst getName] in the engine half"
    }
  }
  expect [expr {[llength $macros] == 12}] "[llength $macros] macros (12)"
  expect_pins_face_logic $macros
} else {
  expect [expr {$aspect <= 1.1}] [format "aspect ratio %.2f (near square, at most 1.1)" $aspect]

  # slices: two rows, the south row mirrored about the x axis
  set slices {}
  set rams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fd_slice"} {
      dict set slices [$inst getName] $inst
    } else {
      lappend rams $inst
    }
  }
  expect [expr {[dict size $slices] == 4}] "[dict size $slices] slices (4)"
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach {name row column orient} {u_slice0 north west R0 u_slice1 north east R0 u_slice2 south west MX u_slice3 south east MX} {
    set inst [dict get $slices $name]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ok [expr {($row eq "north") == ($y > $middle_y) && ($column eq "east") == ($x > $middle_x) && [$inst getOrient] eq $orient}]
    expect $ok "$name in the $row $column, [$inst getOrient] ($orient)"
  }

  # channels and strips
  set west [[dict get $slices u_slice0] getBBox]
  set east [[dict get $slices u_slice1] getBBox]
  set south [[dict get $slices u_slice2] getBBox]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  expect [expr {$channel >= 0 && $channel <= 12.0}] [format "channel between west and east slices %.1f um (at most 12)" $channel]
  set strips [list [um [expr {[$west xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$east xMax]}]] \
    [um [expr {[$die yMax] - [$west yMax]}]] [um [expr {[$south yMin] - [$die yMin]}]]]
  expect [expr {[tcl::mathfunc::max {*}$strips] <= 12.0}] "strips to the die edge $strips um (about 10)"

  # top memories in the spine
  foreach inst $rams {
    set box [$inst getBBox]
    expect [expr {[$box yMin] >= [$south yMax] && [$box yMax] <= [$west yMin]}] "[$inst getName] in the spine"
  }
  expect_pins_face_logic $rams

  # pins: update west, engines north and south, APB east
  expect_side upd_* west
  expect_side apb_* east
  foreach bterm [pins_matching eng_*] {
    if {![regexp {\[(\d+)\]} [$bterm getName] -> bit]} continue
    set engine [expr {[string match eng_data* [$bterm getName]] ? $bit / 64 : $bit}]
    dict lappend engine_pins $engine $bterm
  }
  set astray {}
  dict for {engine pins} $engine_pins {
    set slice [dict get $slices u_slice[expr {$engine / 4}]]
    set sbox [$slice getBBox]
    set wanted [expr {$engine < 8 ? "north" : "south"}]
    foreach bterm $pins {
      lassign [pin_side $bterm] side x y
      if {$side ne $wanted || $x < [$sbox xMin] || $x > [$sbox xMax]} {
        lappend astray [$bterm getName]
      }
    }
  }
  expect [expr {[llength $astray] == 0}] "engine pins beside their slice, 0 to 7 north, 8 to 15 south[expr {[llength $astray] ? ": [lrange $astray 0 4]" : ""}]"
}

puts "floorplan check: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
