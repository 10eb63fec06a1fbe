source $::env(FLOW_DIR)/backend.tcl

# Useful skew on the global route stage's database. A register that fails
# setup at SS because its clock arrives early gets its clock pin moved behind
# one more tree buffer, where the paths that it launches and its own hold
# leave room for the buffer. Function mode alone is loaded: the test modes
# clock these registers from the same tree, and its hold at their scan inputs
# is timed here too, since scan enable is free.
load_corners $::env(IN_DB)
read_constraints_on_tree
setup_placement

# fresh global route without the fill; the legalizer is set up before any
# buffer goes in, since insert_buffer with one load legalizes the buffer at
# once and crashed in the legalizer before it had run
remove_fillers
detailed_placement
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out/skew_congestion.rpt
estimate_parasitics -global_routing
report_corners skew_start $out/skew_start_slack.txt

# worst hold slack at FF at a register's data and scan inputs, in ps
proc skew_hold_slack {inst_name} {
  set worst 1e6
  foreach pin [get_pins -quiet [list $inst_name/D $inst_name/SI]] {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# worst setup slack at SS of the paths that a register launches, in ps
proc skew_launch_slack {inst_name} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -from [get_cells $inst_name]] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# Registers on port paths stay where they are: sign-off holds their clock
# within 5% of the period of the registers' mean arrival, and a trim buffer
# took an ingress ready register to 52.8 ps from it (run record Useful skew
# and the routed top, Sign-off). A move also stays under the latest register
# or SRAM clock arrival of both levels at SS and FF, so that the skew across
# the hierarchy does not grow.
set port_registers {}
foreach inst [concat \
  [all_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [all_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}
report_clock_tree skew_start $out/skew_start_clock.txt
set file [open $out/skew_start_clock.txt]
set text [read $file]
close $file
set hierarchy_high {}
foreach corner {slow fast} {
  if {![regexp -line "^skew_start $corner hierarchy insertion_max (\\S+)" $text -> high]} {
    fail "skew: no hierarchy insertion at $corner in $out/skew_start_clock.txt"
  }
  dict set hierarchy_high $corner $high
}
puts "skew: [dict size $port_registers] registers on port paths kept; latest clock [dict get $hierarchy_high slow] ps at SS, [dict get $hierarchy_high fast] ps at FF"
# latest core_clk arrival at a clock pin by corner, in ps
proc skew_clock_arrival {pin_name corner} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrival core_clk $corner]} {
    return 1e6
  }
  return [expr {[dict get $arrival core_clk $corner] * 1e12}]
}
# trim buffer delay at FF at a light load, in ps
set skew_fast_step 13

# Each round delays the failing registers that have room for one buffer: 22
# ps at SS, the trim buffer's delay at a light load, in the paths that they
# launch, and 13 ps at FF in their own hold.
set skew_step 22
set skew_hold_step 13
set skew_index 0
set skew_log [open $out/skew_moves.txt w]
for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin - 1e-3}]] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set moves {}
  set skipped 0
  foreach end $ends {
    lassign $end pin_name slack
    set inst [get_cells -of_objects [get_pins $pin_name]]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF)} $master] || [get_pins -quiet $inst_name/CLK] eq ""} {
      puts $skew_log [format "round %d %s %.1f ps: not a register" $round $pin_name $slack]
      incr skipped
      continue
    }
    if {[dict exists $port_registers $inst_name]} {
      puts $skew_log [format "round %d %s %.1f ps: on a port path, kept" $round $pin_name $slack]
      incr skipped
      continue
    }
    set late_slow [expr {[skew_clock_arrival $inst_name/CLK slow] + $skew_step}]
    set late_fast [expr {[skew_clock_arrival $inst_name/CLK fast] + $skew_fast_step}]
    if {$late_slow > [dict get $hierarchy_high slow] || $late_fast > [dict get $hierarchy_high fast]} {
      puts $skew_log [format "round %d %s %.1f ps: clock would reach %.1f ps at SS, %.1f ps at FF, kept" $round \
        $pin_name $slack $late_slow $late_fast]
      incr skipped
      continue
    }
    set launch [skew_launch_slack $inst_name]
    set hold [skew_hold_slack $inst_name]
    set kept [expr {$launch - $skew_step < $setup_margin || $hold - $skew_hold_step < $hold_margin}]
    puts $skew_log [format "round %d %s %.1f ps: launches at %.1f ps, hold %.1f ps, %s" $round $pin_name $slack \
      $launch $hold [expr {$kept ? "kept" : "delayed"}]]
    if {$kept} {
      incr skipped
      continue
    }
    set clock_pin [get_pins $inst_name/CLK]
    dict lappend moves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  puts [format "skew: round %d, %d endpoints under %.1f ps at SS, %d registers delayed, %d left" $round \
    [llength $ends] $setup_margin [expr {[llength $ends] - $skipped}] $skipped]
  if {![dict size $moves]} {
    break
  }
  global_route -start_incremental
  dict for {net pins} $moves {
    insert_buffer -buffer_cell $clock_trim_buffer -net $net -load_pins [get_pins $pins] \
      -buffer_name useful_skew_$skew_index -net_name useful_skew_$skew_index
    incr skew_index
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/skew_congestion_$round.rpt
  estimate_parasitics -global_routing
  report_corners skew_round_$round $out/skew_round_${round}_slack.txt
}
close $skew_log
puts "skew: $skew_index buffers inserted"

# Setup and hold are repaired again in function mode, and setup once more
# after legalization, which took a trial of this stage from +5.2 to -6.0 ps
# at SS.
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
for {set pass 0} {$pass < 2} {incr pass} {
  if {$pass} {
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/skew_congestion.rpt
  estimate_parasitics -global_routing
  report_corners skew_repaired_$pass $out/skew_repaired_slack.txt
}

filler_placement [fill_masters]
check_placement -verbose
global_connect
check_supplies
write_db $out/skew.odb
