proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

set corner [env_value CORNER]
set mode [env_value MODE]
set out [env_value OUT_DIR]
file mkdir $out
set slice_netlist [need_file [env_value SLICE_NETLIST]]
set top_netlist [need_file [env_value TOP_NETLIST]]
set top_spef [need_file [env_value TOP_SPEF]]
set slice_spef [need_file [env_value SLICE_SPEF]]
set sdc_files [lmap path [env_value SDC_FILES] { need_file $path }]
puts "flat timing: mode $mode, corner $corner"

# libraries
suppress_msg 1212
source flow/platform.tcl

# OpenSTA passes no rising edge through an ICG whose ENA or SE is tied high
# while its clock arc carries a when condition, which leaves the registers
# behind it untimed. The sequential libraries are therefore read from a copy
# without that condition on the clock arcs.
set liberty_dir [file join $out liberty]
file mkdir $liberty_dir
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $corner $vt] {
    if {$lib eq [seq_lib $corner $vt]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set pattern {(timing_type : combinational_\w+;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
      if {![regsub -all $pattern $text {\1} text]} {
        fail "no ICG clock arc with a when condition in $lib"
      }
      set lib [file join $liberty_dir [file tail $lib]]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}
foreach name $project_macros {
  read_liberty [macro_lib $name]
}

# both levels, linked flat
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design fd_top]} {
  fail "fd_top does not link"
}
set slices [get_cells -filter "ref_name == fd_slice"]
if {[llength $slices] != 4} {
  fail "fd_top holds [llength $slices] instances of fd_slice, not 4"
}
set slice_cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_*" [get_full_name [lindex $slices 0]]/*]
if {![llength $slice_cells]} {
  fail "[get_full_name [lindex $slices 0]] holds no cells, so the slice netlist was not linked into the top"
}

# parasitics of each level
# Each SPEF is read exactly once. A second read of the slice's with -path adds
# its capacitance to the first, and a second read of the top's leaves some
# nets without parasitics.
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# constraints of the top
# The top's SDC counts its port budgets from at_mean_arrival, the mean over
# the registers in the session. Linked flat, that mean would take in the
# slices' registers and the macros' clock pins and lie about 24 ps (FF) and
# 12 ps (SS) ahead of the top's own registers, and every port budget would move
# by as much. all_registers therefore lists the top's own registers only while
# the SDC is read, as in the top's own timing.
set slice_names [lmap slice $slices { get_full_name $slice }]
proc is_top_register {pin} {
  set name [get_full_name $pin]
  foreach slice $::slice_names {
    if {[string match $slice/* $name]} {
      return 0
    }
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] ni $::project_macros}]
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap pin [::sta::all_registers_flat {*}$args] {
    if {![::is_top_register $pin]} {
      continue
    }
    set pin
  }
}
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [env_value CLOCK_TREE]
foreach sdc $sdc_files {
  read_sdc $sdc
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# reference pins of the port budgets
set budget_clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts "port budgets on $clock count from $pin"
  if {![is_top_register [get_pins $pin]]} {
    fail "the port budgets on $clock count from $pin, which is no register of the top"
  }
  lappend budget_clocks $clock
}
if {$::clock_tree_built && "core_clk" ni $budget_clocks} {
  fail "the port budgets on core_clk have no reference pin, although the clock tree is built"
}

# The top's SDC derates only the macros of the top. The slice's bank macro has
# a typical view only as well, so it gets the same 10% here.
foreach name $project_macros {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$name]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$name]
}

# every loaded net annotated
set log [file join $out annotation.txt]
report_parasitic_annotation -report_unannotated > $log
set unannotated 0
set file [open $log]
foreach line [split [read $file] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "unannotated loaded net [get_full_name $net]"
  }
}
close $file
if {$unannotated} {
  fail "$unannotated loaded nets carry no parasitics"
}

# every register clocked
set log [file join $out check_setup.txt]
check_setup -verbose -no_clock -loops -generated_clocks > $log
if {[file size $log]} {
  puts [exec head -20 $log]
  fail "check_setup reports unclocked registers, loops or bad generated clocks, see $log"
}

# slack
set report [file join $out summary.txt]
set file [open $report w]
set failed 0
foreach {side kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    close $file
    fail "no $kind paths were found"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $kind $worst $total]
  puts $file $line
  puts $line
  if {$worst < 0} {
    set failed 1
    puts "FAIL $mode $corner $kind slack is negative"
  }
  report_checks -path_delay $side -group_path_count 20 -format end > [file join $out ${kind}_ends.txt]
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > [file join $out ${kind}_path.txt]
}
close $file

# clock arrival at every register and macro clock pin, midway between early
# and late so that the derates cancel. all_registers lists a register under
# every clock of its fan-in, case analysis aside: behind the test clock mux
# the APB domain's registers come under core_clk too in function mode, where
# only apb_clk reaches them. A register counts under the clocks that the
# timer propagates to its clock pin in this mode.
proc pin_has_clock {pin name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $name} {
      return 1
    }
  }
  return 0
}
# the SRAM macros' clock pins come under all_registers too; they are counted
# once, as macros, below
proc is_macro_pin {pin} {
  return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}
set left_out 0
set no_clock {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
      if {[is_macro_pin $pin]} {
        continue
      }
      if {![pin_has_clock $pin $name]} {
        incr left_out
        if {![llength [get_property $pin clocks]]} {
          dict set no_clock [get_full_name $pin] 1
        }
        continue
      }
      lappend sinks($name) [list $pin $edge register]
    }
  }
}
puts "$left_out register clock pins left out under a clock that does not reach them in mode $mode"
set unreached [dict size $no_clock]
foreach name [dict keys $no_clock] {
  puts "no clock reaches $name in mode $mode"
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      incr unreached
      puts "no clock at [get_full_name $pin]"
    }
    foreach clock $clocks {
      lappend sinks([get_name $clock]) [list $pin rise macro]
    }
  }
}

set port_registers {}
set write_arrivals [expr {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS) ne ""}]
if {$write_arrivals && !$::clock_tree_built} {
  puts "no clock tree, so no clock arrivals are written"
  set write_arrivals 0
}
if {$write_arrivals} {
  set port_inputs [get_ports [env_value PORT_INPUTS]]
  set port_outputs [get_ports [env_value PORT_OUTPUTS]]
  set ends [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
    [get_fanin -to $port_outputs -startpoints_only -flat]]
  foreach pin $ends {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set file [open $::env(ARRIVALS) w]
  puts $file "# clock level kind pin arrival_ps early_ps late_ps"
}

foreach name [lsort [array names sinks]] {
  foreach sink $sinks($name) {
    lassign $sink pin edge kind
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    set full_name [get_full_name $pin]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      incr unreached
      puts "no clock arrival at $full_name ($early, $late)"
      continue
    }
    if {!$write_arrivals} {
      continue
    }
    set level top
    regexp {^(u_slice\d)/} $full_name -> level
    if {$kind eq "register" && [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      set kind port
    }
    puts $file [format "%s %s %s %s %.2f %.2f %.2f" $name $level $kind $full_name \
      [expr {($early + $late) / 2.0}] $early $late]
  }
}
if {$write_arrivals} {
  close $file
  puts "clock arrivals written to $::env(ARRIVALS)"
}
if {$unreached} {
  fail "$unreached clock pins have no clock arrival, so their paths are not timed"
}

if {$failed} {
  exit 1
}
puts "PASS flat timing $mode $corner"
