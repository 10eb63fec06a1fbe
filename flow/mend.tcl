source $::env(FLOW_DIR)/backend.tcl

# Mend: a top-only stage on the ECO stage's routed database, ahead of the
# final stage. It reads the extracted layout, makes three repairs that the
# stages before it leave open on the top, and routes the changes.
#
# 1. Port registers late on the routed wires. The tree stage balances the
#    registers on port paths around their mean on placement parasitics, partly
#    with trim buffers. A trim buffer whose port registers arrive more than
#    mend_port_guard of the port window after the mean at a loaded corner is
#    taken out, and its loads are clocked from the net that fed it, where they
#    all lie within mend_trim_reach um of that net's driver. A trim buffer with
#    a load farther off takes the stronger mend_trim_master instead, because
#    the long net left behind breaks the clock slew limit. Only trim buffers
#    (clock_trim_*) are changed: they were put in as delay, while the tree's
#    own buffers drive its branches.
# 2. Hold at FF, in function mode and in the test modes that the level lists
#    (hold_modes). Every endpoint under mend_hold_target ps gets a buffer at its
#    pin, one at a time, timed again after each, where its setup slack at SS
#    keeps mend_setup_cost ps a buffer. The ECO stage mends only endpoints
#    under zero and counts each buffer from an estimate.
# 3. Routing markers. The wires of the nets named in the ECO stage's last
#    marker report are destroyed, with those of every net that the first two
#    repairs changed, and the router runs up to mend_route_end_iter passes,
#    where the route stage stops after five.
#
# The new wires are extracted and reported at the end.
#
# At the fast corner the slice is read by its early view (flow/views.tcl),
# whose clock-to-output tables give the earliest arrival at each output. The
# view that the other stages read there takes each output's latest path, 10 to
# 15 ps later at FF, so their hold on the slices' outputs reads high. Setup at
# FF, which the fast corner also times, has over 170 ps to spare.
rename corner_lib_files corner_lib_files_latest
proc corner_lib_files {corner} {
  global blocks
  set files [corner_lib_files_latest $corner]
  if {$corner ne "fast"} {
    return $files
  }
  foreach name $blocks {
    set late $::env(BUILD_DIR)/$name/${name}_fast.lib
    set early $::env(BUILD_DIR)/$name/early/${name}_fast.lib
    set at [lsearch -exact $files $late]
    if {$at < 0 || ![file exists $early]} {
      fail "no early view $early in place of $late"
    }
    set files [lreplace $files $at $at $early]
  }
  return $files
}

# The test modes' scenes are loaded too (hold_modes), since their hold at FF
# is mended as well. There the APB domain takes core_clk through the test
# clock mux, so the handshake paths that function mode leaves to the
# crossing's bound are timed, and scan_en is timed in mode shift.
load_modes $::env(IN_DB) $hold_modes
setup_placement

if {![info exists mend_port_guard]} {
  set mend_port_guard 0.8
}
if {![info exists mend_trim_reach]} {
  set mend_trim_reach 25.0
}
if {![info exists mend_trim_master]} {
  set mend_trim_master BUFx12f_ASAP7_75t_SL
}
if {![info exists mend_hold_target]} {
  set mend_hold_target 4.0
}
if {![info exists mend_setup_cost]} {
  set mend_setup_cost 18.0
}
if {![info exists mend_hold_rounds]} {
  set mend_hold_rounds 4
}
if {![info exists mend_route_end_iter]} {
  set mend_route_end_iter 16
}
if {![info exists mend_hold_buffer]} {
  set mend_hold_buffer BUFx2_ASAP7_75t_R
}
if {[get_lib_cells -quiet */$mend_hold_buffer] eq ""} {
  fail "no library cell $mend_hold_buffer"
}

# extracted parasitics at every loaded corner, extracted in a session of its
# own so that this one keeps the router's patches
proc mend_read_extracted {odb spef} {
  exec env IN_DB=$odb SPEF_OUT=$spef openroad -no_init -exit -threads $::env(THREADS) \
    $::env(FLOW_DIR)/extract.tcl > [file rootname $spef].log 2>@1
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
mend_read_extracted $::env(IN_DB) $out/mend_start.spef
read_constraints_on_tree
report_corners mend_start $out/mend_start_slack.txt

# --- 1. port registers ------------------------------------------------------
# registers that start or end a path at a data port, by instance name, the
# hardened blocks and SRAMs aside, as the tree stage counts them
proc mend_port_registers {} {
  set skip [::clock_arrival::macros]
  set found {}
  set paths [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach path $paths {
    dict set found [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
  }
  set paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path $paths {
    dict set found [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
  }
  set registers {}
  foreach name [dict keys $found] {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] in $skip} {
      continue
    }
    if {[get_pins -quiet -of_objects $cell -filter "is_register_clock"] ne ""} {
      lappend registers $name
    }
  }
  return $registers
}

# the arrival of core_clk at every register clock pin, by pin name and corner
# (ps), and the mean of each corner, in function mode's scenes: once the test
# modes' constraints are read, the APB domain's registers also carry core_clk,
# in those modes' scenes only
proc mend_arrivals {} {
  set arrivals {}
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict for {corner value} $corners {
      if {$corner ni $::corners} {
        continue
      }
      dict set arrivals [get_full_name $pin] $corner [expr {$value * 1e12}]
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $value * 1e12}]
      dict incr counts $corner
    }
  }
  set means {}
  dict for {corner sum} $sums {
    dict set means $corner [expr {$sum / [dict get $counts $corner]}]
  }
  return [list $arrivals $means]
}

