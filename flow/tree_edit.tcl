source $::env(FLOW_DIR)/backend.tcl

# Two edits of the top's clock tree after the tree stage, ahead of global
# routing (run record Useful skew and the routed top, Where the tree parts).
#
# 1. The spine gate clocks about 4,000 registers and sits about 45 um east of
#    the leaf buffer that feeds it. Its direct register branch (the crossbar's
#    grant, credit and stage registers among them) hangs below a chain of
#    delay buffers, so those registers share no clock with the ingress
#    registers beyond the root buffer and the derate counts about 400 ps of
#    unshared tree on each side of the ingress-to-crossbar loop. The branch is
#    fed instead through a copy of the spine gate (same enable, same test
#    enable) beside the branch's first buffer, clocked from the first-level
#    trunk net nearest to it, and the chain is removed. The edit moves the
#    crossbar's registers earlier on the clock as well as sharing more of it,
#    so it is first made in a trial session of its own (TREE_EDIT_TRIAL=1,
#    this script up to the loop's slack after edit 1) and kept only where the
#    trial raises the loop's slack; otherwise the spine gate's branch is left
#    as the tree stage built it, and tree_edit.txt says so.
# 2. A first-level clock gate whose clock driver is farther than
#    tree_edit_gate_reach um is fed through one buffer beside it from the
#    nearest ungated tree net whose arrival, plus that buffer, comes closest
#    to the gate's old arrival.
#
# Both edits were measured on the top's tree stage database before they
# entered the flow: the loop went from -6.0 to +19.3 ps at SS on placement
# parasitics, with the common path's credit from 14.2 to 46.2 ps. On the tree
# of the RTL with the ingress slot list, edit 1 took the loop from +2.9 to
# -31.8 ps, hence the trial.
set trial [expr {[info exists ::env(TREE_EDIT_TRIAL)] && $::env(TREE_EDIT_TRIAL) eq "1"}]
load_corners $::env(IN_DB)
read_constraints_on_tree
setup_placement
# the legalizer is set up before any cell goes in (skew.tcl)
detailed_placement
estimate_parasitics -placement
if {!$trial} {
  report_corners tree_edit_start $out/tree_edit_start_slack.txt
  report_clock_tree tree_edit_start $out/tree_edit_start_clock.txt
}

# the ingress-to-crossbar loop's worst setup slack at SS, in ps
proc loop_slack {} {
  set from [get_cells -hierarchical {u_ingress.g_port*head_target* u_ingress.g_port*second_target*}]
  set to [get_cells -hierarchical {u_xbar.credit_count* u_xbar.granted_port*}]
  set path [lindex [find_timing_paths -path_delay max -scenes slow -from $from -to $to] 0]
  if {$path eq ""} {
    fail "tree_edit: no path from the ingress head registers to the crossbar"
  }
  return [get_property $path slack]
}
set loop_start [loop_slack]
set dbu [[block] getDbUnitsPerMicron]
set spine_gate u_clock_reset.u_spine_gate.u_icg
set tree_edit_gate_reach 40
set tree_edit_feed_reach 25
set tree_edit_min_chain 4
# a far gate's new feed must match its old arrival within this, in ps
set tree_edit_arrival_match 10
set feed_buffer $clock_trim_buffer
if {$trial} {
  set log [open $out/tree_edit_trial.txt w]
} else {
  set log [open $out/tree_edit.txt w]
}

proc odb_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}
proc place_beside {name x y} {
  set inst [[block] findInst $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc clock_net {name} {
  set actual [get_full_name [make_net $name]]
  [[block] findNet $actual] setSigType CLOCK
  return $actual
}
proc distance_um {a b} {
  global dbu
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}
# the latest arrival of core_clk at SS at a pin, in ps
proc arrival_ps {pin_name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrival core_clk slow]} {
    fail "no core_clk arrival at $pin_name"
  }
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc input_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      lappend loads $it
    }
  }
  return $loads
}
proc output_net {inst} {
  set out [$inst getFirstOutput]
  if {$out eq "NULL"} {
    return NULL
  }
  return [$out getNet]
}

# --- 1. the spine gate's register branch -----------------------------------
# the trial: this script again in a session of its own, up to the loop's
# slack with edit 1 made and legalized
if {$trial} {
  set spine_edit 1
} else {
  set ::env(TREE_EDIT_TRIAL) 1
  set trial_log $out/tree_edit_trial.log
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) $::env(FLOW_DIR)/tree_edit.tcl \
        > $trial_log 2>@1} message]} {
    fail "tree_edit: the spine edit's trial failed ($message), see $trial_log"
  }
  unset ::env(TREE_EDIT_TRIAL)
  set file [open $out/tree_edit_trial.txt]
  set trial_text [read $file]
  close $file
  if {![regexp {trial loop ingress to crossbar at SS: (-?[0-9.]+) ps before, (-?[0-9.]+) ps after} \
        $trial_text -> trial_before trial_after]} {
    fail "tree_edit: no loop slack in $out/tree_edit_trial.txt"
  }
  set spine_edit [expr {$trial_after > $trial_before}]
  puts $log [format "spine branch trial: loop %.1f ps before, %.1f ps with the edit, %s" \
    $trial_before $trial_after [expr {$spine_edit ? "edit made" : "edit not made, branch kept"}]]
}

