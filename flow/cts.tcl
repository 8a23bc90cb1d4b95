source flow/libs.tcl
source flow/loop_slack.tcl
read_kit_corners
read_db $::env(FLOW_OUT)/8_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $late_dont_use
estimate_parasitics -placement

# CLOCK TREES
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks. The skew bound keeps the tree from spending skew on
# timing, which would move port registers off the mean arrival. No buffer
# distance is given: at 200 um the clk_core tree grew to 24 levels and
# 2.9 ns at the slow corner, against 9 levels and 1.5 ns without one.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# PORT BUDGETS
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold cells are weak and are at times placed far from their loads, and
# they move cells that stand in their way. Limits and then setup are
# repaired once more after hold, keeping the hold cells.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(FLOW_OUT)/9_cts.odb
write_def $::env(FLOW_OUT)/9_cts.def
write_stage_summary cts

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner > $::env(FLOW_OUT)/reports/cts_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/cts_hold_paths.rpt
