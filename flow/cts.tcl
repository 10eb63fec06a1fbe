source $::env(FLOW_DIR)/backend.tcl

load_corners $::env(IN_DB)
setup_placement
estimate_parasitics -placement
report_corners place $out/cts_place_slack.txt

# one buffer at each port
buffer_ports -inputs -outputs

# Macro clock pins leave the tree builder, which would put them on a macro
# tree of their own, clocked well ahead of the registers beside them. They are
# hung on the register tree of their own branch afterwards.
#
# Hardened blocks' clock pins leave it too. The tree builder would balance
# every register to the latest block register behind the pin, at the end of
# its own full tree, and so lengthen the whole level. They are driven from the
# root afterwards, and the registers are matched to them.
set held {}
set held_blocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set is_block [expr {[lsearch -exact $blocks $master] >= 0}]
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
    if {$port ne "" && [get_property [lindex $port 0] is_clock]} {
      if {$is_block} {
        lappend held_blocks $iterm [$iterm getNet]
      } else {
        lappend held $iterm [$iterm getNet]
      }
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $held] / 2}] macro and [expr {[llength $held_blocks] / 2}] block clock pins held off the tree"

# A logic gate on the clock port's net is the test clock mux's core_clk input:
# in shift and capture it gives another clock domain core_clk. The tree
# builder would balance it as a sink, to the registers' full insertion, and the
# domain's own tree behind the mux would then come on top. It is held off here
# and fed after the tree from the point whose arrival puts that domain's
# registers at the core registers' mean (below).
set held_test {}
set clock_port_net [[[block] findBTerm core_clk] getNet]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(BUF|INV|ICG|DFF|SDF|DLL|DHL)} [$master getName]]} {
    continue
  }
  lappend held_test $iterm
  $iterm disconnect
}
puts "cts: [llength $held_test] test clock mux inputs held off the tree"

# Clock gates take a stronger master of a faster flavour. That shortens the
# tree below every gate, which sets the time left for the enable logic.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_args -repair_clock_nets

# nets of a branch that drive registers, without crossing a clock gate
proc register_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend found $current
    }
  }
  return $found
}

proc driver_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [$driver getAvgXY] ok dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# every net of a branch, through buffers and inverters, without crossing a
# clock gate
proc branch_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# slow-corner clock arrival at an odb instance terminal, in ps
proc clock_arrival_ps {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival core_clk slow]} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

proc new_clock_buffer {master name x y in_net} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cannot create clock buffer $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out_net [odb::dbNet_create [block] ${name}_net]
  $out_net setSigType CLOCK
  [$inst findITerm Y] connect $out_net
  return $out_net
}

# A buffer beside the clock pin drives the wire to the root. From the port's
# own weak driver that wire grew with the die, and every register with it.
if {[info exists clock_port_buffer]} {
  set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set loads {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set port_buffer_net [new_clock_buffer $clock_port_buffer clock_port_buffer $x $y $clock_port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_buffer_net
  }
  set dbu [[block] getDbUnitsPerMicron]
  puts [format "cts: clock port buffer %s at %.2f %.2f um, %d loads moved" $clock_port_buffer \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads]]
}

