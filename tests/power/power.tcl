proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# libraries and both levels, the slice netlist bound under each slice instance
# The session runs in OpenSTA alone. Its network keeps each slice instance, so
# a slice's SPEF read under the instance joins the top's on every net through
# a slice port. Under OpenROAD's hierarchical network (link_design -hier) the
# SPEF reader files those nets under the flat net while delay calculation
# looks them up under the module net, so they carried no wire capacitance.
suppress_msg 1212
source $::env(FLOW_DIR)/platform.tcl
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs slow $vt] {
    read_liberty $lib
  }
}
foreach name $project_macros {
  read_liberty [macro_lib $name]
}
foreach file_name [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $file_name]} {
    fail "no file $file_name"
  }
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design fd_top]} {
  fail "fd_top does not link"
}

set checks {gating enables ratios}
if {[info exists ::env(POWER_CHECKS)]} {
  set checks $::env(POWER_CHECKS)
}

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fd_slice"] { get_full_name $cell }]]
if {[llength $slices] != 4} {
  fail "expected 4 slice instances, found [llength $slices]"
}

set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
line "netlists $::env(NETLIST_SOURCE)"
line "top_netlist $::env(TOP_NETLIST)"
line "slice_netlist $::env(SLICE_NETLIST)"
set failures {}

# pins on a pin's net, across the slice boundary
proc net_pins {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} {
    return {}
  }
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc net_driver {pin} {
  foreach other [net_pins $pin] {
    if {[$other is_driver]} {
      return $other
    }
  }
  return ""
}

