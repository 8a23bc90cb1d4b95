source flow/libs.tcl
source flow/loop_slack.tcl

set corner $::env(CHECK_CORNER)
read_final_corner $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures {}
set report {}
proc note {line} { global report; lappend report $line; puts "final_checks: $line" }

# REGISTER LATENCIES
# A register's latency is midway between its early and late arrival.
# Clock gates and SRAMs are not sinks of the tree and are kept apart.
proc latency {pin} { expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2} }

set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk_|rst_|scan_en$|test_mode$)}]
set port_pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
set port_cells {}
foreach pin $port_pins { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }

foreach clock {clk_core clk_fab} {
    set period [get_property [get_clocks $clock] period]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match *lgcp* $master]} continue
        if {$master in $macro_masters} {
            dict set macros [get_full_name $pin] [latency $pin]
        } else {
            dict set registers [get_full_name $pin] [list [latency $pin] [dict exists $port_cells [get_full_name $cell]]]
        }
    }
    set times [lmap {name value} $registers { lindex $value 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    note [format "%s %s registers %d insertion %.3f to %.3f mean %.3f skew %.3f ns" \
        $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]

    # Port registers stay within 2% of the period or 300 ps of the mean.
    set bound [expr {max(0.02 * $period, 0.3)}]
    set worst 0
    set count 0
    dict for {name value} $registers {
        lassign $value time on_port
        if {!$on_port} continue
        incr count
        set worst [expr {max($worst, abs($time - $mean))}]
    }
    note [format "%s %s port registers %d farthest %.3f ns from the mean (bound %.3f)" $clock $corner $count $worst $bound]
    if {$worst > $bound} { lappend failures "$clock $corner: a port register lies [format %.3f $worst] ns from the mean" }
    dict for {name time} $macros {
        note [format "%s %s %s %+.3f ns from the mean" $clock $corner $name [expr {$time - $mean}]]
    }

    # Clock pin slew at the typical corner stays under 150 ps.
    set slew [tcl::mathfunc::max {*}[lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin slew_max }]]
    note [format "%s %s largest clock pin slew %.0f ps" $clock $corner [expr {1000 * $slew}]]
    if {$corner eq "typ" && $slew > 0.150} { lappend failures "$clock: clock pin slew [format %.0f [expr {1000 * $slew}]] ps at typ" }
}

# FANOUT OF CLOCK AND SCAN ENABLE NETS
# Liberty's limit of 8 holds on clock nets too. scan_en is followed down its
# buffer tree.
set limit 8
set worst_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst_clock [expr {max($worst_clock, [llength [$net getITerms]] - 1)}]
}
note "clock nets: largest fanout $worst_clock"
if {$worst_clock > $limit} { lappend failures "a clock net drives $worst_clock pins" }

set queue [list [$block findNet scan_en]]
set tree_nets 0
set worst_scan 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    incr tree_nets
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    set worst_scan [expr {max($worst_scan, [llength $loads])}]
    foreach term $loads {
        set master [[[$term getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
        foreach out [[$term getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
    }
}
note "scan_en: $tree_nets nets in its tree, largest fanout $worst_scan"
if {$worst_scan > $limit} { lappend failures "a scan_en net drives $worst_scan pins" }

# LOOPS
# A loop that matches no register, has no timed path or carries an exception
# fails with each problem named.
foreach {name pattern} $loop_registers {
    set check [loop_check $pattern]
    set problems [dict get $check problems]
    set result [loop_result $check]
    if {[llength $problems]} {
        note "loop $name $corner $result"
        foreach problem $problems { lappend failures "loop $name: [lindex $problem 1]" }
        continue
    }
    note "loop $name $corner [dict get $check registers] registers worst slack $result ns"
    if {$result < 0} { lappend failures "loop $name misses by $result ns at $corner" }
}

# UTILIZATION
if {$corner eq "slow"} {
    set utilization [utilization_pct]
    note "utilization $utilization%"
    if {$utilization > $::env(FINAL_UTIL_MAX)} { lappend failures "utilization $utilization% over $::env(FINAL_UTIL_MAX)%" }
}

# The tests of the checks write their reports elsewhere, in CHECK_REPORT.
set report_file $::env(FLOW_OUT)/reports/final_checks_$corner.rpt
if {[info exists ::env(CHECK_REPORT)]} { set report_file $::env(CHECK_REPORT) }
set channel [open $report_file w]
puts $channel [join $report \n]
foreach failure $failures { puts $channel "FAIL $failure" }
close $channel
foreach failure $failures { puts "final_checks: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "final_checks: $corner passed"
