source $::env(FLOW_DIR)/backend.tcl

load_corners $::env(IN_DB)
setup_placement

# extracted parasitics at both corners, from a session of its own, so that
# this one keeps the router's patches
proc read_extracted_apart {odb spef} {
  exec env IN_DB=$odb SPEF_OUT=$spef openroad -no_init -exit -threads $::env(THREADS) \
    $::env(FLOW_DIR)/extract.tcl > [file rootname $spef].log 2>@1
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
read_extracted_apart $::env(IN_DB) $out/eco_route.spef
read_constraints_on_tree
report_corners route $out/eco_route_slack.txt
report_clock_tree route $out/eco_route_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $out/eco_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $out/eco_ends.txt

if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}

# Setup round on the extracted layout, for endpoints under eco_setup_margin
# ps at SS (5 unless a level sets it): cells on the failing paths take the
# next faster threshold voltage of the same cell (R to L to SL, among the
# flavours that the level loads). The kit's flavours of a cell differ only in
# their implant layers, so the routed wires stand as they are. The worst
# endpoint's slowest stage is swapped first, one stage at a time; a swap that
# takes hold slack through the cell under the hold margin at FF is undone.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}
if {![info exists eco_setup_swaps_max]} {
  set eco_setup_swaps_max 400
}
# the same cell in the next flavour along next_of (R to L to SL for speed, SL
# to L to R for delay), among the flavours loaded; empty where there is none
proc eco_next_flavour {master next_of} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set next [dict get $next_of $vt]
  if {$next eq ""} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
  if {$cell eq ""} {
    return ""
  }
  return [get_name [lindex $cell 0]]
}
proc eco_faster_cell {master} {
  return [eco_next_flavour $master {R L L SL SL {}}]
}
proc eco_slower_cell {master} {
  return [eco_next_flavour $master {SL L L R R {}}]
}
# worst slack through an instance's outputs: hold at FF (min) or setup at SS
# (max)
proc eco_worst_through {name path_delay} {
  set scene [dict get {min fast max slow} $path_delay]
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
# an instance takes master new and keeps it, unless the slack through it on
# the guarded side (min: hold at FF, max: setup at SS) falls under limit and
# below what it was; gives whether it was kept and the slacks before and after
proc eco_guarded_swap {inst_name new guard limit} {
  set old [get_property [get_cells $inst_name] ref_name]
  set before [eco_worst_through $inst_name $guard]
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$new] 0]
  set after [eco_worst_through $inst_name $guard]
  if {$after < $limit && $after < $before} {
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$old] 0]
    return [list 0 $before $after]
  }
  return [list 1 $before $after]
}
# the data path's stages that can take a faster flavour, slowest first
proc eco_setup_candidates {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set db_inst [[block] findInst $name]
      set master [get_property $inst ref_name]
      if {$db_inst ne "NULL" && ![$db_inst isDoNotTouch]
          && ![regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]
          && [eco_faster_cell $master] ne ""} {
        lappend stages [list $name [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}
set setup_swaps 0
set setup_undone 0
set setup_tried {}
set swap_log [open $out/eco_swaps.txt w]
while {$setup_swaps < $eco_setup_swaps_max} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$eco_setup_margin - 1e-3}]] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if {![llength $ends]} {
    break
  }
  set swapped_round 0
  foreach end $ends {
    lassign $end name slack
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins -quiet $name] \
      -group_path_count 1] 0]
    if {$path eq ""} {
      set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_ports $name] -group_path_count 1] 0]
    }
    if {[get_property $path slack] >= $eco_setup_margin} {
      continue
    }
    foreach stage [eco_setup_candidates $path] {
      lassign $stage inst_name delay
      set old [get_property [get_cells $inst_name] ref_name]
      if {[dict exists $setup_tried $inst_name,$old]} {
        continue
      }
      dict set setup_tried $inst_name,$old 1
      set new [eco_faster_cell $old]
      lassign [eco_guarded_swap $inst_name $new min [expr {max($eco_hold_margin, 0.0)}]] kept hold_before hold_after
      if {!$kept} {
        incr setup_undone
        puts $swap_log [format "undone %s %s -> %s, hold %.1f -> %.1f ps" $inst_name $old $new $hold_before $hold_after]
        continue
      }
      incr setup_swaps
      incr swapped_round
      puts $swap_log [format "swap %s %s -> %s at %s (%.1f ps, stage %.1f ps), hold %.1f -> %.1f ps" \
        $inst_name $old $new $name $slack $delay $hold_before $hold_after]
      break
    }
  }
  if {!$swapped_round} {
    break
  }
}
close $swap_log
puts "eco: $setup_swaps cells swapped to a faster flavour for setup, $setup_undone undone for hold; worst setup [format %.1f [scene_slack slow max]] ps at SS"

