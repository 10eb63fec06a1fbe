source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/views_common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)

# register libraries as sign-off reads them, clock gate arcs without when
set views $out
set out $views/work
file mkdir $out
foreach lib [corner_lib_files $corner] {
  if {[string match *_SEQ_* $lib]} {
    set lib [clock_gate_view $lib]
  }
  read_liberty $lib
}
set out $views
read_early_block_views $corner
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[WARNING STA-\d+\].*not found} $line]} {
    fail "constraint matches nothing in mode $mode: $line"
  }
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the SDC's late set_load reaches the nets once the SPEF is read again
read_spef $::env(SPEF_FILE)
write_sdc -no_timestamp -digits 6 $out/${design}_${mode}_$corner.sdc

set file [open $out/paths_${mode}_$corner.txt w]
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  puts $file [format "%s %s %s worst slack %.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [expr {$worst * 1e12}]]
}
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $out/paths_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $out/paths_${mode}_$corner.txt
puts "views: $mode $corner [exec head -2 $out/paths_${mode}_$corner.txt]"
