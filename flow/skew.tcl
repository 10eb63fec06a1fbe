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

# The global router keeps a clock net on the clock layers only where it has
# no register on it. A leaf net that spans far is routed on the signal
# layers: on the routed top, the control's register branch of about 70 um
# ran on M2 and M3 and read 83.4 ps of clock slew at TT against 60 ps. Such a
# net's registers are split into groups of 25 um, each behind a buffer at its
# centre, so that the long wire is left with buffers and the tree's dummy
# loads alone and goes to the clock layers. A net is split where a register
# clock pin reads more than 90 ps of slew at SS on the fresh global route: in
# a trial of this stage on the routed top's global route database, that net
# read 135.5 ps there, and the next, which passes at sign-off, 76.6 ps.
set clock_split_slew 90
set clock_split_reach 25
set dbu [[block] getDbUnitsPerMicron]
proc skew_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
set splits {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set worst 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    if {[skew_register_pin $it]} {
      lappend loads $it
      set pin [get_pins [string map {"\\" ""} [[$it getInst] getName]]/CLK]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $clock_split_slew} {
    dict set splits [$net getName] [list $worst $loads]
  }
}
global_route -start_incremental
set split_index 0
set split_log [open $out/skew_clock_split.txt w]
dict for {net_name entry} $splits {
  lassign $entry worst loads
  lassign [[[[block] findNet $net_name] getFirstOutput] getInst] driver
  lassign [$driver getLocation] dx dy
  # groups: the load farthest from the driver and every load within reach
  # of it, until none is left
  set groups 0
  while {[llength $loads]} {
    set far {}
    set far_distance -1
    foreach it $loads {
      lassign [[$it getInst] getLocation] x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $far_distance} {
        set far $it
        set far_distance $d
      }
    }
    lassign [[$far getInst] getLocation] fx fy
    set group {}
    set rest {}
    set sx 0
    set sy 0
    foreach it $loads {
      lassign [[$it getInst] getLocation] x y
      if {abs($x - $fx) + abs($y - $fy) <= $clock_split_reach * $dbu} {
        lappend group [get_pins [string map {"\\" ""} [[$it getInst] getName]]/[[$it getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      } else {
        lappend rest $it
      }
    }
    set loads $rest
    set cx [expr {$sx / double([llength $group]) / $dbu}]
    set cy [expr {$sy / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $clock_trim_buffer -net $net_name -load_pins $group -location [list $cx $cy] \
      -buffer_name clock_split_$split_index -net_name clock_split_$split_index
    puts $split_log [format "%s: %.1f ps at SS, %d loads behind clock_split_%d at (%.1f, %.1f) um" $net_name $worst \
      [llength $group] $split_index $cx $cy]
    incr split_index
    incr groups
  }
}
close $split_log
puts "skew: [dict size $splits] clock nets over $clock_split_slew ps split behind $split_index buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $out/skew_congestion_split.rpt
estimate_parasitics -global_routing
report_corners skew_split $out/skew_split_slack.txt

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
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
  -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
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
#
# Slew is repaired first with the global route stage's margin: on that
# stage's database of the routed top, the fresh route read 53 nets over it
# (worst 285 ps at SS at the crossbar send registers' SE pins, which came out
# at 336 to 349 ps on the extracted wires), left by the repairs and the
# legalization that followed that stage's own slew repair. A trial of this
# repair there put 80 buffers on the 53 nets, leaving one pin over 200 ps.
repair_design -slew_margin $route_slew_margin -cap_margin 10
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