# Hold round by swaps, for endpoints under eco_hold_margin ps at FF: cells on
# the failing paths take the next slower threshold voltage of the same cell
# (SL to L to R, among the flavours that the level loads), so that, as in the
# setup round, the wires stand. A swap that takes setup slack through the cell
# under eco_setup_margin at SS is undone. Each round swaps at most one stage a
# failing endpoint, the first on its path that can take a slower flavour.
if {![info exists eco_hold_swaps_max]} {
  set eco_hold_swaps_max 400
}
# the data path's stages that can take a slower flavour, in path order
proc eco_hold_candidates {path_end} {
  set stages {}
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$first && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set db_inst [[block] findInst $name]
      set master [get_property $inst ref_name]
      if {$db_inst ne "NULL" && ![$db_inst isDoNotTouch]
          && ![regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]
          && [eco_slower_cell $master] ne ""} {
        lappend stages $name
      }
    }
    set first 0
  }
  return $stages
}
set hold_swaps 0
set hold_undone 0
set hold_tried {}
set swap_log [open $out/eco_swaps.txt a]
while {$hold_swaps < $eco_hold_swaps_max} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$eco_hold_margin - 1e-3}]] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if {![llength $ends]} {
    break
  }
  set swapped_round 0
  foreach end $ends {
    lassign $end name slack
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name] -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $eco_hold_margin} {
      continue
    }
    foreach inst_name [eco_hold_candidates $path] {
      set old [get_property [get_cells $inst_name] ref_name]
      if {[dict exists $hold_tried $inst_name,$old]} {
        continue
      }
      dict set hold_tried $inst_name,$old 1
      set new [eco_slower_cell $old]
      lassign [eco_guarded_swap $inst_name $new max $eco_setup_margin] kept setup_before setup_after
      if {!$kept} {
        incr hold_undone
        puts $swap_log [format "hold undone %s %s -> %s, setup %.1f -> %.1f ps" $inst_name $old $new $setup_before $setup_after]
        continue
      }
      incr hold_swaps
      incr swapped_round
      puts $swap_log [format "hold swap %s %s -> %s at %s (%.1f ps), setup %.1f -> %.1f ps" \
        $inst_name $old $new $name $slack $setup_before $setup_after]
      break
    }
  }
  if {!$swapped_round} {
    break
  }
}
close $swap_log
puts "eco: $hold_swaps cells swapped to a slower flavour for hold, $hold_undone undone for setup; worst hold [format %.1f [scene_slack fast min]] ps at FF"

# Slew round on the extracted layout: the driver of each pin over its slew
# limit takes the next faster flavour, which drives harder on the same
# footprint, unless that takes hold through it under the hold margin at FF.
# The route stage repairs slew on global-route parasitics, and on the routed
# top's extracted wires ten pins still came out over 320 ps.
proc eco_slew_violators {file_name} {
  report_check_types -max_slew -violators > $file_name
  set handle [open $file_name]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      fail "unread slew report line: $line"
    }
    lappend pins $pin
  }
  return $pins
}
set slew_swaps 0
set slew_undone 0
set slew_tried {}
set swap_log [open $out/eco_swaps.txt a]
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin_name [eco_slew_violators $out/eco_slew.txt] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped_round 0
  foreach inst_name [dict keys $drivers] {
    set old [get_property [get_cells $inst_name] ref_name]
    set new [eco_faster_cell $old]
    # odb names carry escaped brackets, so the instance is found through the timer
    if {$new eq "" || [dict exists $slew_tried $inst_name,$old] || [[sta::sta_to_db_inst [get_cells $inst_name]] isDoNotTouch]} {
      continue
    }
    dict set slew_tried $inst_name,$old 1
    lassign [eco_guarded_swap $inst_name $new min [expr {max($eco_hold_margin, 0.0)}]] kept hold_before hold_after
    if {!$kept} {
      incr slew_undone
      puts $swap_log [format "slew undone %s %s -> %s, hold %.1f -> %.1f ps" $inst_name $old $new $hold_before $hold_after]
      continue
    }
    incr slew_swaps
    incr swapped_round
    puts $swap_log [format "slew swap %s %s -> %s, hold %.1f -> %.1f ps" $inst_name $old $new $hold_before $hold_after]
  }
  if {!$swapped_round} {
    break
  }
}
close $swap_log
puts "eco: $slew_swaps drivers swapped to a faster flavour for slew, $slew_undone undone for hold;\
  [llength [eco_slew_violators $out/eco_slew.txt]] pins over their slew limit"

