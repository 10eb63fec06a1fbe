source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/views_common.tcl

# One corner a session. With several loaded, the first corner's arrivals
# stay behind and every view gets its clock-to-output.
set corner $::env(CORNER)
set work $out/work
file mkdir $work
read_layout_for_views $corner $work/model_$corner.sdc

# input clocks and generated clocks
set file [open $work/model_$corner.sdc]
set sdc [read $file]
close $file
set input_clock {}
foreach {line clock ports} [regexp -all -inline -line {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $sdc] {
  foreach port $ports {
    dict set input_clock $port $clock
  }
}
set master {}
foreach {line name clock} [regexp -all -inline -line {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $sdc] {
  dict set master $name $clock
}

# The APB domain's clock is generated on the test clock mux's output, and
# write_timing_model relates no arc to a clock without a port. Its master
# takes its place, with core_clk stopped at the mux as the generated clock
# stopped it. The crossing exceptions go with the generated clock. They bound
# register-to-register paths only, which the view does not hold.
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set pins [$clock sources]
  if {[llength [lmap pin $pins {if {[$pin is_top_level_port]} {continue}; set pin}]] == 0} {
    continue
  }
  if {![dict exists $master $name]} {
    fail "generated clock $name has no master clock in the SDC"
  }
  set others [lmap other [all_clocks] {
    if {[get_name $other] in [list $name [dict get $master $name]]} {continue}
    set other
  }]
  delete_generated_clock $clock
  if {[llength $others]} {
    set_sense -type clock -stop_propagation -clocks $others $pins
  }
  puts "views: generated clock $name replaced by [dict get $master $name] at [lmap pin $pins {get_full_name $pin}]"
  dict for {port port_clock} $input_clock {
    if {$port_clock eq $name} {
      dict set input_clock $port [dict get $master $name]
    }
  }
}
set_propagated_clock [all_clocks]

# Setup and hold at each input are taken with the SDC's derates, since
# write_timing_model sets the derates aside and the level above derates the
# view's delay arcs but not its checks. Without them the slice's checks read
# 16 to 35 ps short of its layout at SS. The measure is write_timing_model's,
# the data delay from the port less the clock latency plus the library
# margin, worst over the registers behind the port.
set margins {}
dict for {name clock} $input_clock {
  set port [get_ports $name]
  set_input_delay 0 -clock $clock $port
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set edge [$end target_clk_edge]
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {($side eq "max" ? $data - $latency : $latency - $data) + [$end margin]}]
        set key [list $name [get_full_name [lindex [[$edge clock] sources] 0]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $side $rf]
        if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
          dict set margins $key $value
        }
      }
    }
  }
}

# Earliest clock-to-output with the SDC's derates, for the early view.
# write_timing_model writes one arc from the latest path, and the level above
# reads it early-derated for hold. On the slice at SS that came out up to
# 37 ps after the earliest arrival.
dict for {name clock} $input_clock {
  unset_input_delay -clock $clock [get_ports $name]
}
set early_derate 1.0
regexp -line {^set_timing_derate -early (\S+)$} $sdc -> early_derate
sta::worst_slack_cmd max
set earliest {}
foreach output [get_ports * -filter "direction == output"] {
  set name [get_full_name $output]
  foreach rf {rise fall} {
    set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator $rf min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set key [list $name [get_full_name [lindex [[sta::find_clock $clock] sources] 0]] $edge $rf]
      if {![dict exists $earliest $key] || $time < [dict get $earliest $key]} {
        dict set earliest $key $time
      }
    }
    $paths finish
  }
}

# write_timing_model reads clock-to-output from the arrivals standing, so
# they are timed afresh without derates first.
unset_timing_derate
sta::worst_slack_cmd max
write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_$corner.raw.lib

# block clock tree paths by side and edge
proc tree_paths {file_name} {
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set paths {}
  set side ""
  foreach line $lines {
    if {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set side ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> rf]} {
    } elseif {$side ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set paths [list $side $rf] $value
    }
  }
  return $paths
}

