source flow/libs.tcl
source flow/loop_slack.tcl
read_stage_corners 10_global_route

# DETAILED ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(FLOW_OUT)/reports/detail_route_drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/reports/detail_route_antennas.rpt

# The router's patches are lost in extraction, so the database and the DEF
# are written first.
write_db $::env(FLOW_OUT)/11_detail_route.odb
write_def $::env(FLOW_OUT)/11_detail_route.def

extract_corners $::env(FLOW_OUT)/11_detail_route
write_stage_summary detail_route
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/detail_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/detail_route_hold_paths.rpt