# Hold round on the extracted layout, for endpoints under eco_hold_margin ps
# at FF (0 unless a level sets it). repair_timing does not serve here: on a
# routed database it stopped three ways in this OpenROAD (RSZ-0074 with an
# incremental global route, EST-0104 with estimated and extracted parasitics
# mixed, and a segmentation fault in swapMaster's global-route callback). Each
# endpoint under the hold margin at the fast corner instead gets a chain of
# buffers in front of its pin, as many as its slack needs, where its setup
# slack at the slow corner allows them. The delay counted per buffer is an
# estimate for the buffer with a light load; the round's result is extracted
# and reported again below.
if {![info exists eco_hold_buffer]} {
  set eco_hold_buffer BUFx2_ASAP7_75t_R
}
if {[get_lib_cells -quiet */$eco_hold_buffer] eq ""} {
  fail "no library cell $eco_hold_buffer"
}
set hold_step 9.0
set setup_cost 18.0
# Each chain aims at the route stage's hold margin, since the delay counted
# per buffer is an estimate.
set hold_target $eco_hold_margin
if {[info exists hold_margin]} {
  set hold_target [expr {max($eco_hold_margin, $hold_margin)}]
}

# Endpoints and slacks are read out first: a path object does not outlive the
# next search.
set misses {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set plans {}
set skipped 0
foreach miss $misses {
  lassign $miss name slack
  if {[get_ports -quiet $name] ne ""} {
    incr skipped
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / $hold_step))}]
  set setup_slack 1e6
  foreach setup_path [find_timing_paths -path_delay max -scenes slow -to [get_pins $name] -group_path_count 1] {
    set setup_slack [get_property $setup_path slack]
  }
  while {$count > 0 && $count * $setup_cost > $setup_slack} {
    incr count -1
  }
  if {$count == 0} {
    incr skipped
    continue
  }
  lappend plans [list $name $count $slack]
}
puts "eco: [llength $plans] hold endpoints to mend, $skipped left (ports or no setup slack)"

# The buffer round routes the layout again: the router's first pass goes over
# every tile. On the rebuilt slice (14 buffers) an earlier form of this round
# read 801, 789 and 789 markers in its first three passes, almost all of them
# the tree's non-default spacing (see below), and then stopped with DRT-1231
# on two scan input pins of nets that no buffer touched. With the rules taken
# off, the slice's round routed clean in four passes and 15 minutes at 5
# threads. The router is also run again once after DRT-1231, with the wires of
# the nets it names destroyed (see route_eco below). A level that cannot
# afford the round sets eco_hold_buffers to 0; hold endpoints left are
# reported below and stay open.
if {![info exists eco_hold_buffers]} {
  set eco_hold_buffers 1
}
if {[llength $plans] && !$eco_hold_buffers} {
  puts "eco: buffer round off (eco_hold_buffers 0), [llength $plans] hold endpoints left open"
  set plans {}
}

if {![llength $plans]} {
  # Nothing to mend: the routed database is handed on with the swaps alone,
  # its wires as they were read, ahead of extraction, which drops the
  # router's patches.
  check_placement -verbose
  global_connect
  check_supplies
  write_db $out/eco.odb
  report_corners eco $out/eco_slack.txt
  puts "eco: no cell added, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints open"
  exit 0
}

