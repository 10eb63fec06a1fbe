source $::env(FLOW_DIR)/load.tcl

# The top is fed from bumps on its M9 straps, which the database holds as
# special wires with no pin shapes. write_abstract_lef then gives each supply
# pin the whole net, every layer from M1 to M9 with some 63,000 vias. The
# M9 straps of each bump net become its pin shapes instead, and the rest of
# the grid goes to the obstructions.
read_db $::env(IN_DB)

set bump_nets {}
set file [open $::env(BUMP_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+) \S+ \S+$} $line -> net]} {
    dict incr bump_nets $net
  }
}
close $file
if {![dict size $bump_nets]} {
  fail "no bumps in $::env(BUMP_FILE)"
}

set m9 [[ord::get_db_tech] findLayer M9]
dict for {name bumps} $bump_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    fail "bump net $name is no supply net of the top"
  }
  set term [[block] findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [$net getSigType]
  }
  $term setIoType INOUT
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    fail "supply net $name has no M9 strap"
  }
  puts "views: $name pins on $straps M9 straps, $bumps bumps"
}

write_abstract_lef $out/$design.lef

# supply pins on M9
set file [open $out/$design.lef]
set lef [read $file]
close $file
dict for {name bumps} $bump_nets {
  if {![regexp "PIN $name\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M9 ;\\s+RECT" $lef]} {
    fail "$out/$design.lef gives $name no port on M9"
  }
}
puts "views: $out/$design.lef"
