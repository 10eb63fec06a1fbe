source $::env(FLOW_DIR)/load.tcl

set corners {slow fast}

proc corner_lib_files {corner} {
  global timing_vts macros blocks
  set files {}
  foreach vt $timing_vts {
    lappend files {*}[cell_libs $corner $vt]
  }
  foreach name $macros {
    lappend files [macro_lib $name]
  }
  foreach name $blocks {
    lappend files $::env(BUILD_DIR)/$name/${name}_$corner.lib
  }
  return $files
}

# Both corners are loaded for repair only. Reports and views are written with
# one corner a session, as sign-off reads them.
proc read_corner_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_lib_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# With scan enable free, the scan inputs are timed in function mode too. Their
# setup is left to the shift mode, where it is easy, and only hold is repaired.
# A chain that passes from one clock domain to another would otherwise show
# function-mode setup paths between unrelated clocks.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  if {[llength [all_clocks]] > 1} {
    set_false_path -setup -to [get_pins -hierarchical */SI]
    # a hardened block's scan inputs lead only to its chains' SI pins
    set block_scan {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend block_scan {*}[get_pins -quiet [$inst getName]/scan_in*]
      }
    }
    if {[llength $block_scan]} {
      set_false_path -setup -to $block_scan
    }
  }
}

# clock wires are estimated on M5, whose resistance is far below the
# platform's clock estimate
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

proc load_corners {odb} {
  read_corner_libraries
  read_db $odb
  read_constraints
  check_constrained
  free_scan_enable
  set_clock_wires
}

# the SDC again once the tree is built, so that port budgets count from the
# registers' mean arrival
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints
  free_scan_enable
  set_clock_wires
}

# A copy of a register library whose clock gate arcs have no when condition,
# as sign-off reads them. OpenSTA passes no clock edge through the stock arcs
# of a gate whose SE or ENA is held at 1, and in shift and capture scan_mode
# holds SE of most of the top's gates: 4,041 of its 6,976 registers were left
# without a clock there.
proc clock_gate_view {lib} {
  global out
  set copy $out/[file tail $lib]
  if {[file exists $copy]} {
    return $copy
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {(timing_type : combinational_(?:rise|fall);\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    fail "no clock gate arc with a when condition in $lib"
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Function mode with scenes of the test modes, whose constraints are read
# after function mode's repairs (read_mode_constraints). Function mode is
# named before the corners are defined: a second mode replaces an unnamed
# first one and leaves its scenes without a mode. Every scene exists before
# the first set_layer_rc, which sizes the estimator's tables for the scenes
# defined by then. Each scene reads the clock gates as sign-off does.
proc load_modes {odb modes} {
  global corners
  set_mode func
  define_corners {*}$corners
  set files {}
  foreach corner $corners {
    foreach lib [corner_lib_files $corner] {
      if {[string match *_SEQ_* $lib]} {
        set lib [clock_gate_view $lib]
      }
      read_liberty -corner $corner $lib
      dict lappend files $corner $lib
    }
  }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $files $corner]
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
  read_db $odb
  read_constraints
  # Once a second mode exists, check_setup counts core_clk at the APB
  # registers in function mode too (153 pins), so multiple clocks are left to
  # the tree stage, which loads function mode alone.
  if {![check_setup -verbose -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
    fail "check_setup found unclocked registers, missing port delays, loops or bad generated clocks"
  }
  free_scan_enable
  set_clock_wires
}

# A test mode's constraints, with function mode on the tree. The SDC's
# at_mean_arrival looks up, in the mode being read, every clock that the
# arrivals carry, so function mode's clocks stand there as virtual clocks
# until the SDC has been read. Its guard against replacing an input delay
# that has a reference pin keeps one record a session, while each mode has
# delays of its own: function mode's record is set aside meanwhile.
proc read_mode_constraints {mode} {
  global corners
  set func_clocks [lmap clock [all_clocks] {get_name $clock}]
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
  foreach name $func_clocks {
    create_clock -name $name -period 10000
  }
  set referenced $::clock_arrival::referenced
  set ::clock_arrival::referenced {}
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc -mode $mode $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set ::env(SIGNOFF_MODE) func
  set ::clock_arrival::referenced $referenced
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*not found} $line]} {
      fail "constraint matches nothing in mode $mode: $line"
    }
  }
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      delete_clock $clock
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
}

# The kit has one set of extraction rules, so one extraction serves every
# corner. It is read for each corner, or the fast corner keeps the slow
# corner's annotation.
proc read_extracted {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# The placer fills each gap with the flavour of the cells beside it, so every
# fill cell is taken in every flavour that timing may use.
proc fill_masters {} {
  global fill_cells timing_vts vt_tags
  set masters {}
  foreach vt $timing_vts {
    foreach cell $fill_cells {
      lappend masters [regsub {_R$} $cell _[dict get $vt_tags $vt]]
    }
  }
  return $masters
}

proc scene_slack {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 0.0
  }
  return [get_property $path slack]
}

proc scene_tns {scene side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# setup and hold slack at each loaded corner, one line each
proc report_corners {stage file_name} {
  set file [open $file_name w]
  foreach scene [sta::scenes] {
    # a test mode's scenes have no clocks until its constraints are read
    if {![llength [sta::get_scene_clocks $scene]]} {
      continue
    }
    set name $scene
    set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $stage $name \
      [scene_slack $name max] [scene_tns $name max] [scene_slack $name min] [scene_tns $name min]]
    puts $file $line
    puts $line
  }
  close $file
}

# clock arrival at every register and macro clock pin, midway between early
# and late, by the same measure as the port budgets
proc report_clock_tree {stage file_name} {
  global blocks
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set macro_pins {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set file [open $file_name w]
  foreach scene [sta::scenes] {
    set corner $scene
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s %s registers %d insertion_max %.1f insertion_min %.1f skew %.1f mean %.1f" \
      $stage $corner [llength $times] $high $low [expr {$high - $low}] $mean]
    puts $file $line
    puts $line
    foreach pin $macro_pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival core_clk $corner]} {
        continue
      }
      set arrival [expr {[dict get $arrival core_clk $corner] * 1e12}]
      puts $file [format "%s %s macro %s %.1f" $stage $corner [get_full_name $pin] $arrival]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[lsearch -exact $blocks $master] >= 0} {
        set low [expr {min($low, $arrival + [block_clock $master $corner insertion_min])}]
        set high [expr {max($high, $arrival + [block_clock $master $corner insertion_max])}]
      }
    }
    if {[llength $blocks]} {
      set line [format "%s %s hierarchy insertion_max %.1f insertion_min %.1f skew %.1f" \
        $stage $corner $high $low [expr {$high - $low}]]
      puts $file $line
      puts $line
    }
  }
  close $file
}

# a hardened block's register latency from its own final report
proc block_clock {name corner field} {
  set file_name $::env(BUILD_DIR)/$name/final_clock.txt
  if {![file exists $file_name]} {
    fail "no clock report of block $name at $file_name"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp -line "^final $corner registers .* $field (\\S+)" $text -> value]} {
    fail "no $field at $corner in $file_name"
  }
  return $value
}

proc write_stage {stage} {
  global out
  write_db $out/$stage.odb
}