# Insertion across the hierarchy, without derates, with a block's own clock
# tree paths added at its clock pin. write_timing_model picks the latest sink
# by the block's paths but writes the latency up to the block's pin alone,
# 145 ps for the top's core_clk at SS against 548 ps at its own registers.
set inner {}
foreach name $blocks {
  dict set inner $name [tree_paths $::env(BUILD_DIR)/$name/${name}_$corner.lib]
}
set insertion {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach side {min max} {
    foreach rf {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] ||
          $mark ne [dict get {rise ^ fall v} $rf]} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $rf]) * 1e12}]
        if {[dict exists $inner $master [list $side $rf]]} {
          set time [expr {$time + [dict get $inner $master [list $side $rf]]}]
        }
        set key [list [get_full_name [lindex [[sta::find_clock $clock] sources] 0]] $side $rf]
        if {![dict exists $insertion $key] || ($side eq "max" ? $time > [dict get $insertion $key] :
          $time < [dict get $insertion $key])} {
          dict set insertion $key $time
        }
      }
      $paths finish
    }
  }
}

# derated checks and hierarchy insertion
set file [open $work/${design}_$corner.raw.lib]
set lines [split [read $file] \n]
close $file
set replaced {}
set text {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check edge]} {
    set kind check
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    set kind tree
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set kind ""
  } elseif {[regexp {^\s*timing_sense : negative_unate;} $line] && $kind eq "tree"} {
    fail "clock tree path of negative sense at $pin"
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf] && $kind eq "check"} {
    set table [list $pin $related $edge $side $rf]
    set source margins
    set scale 1e12
  } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> rf] && $kind eq "tree"} {
    set table [list $pin $side $rf]
    set source insertion
    set scale 1.0
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail] && [info exists table]} {
    if {![dict exists [set $source] $table]} {
      fail "model arc $table has no measured value"
    }
    set line $head[format %.5f [expr {[dict get [set $source] $table] * $scale}]]$tail
    dict set replaced $table 1
    unset table
  }
  # the writer leaves the cell's area without its semicolon
  regsub {^(\s*area : [0-9.eE+-]+)\s*$} $line {\1;} line
  lappend text $line
}
foreach source {margins insertion} {
  dict for {key value} [set $source] {
    if {![dict exists $replaced $key]} {
      fail "measured value $key has no arc in the model"
    }
  }
}
set file [open $out/${design}_$corner.lib w]
puts -nonewline $file [join $text \n]
close $file

# Early view. Each clock-to-output table is moved so that, early-derated at
# the port's own load, it gives the earliest arrival.
proc at_load {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set at 0
  while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set early_text {}
set moved {}
set kind ""
foreach line $text {
  if {[regexp {^(\s*library \()(\S+)(\) \{)$} $line -> head name tail]} {
    set line $head${name}_early$tail
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> load]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line -> edge]} {
    set kind output
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set kind ""
  } elseif {$kind eq "output" && [regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> table rf]} {
    set delay [expr {$table eq "cell"}]
    set index {}
  } elseif {$kind eq "output" && $delay && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {$kind eq "output" && $delay && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set key [list $pin $related $edge $rf]
    if {![dict exists $earliest $key]} {
      fail "clock-to-output arc $key has no earliest arrival"
    }
    set values [split [string map {" " ""} $values] ,]
    set shift [expr {[dict get $earliest $key] / $early_derate - [at_load $index $values $load]}]
    set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
    dict set moved $key $shift
    set delay 0
  }
  lappend early_text $line
}
dict for {key value} $earliest {
  if {![dict exists $moved $key]} {
    fail "earliest arrival $key has no clock-to-output arc in the model"
  }
}
file mkdir $out/early
set file [open $out/early/${design}_$corner.lib w]
puts -nonewline $file [join $early_text \n]
close $file
set shifts [dict values $moved]
puts [format "views: %s, clock-to-output moved by %.1f to %.1f ps" $out/early/${design}_$corner.lib \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
puts "views: $out/${design}_$corner.lib, [dict size $margins] check values taken with derates, insertion [dict get $insertion]"
