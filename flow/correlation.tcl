source flow/libs.tcl
source flow/final_parasitics.tcl

# EXTRACTION
# CORRELATION_EXTRACT names a folder: the final layout is extracted into it
# at the kit's via resistance, and nothing is timed.
if {[info exists ::env(CORRELATION_EXTRACT)]} {
    read_db $::env(FLOW_OUT)/final/bsync.odb
    extract_final $::env(CORRELATION_EXTRACT)
    puts "correlation: extracted into $::env(CORRELATION_EXTRACT)"
    exit
}

# SETTING
# With no input given, the final layout is read as the final checks read it.
# Each of CORRELATION_CELLS, CORRELATION_MACROS and CORRELATION_SPEF that is
# given replaces the flow's own input at the corner. CORRELATION_SDC gives
# the constraints as sign-off held them, written in the units of
# CORRELATION_SDC_UNITS, in place of the flow's. Sign-off reads its SPEF
# once more after the constraints, and CORRELATION_REREAD=1 does the same.
set corner $::env(CORRELATION_CORNER)
foreach name {CELLS MACROS SPEF SDC SDC_UNITS REREAD} { set given($name) [expr {[info exists ::env(CORRELATION_$name)] ? $::env(CORRELATION_$name) : ""}] }
if {$given(CELLS) eq "" && $given(MACROS) eq "" && $given(SPEF) eq ""} {
    read_final_corner $corner
} else {
    lassign [dict get $final_views $corner] cell_view macro_view spef_suffix
    set cells [expr {$given(CELLS) ne "" ? $given(CELLS) : "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib"}]
    set macros [expr {$given(MACROS) ne "" ? $given(MACROS) : [lmap master $macro_masters { set _ $kit/sg13g2_sram/lib/${master}_$macro_view.lib }]}]
    foreach file [concat $cells $macros] { read_liberty $file }
    read_db $::env(FLOW_OUT)/final/bsync.odb
    set spef [expr {$given(SPEF) ne "" ? $given(SPEF) : "$::env(FLOW_OUT)/final/bsync$spef_suffix.spef"}]
    read_spef $spef
}
set ::clock_tree_built 1
if {$given(SDC) ne ""} {
    set_cmd_units {*}$given(SDC_UNITS)
    read_sdc $given(SDC)
    set_cmd_units -time ns -capacitance pF -resistance kohm
} else {
    read_sdc $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]
if {$given(REREAD) eq "1"} { read_spef $spef }

# PATH ENDS
# A startpoint given as an output pin (a flop's Q, an SRAM's DOUT) is
# reached through that pin, so that only its own clock pin launches.
proc find_end {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {[llength $pins] != 1} { error "correlation: $name names [llength $pins] pins" }
    return $pins
}

proc launch_option {pin} {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { return -through }
    return -from
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Clock arrival at the pin that launches: the clock pin with an arc to the
# startpoint, the startpoint itself where it is a clock pin, or 0 at a port.
proc launch_latency {start delay} {
    if {[get_property $start is_port]} { return 0.0 }
    set launcher $start
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock==1"] {
        if {[llength [get_timing_edges -from $pin -to $start]]} { set launcher $pin }
    }
    if {![get_property $launcher is_clock]} { error "correlation: no clock pin launches [get_full_name $start]" }
    get_property $launcher arrival_${delay}_rise
}

# TIMING
set in [open $::env(CORRELATION_PATHS)]
set out [open $::env(CORRELATION_OUT) w]
puts $out [join {record class delay from to slack arrival required launch capture crpr check} \t]
set count 0
while {[gets $in line] >= 0} {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] class delay from to
    set start [find_end $from]
    set finish [find_end $to]
    set ends [find_timing_paths -path_delay $delay [launch_option $start] $start -to $finish -group_path_count 1]
    if {![llength $ends]} { error "correlation: no $delay path from $from to $to" }
    set end [lindex $ends 0]
    set launch [launch_latency $start $delay]
    set arrival [ns [$end data_arrival_time]]
    puts $out [join [list path $class $delay $from $to [format %.4f [get_property $end slack]] $arrival \
        [ns [$end data_required_time]] [format %.4f $launch] [ns [$end target_clk_delay]] \
        [ns [$end check_crpr]] [ns [$end margin]]] \t]
    set nets {}
    foreach point [get_property $end points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
    }
    puts $out [join [list nets $class $delay {*}$nets] \t]
    incr count
}
close $in
close $out
puts "correlation: $corner timed $count paths"
