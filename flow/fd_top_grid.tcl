# Bumps at a 50 um pitch over the whole die, VDD and VSS in a checkerboard,
# centred on the die, as many as fit with their pads inside it. An edge more
# than half a pitch beyond the outer bumps leaves cells under no bump.
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set bump_columns [expr {int(floor(($die_x1 - $die_x0 - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_y1 - $die_y0 - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_x0 + $die_x1 - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_y0 + $die_y1 - ($bump_rows - 1) * $bump_pitch) / 2.0}]
foreach {axis margin} [list x [expr {$bump_x0 - $die_x0}] y [expr {$bump_y0 - $die_y0}]] {
  if {$margin > $bump_pitch / 2.0} {
    fail [format "die edge in %s lies %.2f um beyond the outer bumps, more than half the %.1f um pitch" \
      $axis $margin $bump_pitch]
  }
}

# cell rails with M5 and M6 straps in the spine and the channels
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

# Ten M9 pairs fit in a bump pitch, and each bump column lies midway between
# a VDD and a VSS strap, so that three straps of either net lie under every
# 16 um pad. pdngen centres the first strap at the offset.
set m9_pitch [expr {$bump_pitch / 10.0}]
set m9_offset [expr {fmod($bump_x0 - $m9_pitch / 4.0 - $core_x0 + $bump_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays here break the cut spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M7 straps land on each slice's M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fd_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# the M5 straps cross the spine SRAMs and drop onto their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

# Each bump feeds the M9 straps of its own net under its pad. The bumps go to
# bumps.txt for the drop analysis, and points along those straps under each
# pad go to power_sources.toml as sign-off's feed points.
proc after_grid {} {
  global bump_columns bump_rows bump_x0 bump_y0 bump_pitch bump_pad out
  set dbu [[block] getDbUnitsPerMicron]

  set straps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          dict lappend straps $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }

  set sources {VDD {} VSS {}}
  set counts {}
  set bumps [open $out/bumps.txt w]
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      puts $bumps [format "%s %.3f %.3f" $net $x $y]
      set found 0
      foreach strap [lsort -unique [dict get $straps $net]] {
        lassign $strap strap_x0 strap_x1
        if {$strap_x0 >= $x - $bump_pad / 2 && $strap_x1 <= $x + $bump_pad / 2} {
          set centre [expr {($strap_x0 + $strap_x1) / 2}]
          for {set step -3} {$step <= 3} {incr step} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step * $bump_pad / 8}]]
          }
          incr found
        }
      }
      if {!$found} {
        fail "no $net strap on M9 under the bump at $x $y"
      }
      dict lappend counts $net $found
    }
  }
  close $bumps
  foreach net {VDD VSS} {
    puts "bumps of $net: [llength [dict get $counts $net]], M9 straps under each pad: [lsort -unique [dict get $counts $net]]"
  }

  set toml [open $out/power_sources.toml w]
  puts $toml "\[power\]"
  foreach net {VDD VSS} {
    puts $toml "sources.$net = \[[join [dict get $sources $net] {, }]\]"
  }
  close $toml
}
