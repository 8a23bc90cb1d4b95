source flow/libs.tcl

set corner $::env(ORDER_CORNER)
set margin $::env(ORDER_MARGIN)
read_final_corner $corner
set ::clock_tree_built 1

# CONSTRAINTS
# The clocks and the core reset pin alone, with no exception on the pin, so
# that both the latest and the earliest arrival of its assertion are timed.
# Clear arcs are timed as paths.
set core_period [expr {[info exists ::env(ORDER_PERIOD)] ? $::env(ORDER_PERIOD) : 6.25}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_clock_groups -asynchronous -group clk_core -group clk_fab
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set sta_preset_clear_arcs_enabled 1

set failures {}
proc note {line} { puts "reset_order: $line" }

# A bad input for the check's own test: the wire into seen_q made slow.
if {[info exists ::env(ORDER_SEEN_DELAY)]} {
    set seen_pin [get_pins u_core_reset_edge.seen_q*/D]
    set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $seen_pin] -filter "direction == output"] \
        -to $seen_pin $::env(ORDER_SEEN_DELAY)
    note "wire into seen_q annotated with $::env(ORDER_SEEN_DELAY) ns"
}

# REGISTERS
# The edge-reset registers are those whose clear the edge copy reaches; the
# others that the core reset reaches are cleared at once.
proc fanout_pins {pin names} {
    set ends {}
    foreach end [get_fanout -from [get_pins $pin] -endpoints_only -flat] {
        if {[get_name $end] in $names} { lappend ends [get_full_name $end] }
    }
    return $ends
}
set seen [get_cells -quiet u_core_reset_edge.seen_q*]
set edge_copy [get_cells -quiet u_core_reset_edge.edge_q*]
set source [get_cells -quiet u_core_reset_sync.sync_q*]
if {[llength $seen] != 1 || [llength $edge_copy] != 1 || [llength $source] != 1} {
    lappend failures "the reset edge flops or the synchronizer's output stage not found"
} else {
    set seen [get_full_name $seen]
    set edge_clears [fanout_pins [get_full_name $edge_copy]/Q RESET_B]
    set edge_gates [fanout_pins [get_full_name $edge_copy]/Q GATE]
    set all_clears [fanout_pins [get_full_name $source]/Q RESET_B]
    set at_once {}
    foreach pin $all_clears {
        if {$pin ni $edge_clears} { lappend at_once $pin }
    }
    set edge_cells [lmap pin $edge_clears { get_full_name [get_cells -of_objects [get_pins $pin]] }]
    set edge_data [get_pins -quiet [concat [lmap cell $edge_cells { string cat $cell /D }] $edge_gates]]
    note "[llength $edge_clears] edge-reset registers and [llength $edge_gates] of their clock gates, [llength $at_once] registers cleared at once"
    if {![llength $edge_clears] || ![llength $at_once] || ![llength $edge_data]} {
        lappend failures "no edge-reset or no at-once register found"
    }
}

# ORDER
# The SRAM hold samples the reset at seen_q. On an edge where seen_q misses
# the reset, no edge-reset register or clock gate may take a value that a
# register cleared at once has already changed. The earliest such change
# must therefore reach an edge-reset register's D, or its gate's enable,
# later than the latest reset reaches seen_q's D, by the clock skew between
# them and the margin.
if {![llength $failures]} {
    set late [lindex [find_timing_paths -from [get_ports rst_core_n] -to [get_pins $seen/D] -path_delay max] 0]
    set early [lindex [find_timing_paths -from [get_ports rst_core_n] -through [get_pins $at_once] -to $edge_data \
        -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$late eq "" || $early eq ""} {
        lappend failures "no timed path from rst_core_n to seen_q or through a clear to an edge-reset register"
    } else {
        set late_arrival [get_property [lindex [get_property $late points] end] arrival]
        set early_arrival [get_property [lindex [get_property $early points] end] arrival]
        set early_end [get_full_name [get_property $early endpoint]]
        set early_cell [get_full_name [get_cells -of_objects [get_property $early endpoint]]]
        set skew [expr {[get_property [get_pins $early_cell/CLK] arrival_max_rise] - [get_property [get_pins $seen/CLK] arrival_min_rise]}]
        set lead [expr {$early_arrival - $late_arrival - $skew}]
        note [format "%s: reset at seen_q/D %.3f ns (latest), first change at %s %.3f ns (earliest), clock skew %.3f ns, lead %.3f ns, margin %.3f ns" \
            $corner $late_arrival $early_end $early_arrival $skew $lead $margin]
        if {$lead < $margin} { lappend failures [format "lead %.3f ns under the margin of %.3f ns" $lead $margin] }
        with_output_to_variable text {
            report_checks -from [get_ports rst_core_n] -through [get_pins $at_once] -to $edge_data -path_delay min \
                -format full_clock_expanded -digits 3
        }
        puts $text
    }
}

if {[llength $failures]} {
    foreach failure $failures { note "FAIL $failure" }
    exit 1
}
note "PASS at $corner"
