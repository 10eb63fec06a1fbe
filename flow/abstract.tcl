source $::env(FLOW_DIR)/load.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output. The SDC leaves out the driving cell and the output load,
# which the model would otherwise count into every arc. With the 10 fF load
# left in, an output arc read about 14 ps late at FF, which hid hold misses
# at the top.
set corner $::env(CORNER)
set ::env(SDC_TIMING_MODEL) 1
read_libraries $corner
read_db $::env(IN_DB)

# placed views, for early checks of the top, have ideal clocks and estimated
# parasitics
if {[info exists ::env(PLACED_VIEWS)]} {
  read_constraints
  estimate_parasitics -placement
} else {
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_constraints
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# The top routes over the block's rows on M7 only: M1 to M6 are obstructed
# over the rows' whole span. Between the rows and the die edge, where the pins
# are, the abstract gives the block's own shapes, so that the top's router
# sees the real room around each pin. With those margins obstructed whole,
# the router found no access point for the first signal pin of the block in
# each orientation (DRT-0073), whichever pin came first.
if {$corner eq "slow"} {
  set die [[block] getDieArea]
  set rows_y0 [lindex [lsort -integer [lmap row [[block] getRows] {[$row getBBox] yMin}]] 0]
  set rows_y1 [lindex [lsort -integer [lmap row [[block] getRows] {[$row getBBox] yMax}]] end]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] $rows_y0 [$die xMax] $rows_y1
  }
  write_abstract_lef $out/$design.lef
}