# A macro's clock pins go on the register net beside them (nearest), or
# (arrival) through a buffer of their own beside the macro, from the net of
# their branch whose arrival puts them at the mean of the branch's registers.
if {![info exists macro_clock_hookup]} {
  set macro_clock_hookup nearest
}
if {$macro_clock_hookup eq "arrival"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # arrivals are read only once timing has been brought up to date
  find_timing_paths -path_delay max -group_path_count 1
  set by_inst {}
  set hooked {}
  set macro_index 0
  foreach {iterm net} $held {
    dict lappend by_inst [[$iterm getInst] getName] [list $iterm $net]
  }
  dict for {name items} $by_inst {
    lassign [lindex $items 0] first net
    lassign [$first getAvgXY] ok x y
    set nets [branch_nets $net]
    set times {}
    foreach candidate $nets {
      foreach sink [$candidate getITerms] {
        set sink_master [[[$sink getInst] getMaster] getName]
        if {[[$sink getMTerm] getName] eq "CLK" && ([string match *DFF* $sink_master] || [string match SDF* $sink_master])} {
          lappend times [clock_arrival_ps $sink]
        }
      }
    }
    if {![llength $times]} {
      fail "no register in the clock branch of $name"
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set best ""
    set best_error 1e12
    foreach candidate $nets {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set error [expr {abs([clock_arrival_ps $driver] + $macro_clock_step - $target)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    set out_net [new_clock_buffer $macro_clock_buffer macro_clock_[incr macro_index] $x $y $best]
    foreach item $items {
      [lindex $item 0] connect $out_net
    }
    dict set hooked $name [list [[$out_net getFirstOutput] getInst] $first $target $nets]
    puts [format "cts: %s on %s through %s, branch mean %.1f ps" $name [$best getName] [$out_net getName] $target]
  }

  # The step is measured once the buffers stand, and a macro more than half a
  # step off its branch's mean moves to the net that the measured step puts
  # nearest. The engine queues' two clock pins, fed over the wire from the
  # branch net's driver, came out about 47 ps behind that driver against the
  # 25 ps assumed, 436 to 450 ps at SS against registers at 366 to 417 ps.
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    find_timing_paths -path_delay max -group_path_count 1
    set moved 0
    dict for {name hook} $hooked {
      lassign $hook buffer first target nets
      set actual [clock_arrival_ps $first]
      if {abs($actual - $target) <= $macro_clock_step / 2.0} {
        continue
      }
      set feed [[$buffer findITerm A] getNet]
      set step [expr {$actual - [clock_arrival_ps [$feed getFirstOutput]]}]
      set best $feed
      set best_error [expr {abs($actual - $target)}]
      foreach candidate $nets {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set error [expr {abs([clock_arrival_ps $driver] + $step - $target)}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      if {$best ne $feed} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
        incr moved
        puts [format "cts: %s at %.1f ps against %.1f ps, moved to %s" $name $actual $target [$best getName]]
      }
    }
    if {!$moved} {
      break
    }
  }
} else {
  foreach {iterm net} $held {
    lassign [$iterm getAvgXY] ok x y
    set best $net
    set best_distance 1e12
    foreach candidate [register_nets $net] {
      set distance [driver_distance $candidate $x $y]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
  }
}

# Blocks' clock pins: a trunk buffer at the centre of the pins, so that its
# wires to them are alike, and one buffer beside each block's pin. Beside the
# root buffer the trunk left the four slices' pins 11.4 ps apart. The trim below then delays the blocks or the
# registers, whichever come early.
if {[llength $held_blocks]} {
  set root [[block] findInst clkbuf_0_core_clk]
  if {$root eq "NULL"} {
    fail "no root buffer clkbuf_0_core_clk"
  }
  set pin_count [expr {[llength $held_blocks] / 2}]
  set x 0
  set y 0
  foreach {iterm net} $held_blocks {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / double($pin_count)}]
    set y [expr {$y + $pin_y / double($pin_count)}]
  }
  set trunk [new_clock_buffer $clock_root_buffer block_clock_trunk $x $y [[$root findITerm A] getNet]]
  set index 0
  foreach {iterm net} $held_blocks {
    lassign [$iterm getAvgXY] ok x y
    set out_net [new_clock_buffer $clock_root_buffer block_clock_$index $x $y $trunk]
    $iterm connect $out_net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$out_net getName]"
    incr index
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}

# A leaf gate whose output drives only a buffered subtree is moved below it:
# the subtree is fed from the gate's clock input, and each of its nets that
# drives registers gets a copy of the gate, with the same enable and test
# enable, between the net and its registers. The gate is then clocked about
# one gate delay ahead of its registers instead of a whole subtree ahead, and
# its registers keep their arrival within a gate delay.
# the tree builder's dummy loads: a buffer or an inverter whose output drives
# nothing
proc is_dummy_load {inst} {
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] && ![string match INV* $name]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 1
  }
  return [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] <= 1}]
}

proc push_down_gate {gate} {
  set gclk_net [[$gate findITerm GCLK] getNet]
  if {$gclk_net eq "NULL"} {
    return 0
  }
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isOutputSignal] || [is_dummy_load [$iterm getInst]]} {
      continue
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  set nets [branch_nets $gclk_net]
  set leaves {}
  foreach net [lrange $nets 1 end] {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name] || [is_dummy_load [$iterm getInst]]} {
        continue
      }
      if {[string match INV* $name] || ![string match *DFF* $name] && ![string match SDF* $name]} {
        return 0
      }
      lappend registers $iterm
    }
    if {[llength $registers]} {
      lappend leaves $net $registers
    }
  }
  if {![llength $leaves]} {
    return 0
  }
  set clock_in [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set master [$gate getMaster]
  set name [$gate getName]
  foreach iterm [$gclk_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $clock_in
    }
  }
  set index 0
  foreach {net registers} $leaves {
    set copy [odb::dbInst_create [block] $master ${name}_leaf_$index]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect $net
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test_enable
    set out_net [odb::dbNet_create [block] ${name}_leaf_${index}_gclk]
    $out_net setSigType CLOCK
    [$copy findITerm GCLK] connect $out_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $out_net
    }
    incr index
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gclk_net
  return $index
}