# The fill is put back where it was after the new cells are legalized, so
# that the routed wires keep the cells they were routed against; placed anew,
# decap cells landed under existing M1 wires (749 markers after the router's
# first pass in a trial on the routed slice).
set fill_cells_before {}
foreach inst [[block] getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend fill_cells_before [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Incremental global routing follows every change from here on.
global_route -start_incremental
set index 0
set touched {}
foreach plan $plans {
  lassign $plan name count slack
  for {set i 0} {$i < $count} {incr i} {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict set touched $net 1
    insert_buffer -buffer_cell $eco_hold_buffer -net $net -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
puts "eco: $index hold buffers"

# Only the new cells move: every other instance is locked while the rows are
# legalized.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets that lost a load to a buffer are routed again.
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# the new cells' boxes, by row
set new_boxes {}
foreach inst [[block] getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] $box
  }
}
proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach other $boxes {
    if {$x0 < [$other xMax] && [$other xMin] < $x1 && $y0 < [$other yMax] && [$other yMin] < $y1} {
      return 1
    }
  }
  return 0
}
# A fill cell that a new cell overlaps gives way to one-site filler cells of
# its own flavour on the sites that the new cells leave free; filler cells
# have no metal but the rails.
set restored 0
set split 0
set site_fill_index 0
foreach fill $fill_cells_before {
  lassign $fill name master x y orient
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set row_boxes [expr {[dict exists $new_boxes $y0] ? [dict get $new_boxes $y0] : {}}]
  if {![overlaps_any $x0 $y0 $x1 $y1 $row_boxes]} {
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  odb::dbInst_destroy $inst
  incr split
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  set site_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
  set site_width [$site_master getWidth]
  for {set sx $x0} {$sx + $site_width <= $x1} {incr sx $site_width} {
    if {[overlaps_any $sx $y0 [expr {$sx + $site_width}] $y1 $row_boxes]} {
      continue
    }
    set site_fill [odb::dbInst_create [block] $site_master ECO_FILLER_[incr site_fill_index]]
    $site_fill setOrient $orient
    $site_fill setLocation $sx $y0
    $site_fill setPlacementStatus PLACED
  }
}
puts "eco: [llength $fill_cells_before] fill cells before, $restored put back, $split split into $site_fill_index one-site filler cells"
check_placement -verbose
global_connect
check_supplies
if {![info exists detail_route_end_iter]} {
  set detail_route_end_iter 64
}
# Run again on the routed database, the router reads the tree's non-default
# rules (double spacing on its root and gate nets) against the wires that the
# route stage drew under them: on the slice, 773 of the 789 markers left after
# the second pass of an earlier form of this round were metal spacings, 558 of
# them between clock nets or other nets and the M2 rails, where the route
# stage's own run had ended at 0 and sign-off's deck reads none. The rules are
# taken off for the ECO's routing; the clock wires keep the spacing they were
# drawn with.
set ndr_nets 0
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rules taken off $ndr_nets nets for the ECO's routing"
# DRT-1231 (a pin without an access point) can stop the router on a routed
# database, on nets that no edit touched. Their wires are destroyed and the
# router is run once more; a second stop, or any other error, fails the stage.
proc route_eco {out end_iter} {
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set log $out/eco_route_attempt$attempt.log
    set command [list detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 1 \
      -verbose 1 -droute_end_iter $end_iter]
    if {![catch {tee -file $log $command} error]} {
      return
    }
    if {$attempt == 2 || ![string match *DRT-1231* $error]} {
      fail "detailed routing stopped: $error"
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      fail "DRT-1231 without a pin name in $log"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        fail "DRT-1231 names $pin, which is not in the layout"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "DRT-1231 names $pin, which has no net in the layout"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 on $pin, wire of [$net getName] destroyed, routing again"
    }
  }
}
route_eco $out $detail_route_end_iter
check_antennas
write_db $out/eco.odb

# the round's result, extracted again
read_extracted_apart $out/eco.odb $out/eco_final.spef
report_corners eco $out/eco_slack.txt
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints open"
