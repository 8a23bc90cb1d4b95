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

# LOOPS
# Every register of a loop must be timed to each register of the loop that
# it reaches by single-cycle checks alone, and the worst of them must meet
# setup.
set summary {}
set paths {}
foreach {name pattern} $loop_registers {
    set check [loop_check $pattern]
    foreach problem [dict get $check problems] { fail "$name: [lindex $problem 1]" }
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} continue

    set worst [lindex [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        fail "$name: no path"
        continue
    }
    set clock [get_property $worst endpoint_clock]
    set slack [get_property $worst slack]
    if {$slack < 0} { fail "$name: slack [format %.3f $slack] ns" }
    lappend summary [format "%-15s %9d %11.3f  %-8s %7.3f %7.3f" $name [dict get $check registers] $slack [$worst path_group_name] \
        [get_property $clock period] [sta::time_sta_ui [$worst target_clk_time]]]
    with_output_to_variable text {
        report_checks -from $cells -to $cells -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 3
    }
    lappend paths "$name ([llength $cells] registers, $pattern)" $text
}

# REPORT
set channel [open $::env(HANDOFF_REPORT) w]
puts $channel "Single-cycle loops at the $corner corner: $::env(FLOW_OUT)/final/bsync.odb with bsync_$corner.spef, $sdc"
puts $channel "Each register of a loop is timed to every register of the loop that it reaches, by setup checks of its own clock one period apart and hold checks at the launch edge, with no disabled arc.\n"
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
