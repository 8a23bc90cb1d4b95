source flow/libs.tcl

# NEW PATHS OF THE ECO
# Worst setup and hold through the nets that the ECO rewired, in one mode
# at one corner a session, as sign-off times them.
set corner $::env(CHECK_CORNER)
read_final_corner $corner
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set nets [get_nets $names]
set report $::env(FLOW_OUT)/reports/eco_paths_[file rootname [file tail $::env(CHECK_SDC)]]_$corner.rpt
foreach {kind delay} {setup max hold min} {
    set slack none
    foreach path [find_timing_paths -through $nets -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    if {$slack eq "none"} { error "eco_paths: no path through the changed nets" }
    set slack [format %.3f $slack]
    puts "eco_paths: [file rootname [file tail $::env(CHECK_SDC)]] $corner $kind worst slack through the changed nets $slack"
}
report_checks -through $nets -path_delay min_max -group_path_count 3 -endpoint_path_count 1 -digits 3 > $report