# the port registers' worst offset from the mean at each corner, one line
proc mend_port_spread {stage registers file} {
  lassign [mend_arrivals] arrivals means
  set line $stage
  dict for {corner mean} $means {
    set late -1e6
    set early 1e6
    set worst ""
    foreach name $registers {
      set pin [get_full_name [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]]
      if {![dict exists $arrivals $pin $corner]} {
        continue
      }
      set offset [expr {[dict get $arrivals $pin $corner] - $mean}]
      if {$offset > $late} {
        set late $offset
        set worst $name
      }
      set early [expr {min($early, $offset)}]
    }
    append line [format " %s mean %.1f latest %+.1f earliest %+.1f (%s)" $corner $mean $late $early $worst]
  }
  puts $file $line
  puts $line
}

set log [open $out/mend.txt w]
set port_registers [mend_port_registers]
puts $log "[llength $port_registers] registers on port paths"
mend_port_spread "port registers before" $port_registers $log
set port_window [expr {0.05 * $clock_period}]
set port_allowed [expr {$mend_port_guard * $port_window}]
lassign [mend_arrivals] arrivals means
set trims {}
foreach name $port_registers {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
  dict for {corner mean} $means {
    if {![dict exists $arrivals [get_full_name $pin] $corner]} {
      continue
    }
    set offset [expr {[dict get $arrivals [get_full_name $pin] $corner] - $mean}]
    if {$offset <= $port_allowed} {
      continue
    }
    set driver [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
    set driver_name [string map {"\\" ""} [$driver getName]]
    if {[string match clock_trim_* $driver_name] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      dict set trims $driver_name 1
    } else {
      puts $log [format "late %s %+.1f ps at %s below %s, not a trim buffer: kept" $name $offset $corner $driver_name]
    }
  }
}

# Every cell in the layout is locked, so that only new and resized cells
# move when the rows are legalized. Room for a cell is made by taking out the
# fill cells within 3 um and two rows of a new buffer's endpoint, or 10 um
# and four rows of a resized cell;
# the gaps left are filled again at the end with filler cells, which have no
# metal but the rails (decap cells placed anew had landed under routed M1
# wires, flow/eco.tcl).
set dbu [[block] getDbUnitsPerMicron]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
# fill cells by row: name, left and right edge
set fill_rows {}
foreach inst [[block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
  }
}
set freed 0
proc mend_free_fill {inst {reach 3} {rows 2}} {
  global dbu row_height freed fill_rows
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach * $dbu}]
  set x1 [expr {[$box xMax] + $reach * $dbu}]
  for {set row -$rows} {$row <= $rows} {incr row} {
    set y [expr {[$box yMin] + $row * $row_height}]
    if {![dict exists $fill_rows $y]} {
      continue
    }
    set kept {}
    foreach fill [dict get $fill_rows $y] {
      lassign $fill name left right
      if {$right > $x0 && $left < $x1} {
        odb::dbInst_destroy [[block] findInst $name]
        incr freed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_rows $y $kept
  }
}

# Incremental global routing follows every change from here on.
global_route -start_incremental
set touched {}
set removed 0
set resized 0
# The nets that change are kept by their names in the database, which
# escape the brackets that the timer's names leave bare.
foreach name [dict keys $trims] {
  set inst [[block] findInst $name]
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  lassign [[[[sta::sta_to_db_net $in_net] getFirstOutput] getInst] getLocation] dx dy
  set reach 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    set reach [expr {max($reach, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
  }
  dict set touched [[sta::sta_to_db_net $in_net] getName] 1
  if {$reach > $mend_trim_reach} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$mend_trim_master] 0]
    $inst setPlacementStatus PLACED
    # a wider window than a new buffer's: with 3 um and two rows, four of
    # the nine resized trim buffers found no legal site
    mend_free_fill $inst 10 4
    dict set touched [[sta::sta_to_db_net $out_net] getName] 1
    incr resized
    puts $log [format "trim buffer %s: %d loads up to %.1f um from the driver of %s, now %s" $name \
      [llength $loads] $reach [get_full_name $in_net] $mend_trim_master]
    continue
  }
  foreach load $loads {
    disconnect_pin [get_full_name $out_net] [get_full_name $load]
    connect_pin [get_full_name $in_net] [get_full_name $load]
  }
  delete_instance $name
  delete_net [get_full_name $out_net]
  incr removed
  puts $log [format "trim buffer %s taken out, %d loads up to %.1f um from the driver of %s, clocked from it" \
    $name [llength $loads] $reach [get_full_name $in_net]]
}
puts "mend: $removed trim buffers taken out, $resized resized to $mend_trim_master"
# the legalizer is set up before the first hold buffer, since insert_buffer
# places a buffer with one load at once (skew.tcl)
detailed_placement
mend_port_spread "port registers after, changed nets without wires" $port_registers $log

