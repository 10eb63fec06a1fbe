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
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}
if {![info exists eco_hold_buffer]} {
  set eco_hold_buffer BUFx2_ASAP7_75t_R
}
if {[get_lib_cells -quiet */$eco_hold_buffer] eq ""} {
  fail "no library cell $eco_hold_buffer"
}
set hold_step 9.0
set setup_cost 18.0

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
  set count [expr {int(ceil(($eco_hold_margin - $slack) / $hold_step))}]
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

if {![llength $plans]} {
  # Nothing to mend: the routed database is handed on as it was read, ahead
  # of extraction, which drops the router's patches.
  check_placement -verbose
  global_connect
  check_supplies
  write_db $out/eco.odb
  file copy -force $out/eco_route_slack.txt $out/eco_slack.txt
  puts "eco: no change made, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints open"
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
detailed_route -output_drc $out/eco_drc.rpt -verbose 1 -droute_end_iter $detail_route_end_iter
check_antennas
write_db $out/eco.odb

# the round's result, extracted again
read_extracted_apart $out/eco.odb $out/eco_final.spef
report_corners eco $out/eco_slack.txt
puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints open"