if {[info exists clock_gate_push_down] && $clock_gate_push_down} {
  set moved 0
  set copies 0
  foreach gate [[block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set count [push_down_gate $gate]
    if {$count} {
      incr moved
      incr copies $count
    }
  }
  puts "cts: $moved leaf gates moved below their subtrees, $copies copies"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  # The timer keeps the old clock network after these edits: it is rebuilt,
  # with the constraints, before any arrival is read again.
  sta::network_changed
  read_constraints_on_tree
  set_propagated_clock [all_clocks]
}

# Registers that the tree builder clocked well ahead of the latest get one
# buffer more a round, and so do hardened blocks, whose registers sit their
# own mean latency behind the pin. The latest counts each block's latest
# register too, so that the top's registers are trimmed to the blocks' window
# and not only to their own. Only levels with a skew goal are trimmed.
if {[info exists clock_skew_goal]} {
  set_propagated_clock [all_clocks]
  set block_means {}
  set block_latest {}
  foreach name $blocks {
    dict set block_means $name [block_clock $name slow mean]
    dict set block_latest $name [block_clock $name slow insertion_max]
  }
  set index 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set items {}
    set block_ends {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
      lappend items [list [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]]
    }
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[dict exists $block_means $master]} {
        set pin [get_pins [$inst getName]/core_clk]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
        lappend items [list [get_full_name $pin] [expr {$arrival * 1e12 + [dict get $block_means $master]}]]
        lappend block_ends [expr {$arrival * 1e12 + [dict get $block_latest $master]}]
      }
    }
    set times [lsort -real [lmap item $items {lindex $item 1}]]
    set late [lindex $times [expr {int(0.99 * ([llength $times] - 1))}]]
    foreach end $block_ends {
      set late [expr {max($late, $end)}]
    }
    set early {}
    foreach item $items {
      if {[lindex $item 1] < $late - $clock_skew_goal} {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins [lindex $item 0]]]] [lindex $item 0]
      }
    }
    puts [format "cts: trim round %d, 99th percentile %.1f ps, %d nets below %.1f ps" $round $late \
      [dict size $early] [expr {$late - $clock_skew_goal}]]
    if {![dict size $early]} {
      break
    }
    dict for {net pins} $early {
      insert_buffer -buffer_cell $clock_trim_buffer -net $net -load_pins [get_pins $pins] \
        -buffer_name clock_trim_$index -net_name clock_trim_$index
      incr index
    }
    detailed_placement
  }
}

# slow-corner arrival of a clock at an STA pin, in ps
proc clock_at_pin_ps {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock slow]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $arrival $clock slow] * 1e12}]
}