# --- 2. hold ----------------------------------------------------------------
# the test modes' constraints, with function mode on the tree
foreach mode $hold_modes {
  read_mode_constraints $mode
}
set hold_scenes [concat fast [lmap mode $hold_modes {format %s_fast $mode}]]
set counts {}
foreach limit {0 2 4 6 8} {
  set names [lmap path [find_timing_paths -path_delay min -scenes $hold_scenes -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit] {get_full_name [get_property $path endpoint]}]
  lappend counts [format "%d under %d ps" [llength [lsort -unique $names]] $limit]
}
puts $log "hold endpoints at FF before the buffers: [join $counts {, }]"
set hold_index 0
for {set round 0} {$round < $mend_hold_rounds} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes $hold_scenes -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$mend_hold_target - 1e-3}]] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
    }
  }
  set added 0
  dict for {name slack} $misses {
    if {[get_ports -quiet $name] ne ""} {
      puts $log [format "hold round %d %s %.1f ps: a port, left" $round $name $slack]
      continue
    }
    set setup_slack 1e6
    foreach path [find_timing_paths -path_delay max -scenes slow -to [get_pins $name] -group_path_count 1] {
      set setup_slack [get_property $path slack]
    }
    if {$setup_slack < $mend_setup_cost + $setup_margin} {
      puts $log [format "hold round %d %s %.1f ps: setup %.1f ps, left" $round $name $slack $setup_slack]
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    dict set touched [[sta::sta_to_db_net $net] getName] 1
    mend_free_fill [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell $mend_hold_buffer -net [get_full_name $net] -load_pins $pin \
      -buffer_name mend_hold_$hold_index -net_name mend_hold_net_$hold_index
    # the buffer as the timer now sees it: the driver of the endpoint's net
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]]
    dict set touched [[[$buffer findITerm Y] getNet] getName] 1
    puts $log [format "hold round %d %s %.1f ps, setup %.1f ps: buffer %s" $round $name $slack \
      $setup_slack [$buffer getName]]
    incr hold_index
    incr added
  }
  puts [format "mend: hold round %d, %d endpoints under %.1f ps at FF, %d buffers" $round [dict size $misses] \
    $mend_hold_target $added]
  if {!$added} {
    break
  }
}
puts $log [format "hold: %d buffers, worst hold %.1f ps at FF with the new nets unrouted" $hold_index \
  [tcl::mathfunc::min {*}[lmap scene $hold_scenes {scene_slack $scene min}]]]

detailed_placement
foreach name $locked {
  set inst [[block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set fillers {}
foreach master [fill_masters] {
  if {[string match FILLER* $master]} {
    lappend fillers $master
  }
}
filler_placement $fillers
check_placement -verbose
puts $log "fill: $freed fill cells taken out beside the new buffers, the gaps filled with filler cells"

# --- 3. routing -------------------------------------------------------------
set marker_nets {}
set report $out/eco_drc.rpt
if {![file exists $report]} {
  fail "no marker report of the ECO stage at $report"
}
set file [open $report]
set text [read $file]
close $file
foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      dict set marker_nets $name 1
    }
  }
}
puts $log "markers: [regexp -all {violation type} $text] in the ECO stage's report, [dict size $marker_nets] signal nets"
foreach name [concat [dict keys $touched] [dict keys $marker_nets]] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/mend_congestion.rpt
global_connect
check_supplies

# as in the ECO stage, the tree's non-default rules are taken off for the
# router's run on a routed database
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# DRT-1231 (a pin without an access point) can stop the router on a routed
# database: the named pins' wires are destroyed and it runs once more.
for {set attempt 1} {1} {incr attempt} {
  set route_log $out/mend_route_attempt$attempt.log
  if {![catch {tee -file $route_log [list detailed_route -output_drc $out/mend_drc.rpt -verbose 1 \
    -droute_end_iter $mend_route_end_iter]} error]} {
    break
  }
  if {$attempt == 2 || ![string match *DRT-1231* $error]} {
    fail "detailed routing stopped: $error"
  }
  set file [open $route_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $pins]} {
    fail "DRT-1231 without a pin name in $route_log"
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
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    puts $log "DRT-1231 on $pin, its net's wire destroyed"
  }
}
check_antennas
write_db $out/mend.odb

# the result, extracted again
mend_read_extracted $out/mend.odb $out/mend.spef
report_corners mend $out/mend_slack.txt
mend_port_spread "port registers after, extracted" $port_registers $log
close $log
puts "mend: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints open"
