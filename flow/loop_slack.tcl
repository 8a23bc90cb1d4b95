# SINGLE-CYCLE LOOPS
# The tests of the checks give another list in LOOP_REGISTERS.
set loop_registers {
    nco_phase     u_nco.phase_q*
    corr_sum_p_re u_corr.sum_p_re_q*
    corr_sum_p_im u_corr.sum_p_im_q*
    corr_sum_r1   u_corr.sum_r1_q*
    corr_sum_r2   u_corr.sum_r2_q*
}
if {[info exists ::env(LOOP_REGISTERS)]} { set loop_registers $::env(LOOP_REGISTERS) }

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    format %.3f $worst
}

# SINGLE-CYCLE CHECK
# A loop path must be a check of its own clock's group, captured one period
# after launch for setup and at the launch edge for hold. A multicycle moves
# the capture edge and a max or min delay puts the path into the path delay
# group.
proc single_cycle_problem {end} {
    if {[$end is_path_delay]} { return "[$end check_role] timed by a path delay" }
    set clock [get_property $end endpoint_clock]
    set name [get_name $clock]
    set role [$end check_role]
    if {[$end path_group_name] ne $name} { return "$role in group [$end path_group_name], not $name" }
    if {[get_name [get_property $end startpoint_clock]] ne $name} { return "$role launched by another clock" }
    if {$role ni {setup hold}} { return "ends on a $role check" }
    set launch [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set capture [expr {[sta::time_sta_ui [$end target_clk_time]] - $launch}]
    set due [expr {$role eq "setup" ? [get_property $clock period] : 0.0}]
    if {abs($capture - $due) > 1e-6} { return "$role captured [format %.3f $capture] ns after launch, not [format %.3f $due]" }
    return ""
}

# LOOP CHECK
# Each register is timed to every register of its loop that its output
# reaches, traced through disabled and constant arcs too. A false path or a
# disabled arc shows as a pair without its setup or hold check, a relaxed
# check as a single-cycle problem. An arc of the loop's logic disabled by a
# constraint fails even where another arc still times the pair.
# Returns the register count, the worst setup slack and the problems, each
# a failure word and a line.
proc loop_check {pattern} {
    set registers [get_cells -quiet $pattern]
    if {![llength $registers]} {
        return [dict create registers 0 slack "" problems [list [list unmatched "$pattern matches no register"]]]
    }
    set problems {}
    set data {}
    set clock_pins {}
    foreach cell $registers {
        set label [get_full_name $cell]
        set pin [get_pins -quiet $label/D]
        if {[llength $pin] != 1} {
            lappend problems [list unmatched "$label has no D pin"]
            continue
        }
        dict set data [get_full_name $pin] $pin
        lappend clock_pins {*}[get_pins -quiet $label/CLK]
    }
    if {![dict size $data]} { return [dict create registers 0 slack "" problems $problems] }

    # Register pairs
    set slack ""
    set reached {}
    set outputs {}
    foreach cell $registers {
        set label [get_full_name $cell]
        if {![dict exists $data $label/D]} continue
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        lappend outputs {*}$output
        set targets {}
        foreach pin [get_fanout -from $output -endpoints_only -trace_arcs all] {
            set target [get_full_name $pin]
            if {[dict exists $data $target]} { dict set targets $target [dict get $data $target] }
        }
        if {![dict size $targets]} {
            lappend problems [list untimed "$label reaches no register of the loop"]
            continue
        }
        set checks {}
        set relaxed {}
        foreach end [find_timing_paths -from $cell -to [dict values $targets] -path_delay min_max \
                -group_path_count [expr {4 * [dict size $targets]}] -endpoint_path_count 1] {
            set target [get_full_name [get_property $end endpoint]]
            set role [$end check_role]
            dict set checks $target $role 1
            set problem [single_cycle_problem $end]
            if {$problem ne ""} { dict lappend relaxed $problem $target }
            if {$role eq "setup" && ($slack eq "" || [get_property $end slack] < $slack)} { set slack [get_property $end slack] }
        }
        dict for {problem ends} $relaxed {
            lappend problems [list excepted "from $label, $problem, to [llength [lsort -unique $ends]] of the [dict size $targets] registers it reaches"]
        }
        foreach role {setup hold} {
            set missing [llength [lmap target [dict keys $targets] {
                expr {[dict exists $checks $target $role] ? [continue] : $target}
            }]]
            if {$missing} {
                lappend problems [list untimed "from $label, no $role check to $missing of the [dict size $targets] registers it reaches"]
            }
        }
        foreach target [dict keys $targets] { dict set reached $target 1 }
    }
    foreach target [dict keys $data] {
        if {![dict exists $reached $target]} { lappend problems [list untimed "$target is reached from no register of the loop"] }
    }

    # Disabled arcs
    set cone {}
    foreach pin [get_fanout -from $outputs -flat -trace_arcs all] { dict set cone [get_full_name $pin] 1 }
    set logic {}
    foreach pin [get_fanin -to [dict values $data] -flat -trace_arcs all] {
        if {[dict exists $cone [get_full_name $pin]]} { lappend logic $pin }
    }
    set inside {}
    foreach pin [concat $logic $clock_pins] { dict set inside [get_full_name $pin] 1 }
    set cells {}
    foreach pin $logic {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
    }
    foreach cell [dict values $cells] {
        foreach edge [get_timing_edges -of_objects $cell] {
            if {![sta::Edge_is_disabled_constraint $edge]} continue
            set from [get_full_name [$edge from_pin]]
            set to [get_full_name [$edge to_pin]]
            if {[dict exists $inside $from] && [dict exists $inside $to]} {
                lappend problems [list excepted "arc $from to $to disabled"]
            }
        }
    }
    if {$slack eq ""} { lappend problems [list untimed "no setup path from the loop back into it"] }
    dict create registers [dict size $data] slack $slack problems [lsort -unique $problems]
}

# The worst slack of a checked loop, or the word of its first problem.
proc loop_result {check} {
    set problems [dict get $check problems]
    if {[llength $problems]} { return [lindex $problems 0 0] }
    format %.3f [dict get $check slack]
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
        append line " $name [loop_result [loop_check $pattern]]"
    }
    append line " util [utilization_pct]"
    file mkdir $::env(FLOW_OUT)/reports
    set channel [open $::env(FLOW_OUT)/reports/$stage.summary w]
    puts $channel $line
    close $channel
    puts $line
}