proc odb_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The test clock mux's core_clk inputs are fed after the tree. With each input
# first on the clock port's net, the offset from it to the registers behind the
# mux is measured at the slow corner from the function mode's clocks: core_clk
# up to the mux cell with scan_mode free, and from there the generated clock
# that the mux output carries, from its master's arrival at the mux cell to
# its registers' mean. The input is then fed, through buffers beside the tree
# net, from the ungated net of the core tree whose arrival puts those
# registers nearest the core registers' mean.
proc feed_test_clock_inputs {held_test port_net buffer_master step} {
  # the core registers' mean and the ungated tree nets' arrivals, with the
  # inputs still held off: on the port's net they would load the root
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  find_timing_paths -path_delay max -group_path_count 1
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [dict get $corners slow]
  }
  set core_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  set candidates {}
  foreach net [branch_nets $port_net] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend candidates [list $net [clock_at_pin_ps [odb_pin $driver] core_clk]]
    }
  }
  # the offsets, with the inputs on the port's net
  foreach iterm $held_test {
    $iterm connect $port_net
  }
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      dict set sources [get_full_name $pin] [get_name $clock]
    }
  }
  unset_case_analysis [get_ports scan_mode]
  # arrivals are read only once timing has been brought up to date
  find_timing_paths -path_delay max -group_path_count 1
  set plans {}
  foreach iterm $held_test {
    set tap [clock_at_pin_ps [odb_pin $iterm] core_clk]
    set cell [$iterm getInst]
    set entry ""
    set generated ""
    for {set step_count 0} {$step_count < 4} {incr step_count} {
      set out [$cell getFirstOutput]
      set out_name [$cell getName]/[[$out getMTerm] getName]
      if {[dict exists $sources $out_name]} {
        set generated [dict get $sources $out_name]
        break
      }
      set loads {}
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        fail "test clock input [[$iterm getInst] getName] reaches no single mux cell"
      }
      set entry [lindex $loads 0]
      set cell [$entry getInst]
    }
    if {$generated eq "" || $entry eq ""} {
      fail "no generated clock behind test clock input [[$iterm getInst] getName]"
    }
    set into_mux [expr {[clock_at_pin_ps [odb_pin $entry] core_clk] - $tap}]
    # the master's arrival at the mux cell: the input pin where another clock arrives
    set master_arrival ""
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || $input eq $entry} {
        continue
      }
      set arrival [::clock_arrival::at_vertex [lindex [[odb_pin $input] vertices] 0] rise]
      foreach clock [dict keys $arrival] {
        if {$clock ne "core_clk" && $clock ne $generated && [dict exists $arrival $clock slow]} {
          set master_arrival [expr {[dict get $arrival $clock slow] * 1e12}]
        }
      }
    }
    if {$master_arrival eq ""} {
      fail "no master clock arrival at the test clock mux [$cell getName]"
    }
    if {![dict exists $latencies $generated]} {
      fail "no registers on $generated"
    }
    set times {}
    dict for {pin corners} [dict get $latencies $generated] {
      lappend times [dict get $corners slow]
    }
    set domain_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set offset [expr {$into_mux + $domain_mean - $master_arrival}]
    set target [expr {$core_mean - $offset}]
    set best ""
    set best_error 1e12
    foreach candidate $candidates {
      lassign $candidate net arrival
      for {set count 1} {$count <= 12} {incr count} {
        set error [expr {abs($arrival + $count * $step - $target)}]
        if {$error < $best_error} {
          set best $net
          set best_count $count
          set best_error $error
          set best_arrival $arrival
        }
      }
    }
    if {$best eq ""} {
      fail "no core tree net for test clock input [[$iterm getInst] getName]"
    }
    lappend plans [list $iterm $best $best_count $offset $target $best_arrival]
    puts [format "cts: test clock input %s: %d registers of %s, %.1f ps from the input to their mean; core mean %.1f ps; fed from %s (%.1f ps) through %d buffers" \
      [[$iterm getInst] getName] [llength $times] $generated $offset $core_mean [$best getName] $best_arrival $best_count]
  }
  set_case_analysis 0 [get_ports scan_mode]
  # The buffers are spread along the way from the tree net to the mux. Their
  # wires make a step differ from the estimate, so the count is corrected
  # from the measured arrival, up to three times.
  set index 0
  foreach plan $plans {
    lassign $plan iterm net count offset target from
    $iterm disconnect
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok x y
    lassign [$iterm getAvgXY] ok x1 y1
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      set in_net $net
      set made {}
      for {set i 1} {$i <= $count} {incr i} {
        set bx [expr {$x + ($x1 - $x) * $i / double($count)}]
        set by [expr {$y + ($y1 - $y) * $i / double($count)}]
        set in_net [new_clock_buffer $buffer_master test_clock_[incr index] $bx $by $in_net]
        lappend made [$in_net getFirstOutput] $in_net
      }
      $iterm connect $in_net
      estimate_parasitics -placement
      find_timing_paths -path_delay max -group_path_count 1
      set arrival [clock_at_pin_ps [odb_pin $iterm] core_clk]
      set each [expr {max(($arrival - $from) / $count, 1.0)}]
      set better [expr {max(1, min(16, $count + round(($target - $arrival) / $each)))}]
      puts [format "cts: test clock input %s through %d buffers at %.1f ps, its registers' mean expected at %.1f ps against %.1f" \
        [[$iterm getInst] getName] $count $arrival [expr {$arrival + $offset}] [expr {$target + $offset}]]
      if {$better == $count || $attempt == 3} {
        break
      }
      $iterm disconnect
      foreach {buffer buffer_net} $made {
        odb::dbInst_destroy [$buffer getInst]
        odb::dbNet_destroy $buffer_net
      }
      set count $better
    }
  }
}

