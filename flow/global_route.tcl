source $::env(FLOW_DIR)/backend.tcl

# The test modes' scenes must exist before the first set_layer_rc, so a level
# with hold_modes loads them here and reads their constraints in
# route_modes.tcl.
if {[info exists hold_modes]} {
  load_modes $::env(IN_DB) $hold_modes
} else {
  load_corners $::env(IN_DB)
}
read_constraints_on_tree
setup_placement

# setup repair, then legalization inside an incremental global route
proc repair_setup_and_legalize {stage} {
  global setup_margin out
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/route_congestion_$stage.rpt
  estimate_parasitics -global_routing
  report_corners $stage $out/route_${stage}_slack.txt
}

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route $out/route_global_slack.txt

# repair on global-route parasitics
# Slew is repaired with a margin: the routed top's extracted wires read 112
# pins over the 320 ps limit at SS (worst 461 ps, long nets from the chunk
# queues to the slices' pins), where the global-route estimate had found 6.
# A level may widen the margin (route_slew_margin).
if {![info exists route_slew_margin]} {
  set route_slew_margin 25
}
repair_design -slew_margin $route_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
# Hold buffers lengthen some setup paths again: in a repeat of this stage on
# the top's tree database the worst slow-corner slack was +5.0 ps after setup
# repair and -23.1 ps after hold repair, legalization and the incremental
# route (run record Top routed to GDS). Setup is repaired once more after hold.
repair_setup_and_legalize repaired

# A level may repair setup once more after legalization and the incremental
# route (route_setup_after_legalize), and legalize again.
if {[info exists route_setup_after_legalize] && $route_setup_after_legalize} {
  repair_setup_and_legalize repaired_again
}


# A level may list test modes whose hold is repaired too (hold_modes), each
# with its own constraints, and setup guarded in function mode after them.
if {[info exists hold_modes]} {
  source $::env(FLOW_DIR)/route_modes.tcl
}

# ASAP7's technology LEF has no antenna rules, so this is expected to find none
if {[check_antennas]} {
  repair_antennas
  check_antennas
}

# Fill goes in ahead of detailed routing, so that the router sees the decap
# cells' metal. Every row is filled for the taps and the well check.
filler_placement [fill_masters]
check_placement -verbose
global_connect
check_supplies

# The database before detailed routing is saved, so that the router can be run
# again without the repairs.
write_db $out/global_route.odb
