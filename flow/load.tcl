source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc read_physical {} {
  global tech_lef timing_vts macros blocks
  read_lef $tech_lef
  foreach vt $timing_vts {
    read_lef [cell_lef $vt]
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach name $blocks {
    read_lef $::env(BUILD_DIR)/$name/$name.lef
  }
}

proc read_libraries {{corner slow}} {
  global timing_vts macros blocks
  foreach vt $timing_vts {
    foreach lib [cell_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach name $macros {
    read_liberty [macro_lib $name]
  }
  foreach name $blocks {
    read_liberty $::env(BUILD_DIR)/$name/${name}_$corner.lib
  }
}

proc read_constraints {} {
  global platform_dir
  set ::env(SIGNOFF_MODE) func
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-\d+\].*not found} $line]} {
      fail "constraint matches nothing: $line"
    }
  }
  source $platform_dir/setRC.tcl
  # the platform leaves M8 and M9 without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  check_constrained

  # scan_en stays free in the flow so that repair buffers its net, which case
  # analysis would hide. Its paths are timed in mode shift at sign-off.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc block {} {
  return [ord::get_db_block]
}

# macros and blocks inside the core, on the grid, apart
proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not placed and fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
  }
  puts "macro check: [llength $placed] macros legal"
}

# every supply pin on a net
proc check_supplies {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  puts "supply check: every supply pin is connected"
}

# every endpoint timed, every register clocked
# Scan inputs are timed in shift mode only, and until the chains are stitched
# scan_out is driven by ties and has no path, so these may stay unconstrained.
proc check_constrained {} {
  if {![check_setup -verbose -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
    fail "check_setup found unclocked registers, missing port delays, loops or bad generated clocks"
  }
  set stitched 1
  foreach inst [[block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq [[$inst findITerm QN] getNet]} {
      set stitched 0
      break
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set open {}
  foreach line [split $messages \n] {
    if {![regexp {^  (\S+)$} $line -> endpoint] || [string match */SI $endpoint]} {
      continue
    }
    if {$stitched || ![string match scan_out* $endpoint]} {
      lappend open $endpoint
    }
  }
  if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints, first [lindex $open 0]"
  }
  puts "constraint check: check_setup is clean"
}

proc setup_placement {} {
  global dont_use_cells signal_layers clock_layers
  set_dont_use [concat $dont_use_cells {SDF* ICG* DFFASRHQN*}]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # cell_padding: {master pattern, sites each side} pairs of the level
  if {[info exists ::cell_padding]} {
    foreach {pattern sites} $::cell_padding {
      set names {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          if {[string match $pattern [$master getName]]} {
            lappend names [$master getName]
          }
        }
      }
      if {![llength $names]} {
        fail "cell_padding: no master matches $pattern"
      }
      set_placement_padding -masters $names -left $sites -right $sites
    }
  }
}

# instance boxes for the layout picture
proc write_boxes {file_name} {
  set dbu [[block] getDbUnitsPerMicron]
  set file [open $file_name w]
  set die [[block] getDieArea]
  puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $file
}
