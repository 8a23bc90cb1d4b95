source flow/libs.tcl
source flow/loop_slack.tcl
source flow/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
read_final_corner $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures {}
proc fail {text} { global failures; lappend failures $text; puts "handoff_loops: FAIL $text" }

# SINGLE-CYCLE CHECK
# A loop path must be a setup check in its own clock's group, captured one
# period after launch. A multicycle moves the capture edge, a max or min
# delay puts the path into the path delay group, and a false path leaves
# the register without a path, so each of them fails here.
proc single_cycle_problem {ends} {
    if {![llength $ends]} { return "no timed path" }
    if {[llength $ends] > 1} { return "paths in [llength $ends] groups: [lmap end $ends { $end path_group_name }]" }
    set end [lindex $ends 0]
    set clock [get_property $end endpoint_clock]
    set name [get_name $clock]
    if {[$end is_path_delay]} { return "timed by a path delay, not by $name" }
    if {[$end path_group_name] ne $name} { return "in group [$end path_group_name], not $name" }
    if {[get_name [get_property $end startpoint_clock]] ne $name} { return "launched by another clock" }
    if {[$end check_role] ne "setup"} { return "ends on a [$end check_role] check" }
    set launch [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set capture [sta::time_sta_ui [$end target_clk_time]]
    set period [get_property $clock period]
    if {abs($capture - $launch - $period) > 1e-6} { return "captured [format %.3f [expr {$capture - $launch}]] ns after launch, not [format %.3f $period]" }
    return ""
}

# LOOPS
# Every register of a loop must reach the loop and be reached from it by
# single-cycle paths alone, and the worst of them must meet setup.
set summary {}
set paths {}
foreach {name pattern} $loop_registers {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        fail "$name: $pattern matches no register"
        continue
    }
    foreach cell $cells {
        set label [get_full_name $cell]
        set data [get_pins -quiet $label/D]
        if {[llength $data] != 1} {
            fail "$name: $label has no D pin"
            continue
        }
        set problem [single_cycle_problem [find_timing_paths -from $cells -to $data -path_delay max -group_path_count 1]]
        if {$problem ne ""} { fail "$name: into $label, $problem" }
        set problem [single_cycle_problem [find_timing_paths -from $cell -to $cells -path_delay max -group_path_count 1]]
        if {$problem ne ""} { fail "$name: from $label, $problem" }
    }

    set worst [lindex [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        fail "$name: no path"
        continue
    }
    set clock [get_property $worst endpoint_clock]
    set slack [get_property $worst slack]
    if {$slack < 0} { fail "$name: slack [format %.3f $slack] ns" }
    lappend summary [format "%-15s %9d %11.3f  %-8s %7.3f %7.3f" $name [llength $cells] $slack [$worst path_group_name] \
        [get_property $clock period] [sta::time_sta_ui [$worst target_clk_time]]]
    with_output_to_variable text {
        report_checks -from $cells -to $cells -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 3
    }
    lappend paths "$name ([llength $cells] registers, $pattern)" $text
}

# REPORT
set channel [open $::env(HANDOFF_REPORT) w]
puts $channel "Single-cycle loops at the $corner corner: $::env(FLOW_OUT)/final/bsync.odb with bsync_$corner.spef, $sdc"
puts $channel "Each register of a loop reaches the loop, and is reached from it, only by setup checks of its own clock one period apart.\n"
puts $channel [format "%-15s %9s %11s  %-8s %7s %7s" loop registers "slack (ns)" group period capture]
foreach line $summary { puts $channel $line }
foreach failure $failures { puts $channel "FAIL $failure" }
foreach {title text} $paths {
    puts $channel "\n[string repeat = 78]\n$title\n[string repeat = 78]"
    puts $channel $text
}
close $channel

if {[llength $failures]} { exit 1 }
puts "handoff_loops: $corner passed"
foreach line $summary { puts "handoff_loops: $line" }