# A flop counts as gated when its clock pin is reached from a clock gate's
# output through buffers alone.
proc gated {cell} {
  set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pins] != 1} {
    fail "[get_full_name $cell] has [llength $clock_pins] clock pins"
  }
  set pin [lindex $clock_pins 0]
  while {1} {
    set driver [net_driver $pin]
    if {$driver eq "" || [$driver is_top_level_port]} {
      return 0
    }
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

if {"gating" in $checks} {
  set levels [concat top $slices]
  foreach level $levels {
    set count($level) 0
    set gated_count($level) 0
  }
  foreach flop [all_registers -edge_triggered -cells] {
    if {[get_property $flop ref_name] in $project_macros} {
      continue
    }
    set level top
    regexp {^(u_slice\d+)/} [get_full_name $flop] -> level
    incr count($level)
    incr gated_count($level) [gated $flop]
  }

  set count(all) 0
  set gated_count(all) 0
  foreach level $levels {
    incr count(all) $count($level)
    incr gated_count(all) $gated_count($level)
  }
  foreach level [concat $levels all] {
    if {!$count($level)} {
      fail "no flops in $level"
    }
    set pct [expr {100.0 * $gated_count($level) / $count($level)}]
    set verdict [expr {$pct >= 95.0 ? "pass" : "FAIL"}]
    line [format "gated_flops_%s %d of %d, %.2f%% %s" $level $gated_count($level) $count($level) $pct $verdict]
    if {$verdict ne "pass"} {
      lappend failures "gated flops in $level"
    }
  }
}

# Every SRAM is disabled throughout the idle window when its chip, read and
# write enables are never high or unknown in the idle run's dump.
if {"enables" in $checks} {
  set vcd $::env(VCD_DIR)/nets/idle.vcd
  if {![file exists $vcd]} {
    fail "no activity for run idle at $vcd"
  }
  set file [open $vcd]
  set scope {}
  set enables {}
  set macro_scopes {}
  while {[gets $file text] >= 0} {
    set words [regexp -all -inline {\S+} $text]
    switch -- [lindex $words 0] {
      {$scope} {
        lappend scope [lindex $words 2]
      }
      {$upscope} {
        set scope [lrange $scope 0 end-1]
      }
      {$var} {
        if {[lindex $words 4] in {ce_in we_in wen_in ren_in}} {
          dict lappend enables [lindex $words 3] "[join $scope /]/[lindex $words 4]"
          dict set macro_scopes [join $scope /] 1
        }
      }
      {$enddefinitions} {
        break
      }
    }
  }
  set macro_count [llength [get_cells -hierarchical -filter "ref_name =~ fake*"]]
  if {[dict size $macro_scopes] != $macro_count} {
    fail "the idle dump holds enables of [dict size $macro_scopes] SRAMs, the netlists hold $macro_count"
  }
  set high {}
  while {[gets $file text] >= 0} {
    set id [string range $text 1 end]
    if {[string index $text 0] in {1 x X} && [dict exists $enables $id]} {
      lappend high {*}[dict get $enables $id]
    }
  }
  close $file
  set high [lsort -unique $high]
  set verdict [expr {[llength $high] ? "FAIL" : "pass"}]
  line "sram_enables_idle [dict size $enables] enables of $macro_count SRAMs, [llength $high] high or unknown $verdict"
  foreach pin [lrange $high 0 9] {
    line "sram_enable_high $pin"
  }
  if {[llength $high]} {
    lappend failures "SRAM enables in the idle run"
  }
}

# standard-cell power of each run over its window
if {"ratios" in $checks} {
  foreach file_name [list $::env(SLICE_SPEF) $::env(TOP_SPEF)] {
    if {![file exists $file_name]} {
      fail "no file $file_name"
    }
  }
  line "parasitics $::env(TOP_SPEF) $::env(SLICE_SPEF)"
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }

  # every loaded net annotated, those through the slice ports included
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section none
  set bare {}
  set partial {}
  foreach text [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $text -> part]} {
      set section [expr {$part eq "" ? "bare" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $text -> name]} {
      continue
    }
    if {$section eq "partial"} {
      dict set partial $name 1
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "unannotated driver $name is no pin of the design"
    }
    foreach other [net_pins $pin] {
      if {[$other is_load]} {
        dict set bare $name 1
      }
    }
  }
  set port_nets {}
  foreach slice $slices {
    foreach port_pin [get_pins -of_objects [get_cells $slice]] {
      set driver [net_driver $port_pin]
      if {$driver ne ""} {
        dict set port_nets [get_full_name $driver] 1
      }
    }
  }
  set port_nets_bare 0
  foreach name [dict keys $port_nets] {
    if {[dict exists $bare $name] || [dict exists $partial $name]} {
      incr port_nets_bare
    }
  }
  line [format "parasitics_slice_port_nets %d of %d annotated" \
    [expr {[dict size $port_nets] - $port_nets_bare}] [dict size $port_nets]]
  line "parasitics_loaded_drivers [dict size $bare] unannotated, [dict size $partial] partially annotated"
  foreach name [lrange [concat [dict keys $bare] [dict keys $partial]] 0 9] {
    line "parasitics_missing $name"
  }
  if {[dict size $bare] || [dict size $partial]} {
    fail "[expr {[dict size $bare] + [dict size $partial]}] loaded nets lack parasitics, $port_nets_bare of them through the slice ports"
  }

  # constraints as the flow reads them once the clock tree is built
  # The clocks are propagated, so that the clock buffers are costed at the
  # slews of the tree and not at an ideal slew.
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  # Liberty's internal pins (IQN of the flops, IQ of the clock gates) carry
  # no activity of their own
  set pins [llength [get_pins -hierarchical * -filter "direction != internal"]]
  set scene [sta::cmd_scene]
  foreach run {idle two_ports workload} {
    set vcd $::env(VCD_DIR)/$run.vcd
    if {![file exists $vcd]} {
      fail "no activity for run $run at $vcd"
    }
    sta::redirect_string_begin
    read_vcd -scope $::env(VCD_SCOPE) $vcd
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
      fail "read_vcd gave no annotation count for $run"
    }
    set coverage [expr {100.0 * $annotated / $pins}]
    line [format "annotated_pins_%s %d of %d, %.1f%%" $run $annotated $pins $coverage]
    if {$coverage < 95.0} {
      fail "the activity of $run covers [format %.1f $coverage]% of the pins"
    }

    set total [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
    set macro_power 0.0
    foreach inst $macros {
      set macro_power [expr {$macro_power + [lindex [sta::instance_power $inst $scene] 3] * 1e3}]
    }
    set cell_power($run) [expr {$total - $macro_power}]
    line [format "cell_power_mw_%s %.3f" $run $cell_power($run)]
    line [format "macro_power_mw_%s %.3f" $run $macro_power]
  }
  if {$cell_power(workload) <= 0.0} {
    fail "no standard-cell power in the workload run"
  }
  foreach {run limit} {idle 15.0 two_ports 45.0} {
    set pct [expr {100.0 * $cell_power($run) / $cell_power(workload)}]
    set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
    line [format "cell_power_pct_%s %.2f limit %.1f %s" $run $pct $limit $verdict]
    if {$verdict ne "pass"} {
      lappend failures "$run power"
    }
  }
}
close $report

if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "PASS [join $checks {, }]"
