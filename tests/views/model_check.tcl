# The views are compared as the level above reads them. The SDC's derates
# scale their delay arcs and leave their checks as written.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/views_common.tcl

set corner $::env(CORNER)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
set report [open $::env(REPORT) w]

proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc verdict {failures} {
  global report
  if {[llength $failures]} {
    line "model check $::env(LEVEL) $::env(CORNER): FAIL [join $failures {; }]"
    close $report
    exit 1
  }
}

# Liberty as write_timing_model writes it
proc read_view {file_name} {
  if {![file exists $file_name]} {
    verdict [list "no view $file_name"]
  }
  set known {
    comment delay_model simulation leakage_power_unit current_unit pulling_resistance_unit time_unit voltage_unit
    input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall
    slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
    slew_upper_threshold_pct_fall slew_derate_from_library nom_process nom_temperature nom_voltage variable_1
    base_type data_type bit_width bit_from bit_to area is_macro_cell bus_type direction capacitance clock
    related_pin timing_type timing_sense
  }
  set view [dict create pins {} arcs {}]
  set stack {}
  set number 0
  set file [open $file_name]
  while {[gets $file text] >= 0} {
    incr number
    if {[regexp {^\s*$} $text]} {
      continue
    }
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $text -> group name]} {
      lappend stack [list $group $name]
      switch $group {
        pin {
          set pin $name
          dict set view pins $pin {}
        }
        timing {
          set arc [dict create pin $pin]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          set table $group
          set index {}
        }
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $text]} {
      if {![llength $stack]} {
        verdict [list "unparsed line $number of $file_name: $text"]
      }
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        dict lappend view arcs $arc
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $text -> attribute value]} {
      if {$attribute ni $known} {
        verdict [list "unknown attribute $attribute at line $number of $file_name"]
      }
      set group [lindex $stack end 0]
      if {$group eq "pin" && $attribute in {direction capacitance clock}} {
        dict set view pins $pin $attribute $value
      } elseif {$group eq "timing"} {
        dict set arc $attribute $value
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $text -> attribute value]} {
      set group [lindex $stack end 0]
      switch $attribute {
        index_1 {
          set index [split [string map {" " "" \" ""} $value] ,]
        }
        values {
          if {$group ni {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
            verdict [list "values outside a table at line $number of $file_name"]
          }
          dict set arc $table [list $index [split [string map {" " "" \" ""} $value] ,]]
        }
        capacitive_load_unit - library_features {
        }
        default {
          verdict [list "unknown attribute $attribute at line $number of $file_name"]
        }
      }
      continue
    }
    verdict [list "unparsed line $number of $file_name: $text"]
  }
  close $file
  if {[llength $stack]} {
    verdict [list "$file_name ends inside [lindex $stack end 0]"]
  }
  return $view
}

# table at one load
proc at_load {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $load > [lindex $index $at+1]} {
    incr at
  }
  set x0 [lindex $index $at]
  set x1 [lindex $index $at+1]
  set y0 [lindex $values $at]
  set y1 [lindex $values $at+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# arcs by class, pin, related pin, edge and transition
proc view_arcs {view derate output_side} {
  upvar failures failures
  set arcs {}
  set pins [dict get $view pins]
  set output_class [expr {$output_side eq "late" ? "clock_to_output" : "clock_to_output_early"}]
  foreach arc [dict get $view arcs] {
    set pin [dict get $arc pin]
    set type [expr {[dict exists $arc timing_type] ? [dict get $arc timing_type] : "combinational"}]
    set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
    set load [expr {[dict exists $pins $pin capacitance] ? [dict get $pins $pin capacitance] : 0.0}]
    switch -regexp -matchvar match $type {
      {^(setup|hold)_(rising|falling)$} {
        lassign $match - check edge
        foreach rf {rise fall} {
          if {[dict exists $arc ${rf}_constraint]} {
            dict set arcs [list $check $pin $related [dict get {rising rise falling fall} $edge] $rf] \
              [lindex [dict get $arc ${rf}_constraint] 1 0]
          }
        }
      }
      {^(rising|falling)_edge$} {
        lassign $match - edge
        foreach rf {rise fall} {
          if {[dict exists $arc cell_$rf]} {
            dict set arcs [list $output_class $pin $related [dict get {rising rise falling fall} $edge] $rf] \
              [expr {[at_load [dict get $arc cell_$rf] $load] * [dict get $derate $output_side]}]
          }
        }
      }
      {^(min|max)_clock_tree_path$} {
        lassign $match - side
        foreach rf {rise fall} {
          if {[dict exists $arc cell_$rf]} {
            set scale [dict get $derate [expr {$side eq "min" ? "early" : "late"}]]
            dict set arcs [list insertion_$side $pin "" "" $rf] [expr {[lindex [dict get $arc cell_$rf] 1 0] * $scale}]
          }
        }
      }
      {^combinational$} {
        foreach rf {rise fall} {
          if {[dict exists $arc cell_$rf]} {
            dict set arcs [list combinational $pin $related "" $rf] \
              [expr {[at_load [dict get $arc cell_$rf] $load] * [dict get $derate late]}]
          }
        }
      }
      default {
        lappend failures "arc of type $type at pin $pin is not compared"
      }
    }
  }
  return $arcs
}

set failures {}
if {[catch {
  set view [read_view $::env(MODEL_LIB)]

  # layout under the views' SDC
  file mkdir [file dirname $::env(REPORT)]/work
  set sdc_file [file dirname $::env(REPORT)]/work/[file rootname [file tail $::env(REPORT)]].sdc
  read_layout_for_views $corner $sdc_file
  set file [open $sdc_file]
  set sdc [read $file]
  close $file

  set derate {early 1.0 late 1.0}
  foreach {text side value} [regexp -all -inline -line {^set_timing_derate -(early|late) (\S+)$} $sdc] {
    dict set derate $side $value
  }
  line "model check $::env(LEVEL) $corner: view $::env(MODEL_LIB), tolerance $tolerance ps,\
    delay arcs scaled by the SDC's derates [dict get $derate early] and [dict get $derate late]"

  # clock ports, a generated clock's by its master
  set clock_port {}
  foreach clock [all_clocks] {
    set source [lindex [$clock sources] 0]
    if {[$source is_top_level_port]} {
      dict set clock_port [get_name $clock] [get_full_name $source]
    }
  }
  set master {}
  foreach {text name clock} [regexp -all -inline -line {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $sdc] {
    dict set clock_port $name [dict get $clock_port $clock]
    dict set master $name $clock
  }

  # An input that the SDC relates to a generated clock is timed from the
  # master's edge, as the level above drives it. Against the generated clock
  # its arrival would carry that clock's source latency too.
  set sdc_clock {}
  set input_clock {}
  foreach {text clock ports} [regexp -all -inline -line {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $sdc] {
    foreach port $ports {
      dict set sdc_clock $port $clock
      dict set input_clock $port [expr {[dict exists $master $clock] ? [dict get $master $clock] : $clock}]
    }
  }

  # pins
  set layout_pins {}
  foreach port [get_ports *] {
    dict set layout_pins [get_full_name $port] [get_property $port direction]
  }
  set view_pins [dict get $view pins]
  foreach name [lsort -dictionary [dict keys $layout_pins]] {
    if {![dict exists $view_pins $name]} {
      lappend failures "pin $name of the layout is not in the view"
    } elseif {[dict get $layout_pins $name] in {input output} &&
      [dict get $view_pins $name direction] ne [dict get $layout_pins $name]} {
      lappend failures "pin $name is [dict get $view_pins $name direction] in the view and [dict get $layout_pins $name] in the layout"
    }
  }
  foreach name [lsort -dictionary [dict keys $view_pins]] {
    if {![dict exists $layout_pins $name]} {
      lappend failures "pin $name of the view is not in the layout"
    }
  }

  # early view the same but for clock-to-output
  set modelled [view_arcs $view $derate late]
  set early_view [read_view $::env(EARLY_LIB)]
  if {[dict get $early_view pins] ne [dict get $view pins]} {
    lappend failures "the early view's pins differ from the view's"
  }
  set early_arcs [view_arcs $early_view $derate early]
  foreach key [lsort -unique [concat [dict keys $modelled] [dict keys $early_arcs]]] {
    if {[lindex $key 0] in {clock_to_output clock_to_output_early}} {
      continue
    }
    if {![dict exists $modelled $key] || ![dict exists $early_arcs $key] ||
      abs([dict get $modelled $key] - [dict get $early_arcs $key]) > 0.001} {
      lappend failures "arc $key of the early view differs from the view's"
    }
  }
  set early_out {}
  dict for {key value} $modelled {
    if {[lindex $key 0] eq "clock_to_output"} {
      dict set early_out [lrange $key 1 end] [expr {$value / [dict get $derate late] * [dict get $derate early]}]
    }
  }
  dict for {key value} $early_arcs {
    if {[lindex $key 0] eq "clock_to_output_early"} {
      dict set modelled $key $value
    }
  }

  # layout arcs at the inputs
  set timed {}
  proc keep {key value} {
    upvar timed timed
    if {![dict exists $timed $key] || $value > [dict get $timed $key]} {
      dict set timed $key $value
    }
  }
  foreach name [lsort -dictionary [dict keys $input_clock]] {
    set port [get_ports $name]
    if {[dict get $sdc_clock $name] ne [dict get $input_clock $name]} {
      unset_input_delay -clock [dict get $sdc_clock $name] $port
    }
    set_input_delay 0 -clock [dict get $input_clock $name] $port
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
          if {[$end is_check]} {
            set edge [$end target_clk_edge]
            set clock [get_name [$edge clock]]
            set offset [expr {[$end target_clk_delay] - [$end data_arrival_time]}]
            set value [expr {($side eq "max" ? -$offset : $offset) + [$end margin]}]
            keep [list [expr {$side eq "max" ? "setup" : "hold"}] $name [dict get $clock_port $clock] \
              [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $rf] [expr {$value * 1e12}]
          } elseif {[$end is_output_delay] && $side eq "max"} {
            set output [get_full_name [$end pin]]
            keep [list combinational $output $name "" [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]] \
              [expr {[$end data_arrival_time] * 1e12}]
          }
        }
      }
    }
  }
  # clock-to-output from registers alone
  dict for {name clock} $input_clock {
    unset_input_delay -clock $clock [get_ports $name]
  }
  sta::worst_slack_cmd max
  foreach output [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $output]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] || ![dict exists $clock_port $clock]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          set related [dict get $clock_port $clock]
          if {$side eq "max"} {
            keep [list clock_to_output $name $related $edge $rf] $value
          } else {
            set key [list clock_to_output_early $name $related $edge $rf]
            if {![dict exists $timed $key] || $value < [dict get $timed $key]} {
              dict set timed $key $value
            }
          }
        }
        $paths finish
      }
    }
  }

  # insertion, with a block's own clock tree paths at its pin
  set inner {}
  foreach name $blocks {
    foreach arc [dict get [read_view $::env(BUILD_DIR)/$name/${name}_$corner.lib] arcs] {
      if {[dict exists $arc timing_type] && [regexp {^(min|max)_clock_tree_path$} [dict get $arc timing_type] -> side]} {
        foreach rf {rise fall} {
          if {[dict exists $arc cell_$rf]} {
            dict set inner $name [list $side $rf] [expr {[lindex [dict get $arc cell_$rf] 1 0] *
              [dict get $derate [expr {$side eq "min" ? "early" : "late"}]]}]
          }
        }
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    foreach side {min max} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator [expr {$rf eq "rise" ? "rise" : "fall"}] $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
            continue
          }
          if {![dict exists $clock_port $clock] || $mark ne [expr {$rf eq "rise" ? "^" : "v"}]} {
            continue
          }
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $rf]) * 1e12}]
          if {[dict exists $inner $master [list $side $rf]]} {
            set time [expr {$time + [dict get $inner $master [list $side $rf]]}]
          }
          set key [list insertion_$side [dict get $clock_port $clock] "" "" $rf]
          if {$side eq "max"} {
            keep $key $time
          } elseif {![dict exists $timed $key] || $time < [dict get $timed $key]} {
            dict set timed $key $time
          }
        }
        $paths finish
      }
    }
  }

  # worst difference by pin and by class
  set by_pin {}
  set by_class {}
  foreach key [lsort -unique [concat [dict keys $modelled] [dict keys $timed]]] {
    lassign $key class pin
    if {![dict exists $timed $key]} {
      lappend failures "arc $key is in the view only"
      continue
    }
    if {![dict exists $modelled $key]} {
      lappend failures "arc $key is missing from the view"
      continue
    }
    set difference [expr {[dict get $modelled $key] - [dict get $timed $key]}]
    foreach {table name} [list by_pin [list $pin $class] by_class $class] {
      if {![dict exists [set $table] $name] || abs($difference) > abs([lindex [dict get [set $table] $name] 0])} {
        dict set $table $name [list $difference $key [dict get $modelled $key] [dict get $timed $key]]
      }
    }
  }
  foreach name [lsort -dictionary -index 0 [dict keys $by_pin]] {
    lassign [dict get $by_pin $name] difference key model layout
    line [format "pin %-24s %-16s worst %+8.2f ps  view %9.2f  layout %9.2f  %s" [lindex $name 0] [lindex $name 1] \
      $difference $model $layout [lrange $key 2 end]]
  }
  foreach class {setup hold clock_to_output clock_to_output_early combinational insertion_min insertion_max} {
    if {![dict exists $by_class $class]} {
      line [format "class %-16s no arcs" $class]
      continue
    }
    lassign [dict get $by_class $class] difference key model layout
    set count [llength [lmap one [dict keys $modelled] {if {[lindex $one 0] ne $class} {continue}; set one}]]
    line [format "class %-16s %5d arcs  worst %+8.2f ps at %s" $class $count $difference [lrange $key 1 end]]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %+.2f ps" $class [lrange $key 1 end] $difference]
    }
  }

  # late view alone for hold
  set gap ""
  dict for {key value} $early_out {
    set timed_key [concat clock_to_output_early $key]
    if {[dict exists $timed $timed_key]} {
      set difference [expr {$value - [dict get $timed $timed_key]}]
      if {$gap eq "" || $difference > [lindex $gap 0]} {
        set gap [list $difference $key]
      }
    }
  }
  if {$gap ne ""} {
    line [format "late view alone for hold: its clock-to-output early-derated reads up to %+.2f ps after the layout's earliest arrival (%s)" \
      {*}$gap]
  }
} message]} {
  lappend failures "tool error: $message"
}
if {[llength $failures] > 20} {
  set failures [concat [lrange $failures 0 19] [list "and [expr {[llength $failures] - 20}] more"]]
}
verdict $failures
line "model check $::env(LEVEL) $corner: PASS, every arc of the views within $tolerance ps of the layout"
close $report