if {[llength $held_test]} {
  feed_test_clock_inputs $held_test $clock_port_net $test_clock_buffer $test_clock_step
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

read_constraints_on_tree
report_corners tree $out/cts_tree_slack.txt
report_clock_tree tree $out/cts_clock.txt
write_stage tree

# repair at both corners
# Case analysis hides the scan mode net from repair_design, which then leaves
# its slew to the clock gates' SE pins over the limit.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Sign-off holds the registers on port paths within 5% of the period of the
# registers' mean clock arrival (port_skew_window). Those that the tree put
# outside a guarded window are pulled toward the mean: an early one gets a
# buffer on its clock pin, a late one moves to the net that feeds its clock
# buffer, one buffer earlier. A clock gate's output is never left, so that
# gating stands.
if {![info exists port_skew_window]} {
  set port_skew_window [expr {0.05 * $clock_period}]
}
if {![info exists port_skew_guard]} {
  set port_skew_guard 0.75
}
if {![info exists port_skew_step]} {
  set port_skew_step 25.0
}
set port_skew_allowed [expr {$port_skew_window * $port_skew_guard}]

# clock pins of the registers that start or end a path at a data port, as
# names, blocks aside
proc port_register_clock_pins {} {
  set skip [::clock_arrival::macros]
  set cells {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
    -endpoint_path_count 1] {
    lappend cells [get_cells -quiet -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend cells [get_cells -quiet -of_objects [get_property $path startpoint]]
  }
  set found {}
  foreach cell $cells {
    if {$cell eq ""} {
      continue
    }
    if {[get_property $cell ref_name] in $skip} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}

# slow-corner arrival of every register clock pin, by name, and their mean
proc register_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  set values [dict values $arrivals]
  return [list $arrivals [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

set port_pins [port_register_clock_pins]
set pulled_early 0
set pulled_late 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  lassign [register_arrivals] arrivals mean
  set early {}
  set late {}
  foreach pin $port_pins {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$offset < -$port_skew_allowed} {
      dict lappend early $net $pin
    } elseif {$offset > $port_skew_allowed} {
      dict lappend late $net $pin
    }
  }
  puts [format "cts: port registers round %d, mean %.1f ps, %d early and %d late nets outside %.1f ps" \
    $round $mean [dict size $early] [dict size $late] $port_skew_allowed]
  if {![dict size $early] && ![dict size $late]} {
    break
  }
  set moved 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell $port_skew_buffer -net $net -load_pins [get_pins $pins] \
      -buffer_name port_pull_$pulled_early -net_name port_pull_$pulled_early
    incr pulled_early
    incr moved
  }
  dict for {net pins} $late {
    set db_net [[block] findNet $net]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} {
      continue
    }
    # through the timer's own edit commands, so that its clock network
    # follows
    foreach pin $pins {
      disconnect_pin $net $pin
      connect_pin [$parent getName] $pin
      incr pulled_late
    }
    incr moved
  }
  if {!$moved} {
    break
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
puts "cts: port registers pulled toward the mean: $pulled_early buffers on early ones, $pulled_late clock pins moved up"

# Registers that an input port still reaches late get their clock one buffer
# later, a skew that keeps them inside the port window around the mean: one
# already within a buffer of the window's late edge is left to repair. A
# hardened block's pins are left alone; its registers sit behind its own tree.
lassign [register_arrivals] arrivals mean
set skip_masters [::clock_arrival::macros]
set late {}
set kept 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] == 0} {
    continue
  }
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[get_property $cell ref_name] in $skip_masters} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  if {$clock_pin eq ""} {
    continue
  }
  set name [get_full_name $clock_pin]
  if {[dict exists $arrivals $name] && [dict get $arrivals $name] + $port_skew_step > $mean + $port_skew_allowed} {
    incr kept
    continue
  }
  dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $name
}
puts "cts: $kept late input registers left to repair, near the port window's edge"
set index 0
dict for {net pins} $late {
  insert_buffer -buffer_cell $port_skew_buffer -net $net -load_pins [get_pins $pins] \
    -buffer_name port_skew_$index -net_name port_skew_$index
  incr index
}
puts "cts: $index port skew buffers"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
estimate_parasitics -placement

# reports
report_corners cts $out/cts_slack.txt
report_clock_tree cts $out/cts_clock.txt
report_cts -out_file $out/cts_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $out/cts_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $out/cts_ends.txt
report_checks -path_delay max -scenes slow -fields {slew cap input fanout} -digits 1 > $out/cts_worst_path.txt
report_checks -path_delay min -scenes fast -fields {slew cap input fanout} -digits 1 >> $out/cts_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.txt
utl::redirectFileBegin $out/cts_area.txt
report_design_area
utl::redirectFileEnd

write_db $out/cts.odb
