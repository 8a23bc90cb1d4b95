# SINGLE-CYCLE LOOPS
set loop_registers {
    nco_phase     u_nco.phase_q*
    corr_sum_p_re u_corr.sum_p_re_q*
    corr_sum_p_im u_corr.sum_p_im_q*
    corr_sum_r1   u_corr.sum_r1_q*
    corr_sum_r2   u_corr.sum_r2_q*
}

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    format %.3f $worst
}

# Worst setup slack from a loop register back into the same register.
proc loop_slack {pattern} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { return "none" }
    worst_path_slack -from $cells -to $cells
}

proc utilization_pct {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    format %.1f [expr {100.0 * $area / ([$core dx] * [$core dy])}]
}

# One line a stage, at the slow corner, into reports/STAGE.summary.
# With a corner command given (estimate_at), setup is read on the slow
# corner's estimate and hold on the fast one's, and the slow one stays.
proc write_stage_summary {stage {corner_command ""}} {
    global loop_registers
    if {$corner_command ne ""} { $corner_command fast }
    set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$corner_command ne ""} { $corner_command slow }
    set line "stage $stage"
    append line " wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    append line " tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    append line " hold $hold"
    foreach clock {clk_core clk_fab} {
        append line " wns_$clock [worst_path_slack -to [get_clocks $clock]]"
    }
    foreach {name pattern} $loop_registers {
        append line " $name [loop_slack $pattern]"
    }
    append line " util [utilization_pct]"
    file mkdir $::env(FLOW_OUT)/reports
    set channel [open $::env(FLOW_OUT)/reports/$stage.summary w]
    puts $channel $line
    close $channel
    puts $line
}
