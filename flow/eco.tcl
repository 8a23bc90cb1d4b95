source flow/libs.tcl
source flow/loop_slack.tcl
set spef $::env(FLOW_OUT)/11_detail_route
read_stage_corners 11_detail_route [list slow ${spef}_slow.spef fast ${spef}_fast.spef]
set_dont_use $late_dont_use
set block [ord::get_db_block]

# WHAT IS LEFT
proc eco_misses {} {
    list setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_SLACK)}] \
        hold [expr {[worst_hold_modes] < $::env(ECO_HOLD_SLACK)}] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}
set misses [eco_misses]
puts "eco: before $misses"
write_stage_summary eco_before

# REPAIR
# Only new and resized cells may move, so the rest keep their wires.
# Every net whose pins changed or moved loses its wires and is routed again.
if {[tcl::mathop::+ {*}[dict values $misses]]} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    global_route -start_incremental
    # A net over its slew or capacitance limit gets a strong buffer behind
    # its driver. repair_design on the whole routed block also buffered
    # nets that met their limits, and added 1.2 ns to the reset tree.
    # Each repair can cost another kind, so each kind is looked at again
    # after the one before it.
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    set limit_nets {}
    foreach line [split $limits \n] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
        if {[llength $net]} { dict set limit_nets [get_full_name $net] $net }
    }
    foreach net [dict values $limit_nets] {
        insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net -buffer_name eco_limit
    }
    puts "eco: [dict size $limit_nets] nets over a limit buffered"
    if {[dict get $misses fanout]} { repair_design }
    if {[dict get [eco_misses] setup]} { repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK) }
    if {[dict get [eco_misses] hold]} { repair_hold_modes $::env(ECO_HOLD_SLACK) }
    if {[dict get [eco_misses] setup]} { repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK) -skip_buffer_removal }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}
check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas.rpt

# FINAL DATABASE
file mkdir $::env(FLOW_OUT)/final
write_db $::env(FLOW_OUT)/12_eco.odb
write_db $::env(FLOW_OUT)/final/bsync.odb
write_def $::env(FLOW_OUT)/final/bsync.def
write_verilog $::env(FLOW_OUT)/final/bsync.v

# FINAL PARASITICS
extract_corners $::env(FLOW_OUT)/final/bsync
puts "eco: after [eco_misses]"
write_stage_summary eco
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/eco_hold_paths.rpt