set spine [[block] findInst $spine_gate]
if {$spine eq "NULL"} {
  fail "tree_edit: no spine gate $spine_gate"
}
if {$spine_edit} {
  set spine_net [output_net $spine]
  set chains {}
  foreach iterm [$spine_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match delaybuf_* [odb_name $inst]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set net [output_net $inst]
      set loads [input_loads $net]
      if {[llength $loads] != 1 || ![string match delaybuf_* [odb_name [[lindex $loads 0] getInst]]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
    }
    lappend chains $chain
  }
  if {[llength $chains] != 1} {
    fail "tree_edit: [llength $chains] delay chains below $spine_gate, one expected"
  }
  set chain [lindex $chains 0]
  set chain_end [output_net [lindex $chain end]]
  set branch_loads [input_loads $chain_end]
  if {[llength $chain] < $tree_edit_min_chain || [llength $branch_loads] != 1} {
    fail "tree_edit: the chain below $spine_gate has [llength $chain] buffers and [llength $branch_loads] loads"
  }
  set branch_root [[lindex $branch_loads 0] getInst]
  set branch_pin [odb_name $branch_root]/[[[lindex $branch_loads 0] getMTerm] getName]
  set old_branch_arrival [arrival_ps $branch_pin]

  # the first-level trunk buffers of the tree stage (clkbuf_1_*_core_clk)
  set trunk {}
  foreach inst [[block] getInsts] {
    if {[regexp {^clkbuf_1_\d+_\d+_core_clk$} [odb_name $inst]]} {
      lappend trunk [list [distance_um $inst $branch_root] $inst]
    }
  }
  if {![llength $trunk]} {
    fail "tree_edit: no first-level trunk buffer of core_clk"
  }
  set feed_inst [lindex [lsort -real -index 0 $trunk] 0 1]
  set feed_net [[output_net $feed_inst] getName]

  lassign [$branch_root getLocation] rx ry
  make_instance tree_edit_spine_gate [[$spine getMaster] getName]
  place_beside tree_edit_spine_gate [expr {$rx + 2 * $dbu}] $ry
  connect_pin $feed_net tree_edit_spine_gate/CLK
  foreach pin {ENA SE} {
    connect_pin [get_full_name [get_nets -of_objects [get_pins $spine_gate/$pin]]] tree_edit_spine_gate/$pin
  }
  set gclk [clock_net tree_edit_spine_gclk]
  connect_pin $gclk tree_edit_spine_gate/GCLK
  disconnect_pin [$chain_end getName] $branch_pin
  connect_pin $gclk $branch_pin
  foreach inst $chain {
    set net [output_net $inst]
    set name [odb_name $inst]
    set net_name [$net getName]
    delete_instance $name
    delete_net $net_name
  }
  puts $log [format "spine branch: %s fed from %s (%.1f um) through tree_edit_spine_gate, %d delay buffers removed, arrival %.1f ps before" \
    $branch_pin $feed_net [distance_um $feed_inst $branch_root] [llength $chain] $old_branch_arrival]
  if {$trial} {
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts $log [format "trial loop ingress to crossbar at SS: %.1f ps before, %.1f ps after" $loop_start [loop_slack]]
    close $log
    exit
  }
}

# --- 2. far first-level gates ----------------------------------------------
# nets of the ungated tree: driven by a buffer, with no gate above
set ungated {}
set pending [list [[[block] findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set inst [$it getInst]
    if {[is_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend ungated [list $inst $next]
        lappend pending $next
      }
    }
  }
}
set edits 0
foreach pair $ungated {
  lassign $pair driver net
  foreach it [$net getITerms] {
    set gate [$it getInst]
    if {![$it isInputSignal] || ![is_gate $gate] || [odb_name $gate] eq $spine_gate
      || [odb_name $gate] eq "tree_edit_spine_gate"} {
      continue
    }
    set reach [distance_um $driver $gate]
    if {$reach <= $tree_edit_gate_reach} {
      continue
    }
    set gate_name [odb_name $gate]
    set old_arrival [arrival_ps $gate_name/CLK]
    # candidates beside the gate, judged with the feed buffer's delay at a
    # light load (the trim buffer's 22 ps at SS, skew.tcl)
    set best {}
    foreach cand $ungated {
      lassign $cand cand_driver cand_net
      if {$cand_net eq $net || [distance_um $cand_driver $gate] > $tree_edit_feed_reach} {
        continue
      }
      set miss [expr {abs([arrival_ps [odb_name $cand_driver]/Y] + 22.0 - $old_arrival)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $cand_driver $cand_net]
      }
    }
    if {![llength $best] || [lindex $best 0] > $tree_edit_arrival_match} {
      puts $log [format "gate %s: clock driver %.1f um away, no tree net within %d um and %d ps of its arrival, kept" \
        $gate_name $reach $tree_edit_feed_reach $tree_edit_arrival_match]
      continue
    }
    lassign $best miss cand_driver cand_net
    lassign [$gate getLocation] gx gy
    set buffer tree_edit_feed_$edits
    make_instance $buffer $feed_buffer
    place_beside $buffer [expr {$gx - 2 * $dbu}] $gy
    connect_pin [$cand_net getName] $buffer/A
    set feed [clock_net ${buffer}_net]
    connect_pin $feed $buffer/Y
    disconnect_pin [$net getName] $gate_name/CLK
    connect_pin $feed $gate_name/CLK
    puts $log [format "gate %s: clock driver %s %.1f um away, now fed from %s (%.1f um) through %s, arrival %.1f ps before, estimate off by %.1f ps" \
      $gate_name [odb_name $driver] $reach [$cand_net getName] [distance_um $cand_driver $gate] $buffer $old_arrival $miss]
    incr edits
  }
}
close $log
puts "tree_edit: spine branch [expr {$spine_edit ? {moved} : {kept}}], $edits far gates fed anew"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree_edit $out/tree_edit_slack.txt
set file [open $out/tree_edit.txt a]
puts $file [format "loop ingress to crossbar at SS: %.1f ps before, %.1f ps after" $loop_start [loop_slack]]
close $file
report_clock_tree tree_edit $out/tree_edit_clock.txt
check_placement -verbose
write_db $out/tree_edit.odb
