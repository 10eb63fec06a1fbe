# Shared by the views stage (flow/views.tcl), the views' reports
# (flow/views_reports.tcl) and the views' model check
# (tests/views/model_check.tcl). Errors are raised with error, so that the
# model check can catch them; uncaught, they stop the stage.

# the blocks' early views, for min delays
proc read_early_block_views {corner} {
  foreach name $::blocks {
    set early $::env(BUILD_DIR)/$name/early/${name}_$corner.lib
    if {![file exists $early]} {
      error "no early view $early"
    }
    read_liberty -min $early
  }
}

# The layout as the views are written from it: the SDC without its driving
# cells (SDC_TIMING_MODEL), no output load, propagated clocks and the level's
# SPEF. The SDC as read is written to sdc_file.
proc read_layout_for_views {corner sdc_file} {
  set ::env(SDC_TIMING_MODEL) 1
  read_libraries $corner
  read_early_block_views $corner
  read_db $::env(IN_DB)
  read_constraints
  # the top's SDC keeps its output load under SDC_TIMING_MODEL
  set_load 0 [all_outputs]
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  write_sdc -no_timestamp -digits 6 $sdc_file
}
