# cell rails, M5 and M6 straps, M6 as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch, because rows in the channels beside the banks,
# fed from one strap at 5.4 um, dropped three times as much as the rest
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Rows beside the engine queues end at the halo, up to a whole M5 pitch past
# the last strap that reaches their rails, and a clock buffer at such an end
# dropped 3.4 mV. A row end without both nets within half a pitch gets a pair
# of its own. The pair keeps the regular pairs' phase on the M3 and M5 tracks
# and a pair's width from other straps, or pdngen drops the vias of one strap
# and then the strap itself.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0 core_x1
set pair_step [expr {$m5_width + $m5_spacing}]
set clearance [expr {2 * $pair_step - 0.001}]
set track_step 0.144
set rail_margin 0.1

proc pair_is_clear {straps ground pair_step clearance} {
  foreach other $straps {
    if {abs($other - $ground) < $clearance || abs($other - $ground - $pair_step) < $clearance} {
      return 0
    }
  }
  return 1
}

set straps {}
for {set x [expr {$core_x0 + $m5_offset}]} {$x < $core_x1} {set x [expr {$x + $m5_pitch}]} {
  lappend straps $x [expr {$x + $pair_step}]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  # rows end at the halo on the left (-1) and start at it on the right (1)
  foreach side {-1 1} edge [list [$box xMin] [$box xMax]] {
    set row_end [expr {$edge / double($dbu) + $side * $macro_halo}]
    set reach [expr {$row_end + $side * ($rail_margin + $m5_width / 2)}]
    set reached {}
    foreach {ground power} $straps {
      foreach net {VSS VDD} x [list $ground $power] {
        if {$side * ($x - $reach) >= 0 && abs($x - $row_end) <= $m5_pitch / 2} {
          lappend reached $net
        }
      }
    }
    if {"VSS" in $reached && "VDD" in $reached} continue

    set ground [expr {$side > 0 ? $reach : $reach - $pair_step}]
    set steps [expr {($ground - $core_x0 - $m5_offset) / $track_step}]
    set steps [expr {$side > 0 ? ceil($steps - 0.001) : floor($steps + 0.001)}]
    set ground [expr {$core_x0 + $m5_offset + $steps * $track_step}]
    while {![pair_is_clear $straps $ground $pair_step $clearance]} {
      set ground [expr {$ground + $side * $track_step}]
    }
    lappend straps $ground [expr {$ground + $pair_step}]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset [expr {$ground - $core_x0}] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the M5 straps cross the banks and drop onto their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

# Sign-off's drop analysis feeds each engine queue's M4 pins at their middle,
# so the queues get five pairs of straps of their own, one pair over that
# middle, at half the core's pitch, all within the pins' length. They are 0.12 um wide like the core's: at 0.216 um
# pdngen drops bar vias whose 0.216 x 0.096 um M4 pads break M4.W.3 wherever
# the queue's pins are not drawn, as inside the slice at the top.
set queue_strap 0.12
set queue_pitch 1.344
set queue_middle [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / 2.0 / $dbu}]
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid queue -layer M5 -width $queue_strap -spacing $m5_spacing -pitch $queue_pitch \
  -offset [expr {$queue_middle - 2 * $queue_pitch - ($queue_strap + $m5_spacing) / 2}] -number_of_straps 5 \
  -starts_with POWER
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
