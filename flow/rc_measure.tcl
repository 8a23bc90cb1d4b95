source flow/libs.tcl

# RC_MODE extracted reads the routed layout with its corner SPEFs, RC_MODE
# estimate the global-route database with the kit's values at both corners,
# and with RC_CALIBRATION set each corner's endpoints take that file's values
# for the corner, as the stages apply them.
# RC_PROBES=1 adds the probe estimates that the fit takes its lengths from.
set mode $::env(RC_MODE)
set run_dir $::env(RC_FLOW)
set out $::env(RC_OUT)
file mkdir $out
set calibration [expr {[info exists ::env(RC_CALIBRATION)] ? $::env(RC_CALIBRATION) : ""}]
set probes [expr {[info exists ::env(RC_PROBES)] && $::env(RC_PROBES) eq "1"}]

proc summarize_spef {spef csv {loads ""}} {
    set command [list python3 scripts/rc_fit.py nets --spef $spef --out $csv]
    if {$loads ne ""} { lappend command --loads $loads }
    exec {*}$command >@ stdout 2>@ stderr
}

# ENDPOINTS
# Every endpoint's worst path, hold at the fast corner and setup at the slow
# one. The launch latency is the arrival at the path's first point.
proc write_endpoints {file {checks {hold fast min setup slow max}} {append 0}} {
    set channel [open $file [expr {$append ? "a" : "w"}]]
    if {!$append} { puts $channel [join {check corner endpoint startpoint group slack arrival required launch capture crpr} ,] }
    foreach {check corner delay} $checks {
        set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} { error "rc_measure: no $check paths at the $corner corner" }
        foreach end $ends {
            set points [get_property $end points]
            set start [get_property [lindex $points 0] pin]
            set launch [get_property [lindex $points 0] arrival]
            puts $channel [join [list $check $corner [get_full_name [$end pin]] [get_full_name $start] \
                [$end path_group_name] [format %.5f [get_property $end slack]] \
                [format %.5f [expr {[$end data_arrival_time] * 1e9}]] [format %.5f [expr {[$end data_required_time] * 1e9}]] \
                [format %.5f $launch] [format %.5f [expr {[$end target_clk_delay] * 1e9}]] \
                [format %.5f [expr {[$end check_crpr] * 1e9}]]] ,]
        }
        puts "rc_measure: $::mode [llength $ends] $check endpoints at the $corner corner"
    }
    close $channel
}

proc write_net_kinds {file} {
    set channel [open $file w]
    puts $channel "net,kind,pins"
    foreach net [[ord::get_db_block] getNets] {
        set kind [string tolower [$net getSigType]]
        if {$kind ne "signal" && $kind ne "clock"} continue
        puts $channel [join [list [$net getName] $kind [llength [$net getITerms]]] ,]
    }
    close $channel
}

proc read_timing {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

read_kit_corners

# ROUTED LAYOUT
if {$mode eq "extracted"} {
    read_db $run_dir/11_detail_route.odb
    set_stage_rc
    foreach corner {slow fast} { read_spef -corner $corner $run_dir/11_detail_route_$corner.spef }
    read_timing
    write_endpoints $out/endpoints_extracted.csv
    write_net_kinds $out/net_kinds.csv
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/wire_routed.csv > /dev/null
    foreach corner {slow fast} {
        summarize_spef $run_dir/11_detail_route_$corner.spef $out/nets_extracted_$corner.csv $out/loads_extracted_$corner.csv
    }
    exit
}

# GLOBAL-ROUTE ESTIMATE
# The guides are kept in the database, so the estimate is made from them as
# the stage made it, and the stage's worst slacks come out again.
if {$mode ne "estimate"} { error "rc_measure: RC_MODE is $mode, not extracted or estimate" }
read_db $run_dir/10_global_route.odb
if {![grt::have_routes]} { error "rc_measure: $run_dir/10_global_route.odb holds no global routes" }
if {$calibration ne ""} {
    source $calibration
    estimate_at slow
    read_timing
    write_endpoints $out/endpoints_estimate.csv {setup slow max}
    estimate_at fast
    write_endpoints $out/endpoints_estimate.csv {hold fast min} 1
    exit
}
set_stage_rc
foreach corner {slow fast} { report_layer_rc -corner $corner }
estimate_parasitics -global_routing -spef_file $out/estimate.spef
read_timing
puts [format "rc_measure: worst setup %.3f ns, worst hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_endpoints $out/endpoints_estimate.csv

report_wire_length -net [get_nets *] -global_route -verbose -file $out/wire_guides.csv > /dev/null
foreach corner {slow fast} {
    summarize_spef $out/estimate_$corner.spef $out/nets_estimate_$corner.csv $out/loads_estimate_$corner.csv
}
if {!$probes} { exit }

# PROBES
# Each probe prices one layer at 1 kohm and 1 pF per um, or one cut layer
# at 1 kohm a via, and every other value at 0. The estimate is linear in
# these values, so each probe's SPEF gives the estimate's own length on the
# layer (or its via count) by net and by driver-to-load path. The estimate
# keeps a floor of about 1 mohm a resistor, which is negligible here.
# The probes give both corners the same values. Where the corners are given
# different values, the layout tool prices every corner on longer routes (1.33 times
# the capacitance on r51 with the platform's values and only the vias set by
# corner), and the probes do not stay linear there.
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}
set probe_scale {slow 1.0 fast 1.0}
proc set_probe {layer ohms farads} {
    foreach {corner scale} $::probe_scale {
        if {$layer in $::metals} {
            set_layer_rc -layer $layer -resistance [expr {$ohms * $scale}] -capacitance [expr {$farads * $scale}] -corner $corner
        } else {
            set_layer_rc -via $layer -resistance [expr {$ohms * $scale}] -corner $corner
        }
    }
}
set probe_files {slow {} fast {}}
foreach layer [concat $metals $cuts] {
    foreach other [concat $metals $cuts] { set_probe $other 0 0 }
    set_probe $layer 1.0 1.0
    estimate_parasitics -global_routing -spef_file $out/probe_$layer.spef
    foreach corner {slow fast} { dict lappend probe_files $corner $layer=$out/probe_${layer}_$corner.spef }
}
foreach corner {slow fast} {
    exec python3 scripts/rc_fit.py probes --scale [dict get $probe_scale $corner] --out $out/nets_probe_$corner.csv --loads $out/loads_probe_$corner.csv \
        {*}[dict get $probe_files $corner] >@ stdout 2>@ stderr
    foreach item [dict get $probe_files $corner] { file delete [lindex [split $item =] 1] }
}
