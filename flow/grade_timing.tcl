source flow/libs.tcl
source flow/loop_slack.tcl

# TIMING AT THE 142 MHZ GRADE
# The final layout at one corner under the functional constraints with
# clk_core at 7.04 ns: worst setup and hold, and the two loops.
set corner $::env(GRADE_CORNER)
read_final_corner $corner
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

if {$corner eq "slow"} { write_sdc -no_timestamp $::env(GRADE_SDC_OUT) }

set period [get_property [get_clocks clk_core] period]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "grade_timing: %s clk_core %.2f ns setup %.3f hold %.3f" $corner $period $setup $hold]
set problems {}
foreach {name pattern} $loop_registers {
    set check [loop_check $pattern]
    append line " $name [loop_result $check]"
    foreach problem [dict get $check problems] { lappend problems "$name: [lindex $problem 1]" }
}
puts $line
set channel [open $::env(GRADE_REPORT) w]
puts $channel $line
close $channel
if {abs($period - $::env(GRADE_PERIOD_NS)) > 1e-6} {
    puts "grade_timing: FAIL clk_core is $period ns, not $::env(GRADE_PERIOD_NS)"
    exit 1
}
if {$setup < 0 || $hold < 0} {
    puts "grade_timing: FAIL negative slack"
    exit 1
}
if {[llength $problems]} {
    foreach problem $problems { puts "grade_timing: FAIL loop $problem" }
    exit 1
}
puts "grade_timing: $corner passed"
