# hold in the test modes, with setup guarded in every mode
foreach mode $hold_modes {
  read_mode_constraints $mode
}
estimate_parasitics -global_routing
report_corners modes $out/route_modes_slack.txt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
repair_setup_and_legalize modes_repaired
