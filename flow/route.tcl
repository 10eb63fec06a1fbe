source $::env(FLOW_DIR)/backend.tcl

# Detailed routing of the global route stage's database, which holds the
# route guides, the repairs and the fill.
read_db $::env(IN_DB)

# A level may cap the router's passes (detail_route_end_iter); 64 is the
# router's own default.
if {![info exists detail_route_end_iter]} {
  set detail_route_end_iter 64
}
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter $detail_route_end_iter
check_antennas
write_db $out/route.odb
