source flow/libs.tcl

set corner $::env(SYNC_CORNER)
read_final_corner $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set failures {}
proc note {line} { puts "sync_timing: $line" }

source flow/samplers.tcl

# The foreign reset that each sampler may take across the clocks.
set sampler_sources {
    u_mac_if.core_seen_q      u_core_reset_sync.sync_q
    u_cfg_regs.drops_clear_q  u_fab_reset_sync.sync_q
    u_cfg_regs.missed_clear_q u_fab_reset_sync.sync_q
}
proc sampler_crossing {start end} {
    foreach {name source} $::sampler_sources {
        set sampler [string map {. \\.} $name]
        set origin [string map {. \\.} $source]
        if {[regexp "^$sampler\\$\[^/\]*/D$" $end] && [regexp "^$origin\\$\[^/\]*/Q$" $start]} { return 1 }
    }
    return 0
}

# CROSSINGS
# Every path between the clocks must end on a synchronizer's first stage, on
# a sampler or on the reset of a reset synchronizer, or start at a FIFO
# word, which the synchronized pointers qualify. The one port that a
# foreign reset reaches is mac_in_ready, which drops with the core reset.
# Each endpoint is listed with every distinct start point, so a second
# source behind a FIFO word is not hidden.
set clocks {clk_core clk_fab}
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        set counts {synchronizer 0 sampler 0 reset 0 word 0 port 0}
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {[regexp {\.meta_q(\[[0-9]+\])?\$[^/]*/D$} $end]} {
                dict incr counts synchronizer
            } elseif {[sampler_crossing $start $end]} {
                dict incr counts sampler
            } elseif {[regexp {^u_[a-z_]*reset[a-z_]*_sync\.(meta|sync)_q\$[^/]*/RESET_B$} $end]} {
                dict incr counts reset
            } elseif {[regexp {_fifo\.g_word\[[0-9]+\]\.word_q\[[0-9]+\]\$[^/]*/Q$} $start]} {
                dict incr counts word
            } elseif {$from eq "clk_core" && $end eq "mac_in_ready" && [regexp {^u_core_reset_sync\.sync_q\$[^/]*/Q$} $start]} {
                dict incr counts port
            } else {
                lappend failures "crossing from $start to $end is not synchronized"
            }
        }
        note [format "crossings %s to %s: %d paths, %d into synchronizers, %d into samplers, %d into reset synchronizers, %d from FIFO words, %d to mac_in_ready" \
            $from $to [llength $paths] [dict get $counts synchronizer] [dict get $counts sampler] [dict get $counts reset] \
            [dict get $counts word] [dict get $counts port]]
        if {![llength $paths]} { lappend failures "no path from $from to $to" }
    }
}

# RESOLUTION TIME
# The first stage resolves for the setup slack of its path into the second
# stage. That slack is taken as it stands: late derate, clock uncertainty,
# the second stage's setup and the first stage's nominal clock-to-Q are all
# in it already.
set first_stages [get_cells -quiet -hierarchical *meta_q*]
if {![llength $first_stages]} { lappend failures "no synchronizer first stage in the netlist" }

set core_period [get_property [get_clocks clk_core] period]
set report [open $::env(SYNC_REPORT) w]
puts $report [join {corner clk_core_ns synchronizer bit kind clock period_ns first_stage master second_stage cells_between clock_to_q_ns slack_ns} \t]
foreach cell [lsort [lmap cell $first_stages { get_full_name $cell }]] {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.*)\.meta_q(\[([0-9]+)\])?\$} $cell -> group - bit]} {
        lappend failures "$cell: name does not give its synchronizer"
        continue
    }
    if {$bit eq ""} { set bit 0 }
    set kind [expr {[regexp {reset[a-z_]*_sync$} $group] ? "reset" : "data"}]

    # Second stage: the one register whose D the first stage drives.
    set seconds {}
    foreach pin [get_fanout -from [get_pins $cell/Q] -endpoints_only -flat] {
        if {[get_property $pin direction] ne "input" || [get_name $pin] ne "D"} continue
        lappend seconds [get_full_name [get_cells -of_objects $pin]]
    }
    if {[llength $seconds] != 1} {
        lappend failures "$cell drives [llength $seconds] register D pins, not one"
        continue
    }
    set second [lindex $seconds 0]

    set paths [find_timing_paths -from [get_pins $cell/CLK] -to [get_pins $second/D] -path_delay max]
    if {[llength $paths] != 1} {
        lappend failures "$cell: no timed path to $second/D"
        continue
    }
    set path [lindex $paths 0]
    set clock [get_name [get_property $path endpoint_clock]]
    set period [get_property [get_clocks $clock] period]
    set slack [get_property $path slack]

    # Clock-to-Q of the first stage and the cells between the stages
    set clock_arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
    set q_arrival ""
    set between {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq "$cell/Q"} { set q_arrival [get_property $point arrival] }
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {$owner ne $cell && $owner ne $second} { dict set between $owner 1 }
    }
    if {$q_arrival eq ""} {
        lappend failures "$cell: path to $second does not start at its Q pin"
        continue
    }
    set clock_to_q [expr {$q_arrival - $clock_arrival}]
    set cells [dict size $between]

    puts $report [join [list $corner [format %.2f $core_period] $group $bit $kind $clock [format %.2f $period] \
        $cell $master $second $cells [format %.4f $clock_to_q] [format %.4f $slack]] \t]
    note [format "%s %s %s bit %s %s %s %s slack %.3f ns clock-to-Q %.3f ns, between: %s" \
        $corner $clock $group $bit $kind $master [get_property [get_cells $second] ref_name] $slack $clock_to_q \
        [expr {$cells ? [join [lmap owner [dict keys $between] { format "%s (%s)" $owner [get_property [get_cells $owner] ref_name] }] ", "] : "none"}]]
}

# A sampler resolves for the worst setup slack of the paths from it.
foreach {name clock} $samplers {
    set cells [get_cells -quiet $name*]
    if {[llength $cells] != 1} {
        lappend failures "$name: [llength $cells] registers, not one"
        continue
    }
    set cell [get_full_name [lindex $cells 0]]
    set paths [find_timing_paths -from [get_pins $cell/CLK] -path_delay max -sort_by_slack]
    if {![llength $paths]} {
        lappend failures "$cell: no timed path from it"
        continue
    }
    set path [lindex $paths 0]
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
        lappend failures "$cell: worst path captured by [get_name [get_property $path endpoint_clock]], not $clock"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set slack [get_property $path slack]
    set clock_arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
    set q_arrival ""
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq "$cell/Q"} { set q_arrival [get_property $point arrival] }
    }
    if {$q_arrival eq ""} {
        lappend failures "$cell: worst path does not start at its Q pin"
        continue
    }
    set clock_to_q [expr {$q_arrival - $clock_arrival}]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [join [list $corner [format %.2f $core_period] $name 0 reset $clock [format %.2f $period] \
        $cell [get_property [get_cells $cell] ref_name] $end - [format %.4f $clock_to_q] [format %.4f $slack]] \t]
    note [format "%s %s %s sampler slack %.3f ns to %s, clock-to-Q %.3f ns" $corner $clock $name $slack $end $clock_to_q]
}
close $report

note "[llength $first_stages] first stages and [expr {[llength $samplers] / 2}] samplers at $corner, clk_core [format %.2f $core_period] ns"
if {[llength $failures]} {
    foreach failure $failures { note "FAIL $failure" }
    exit 1
}
