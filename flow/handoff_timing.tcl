# CORNER VIEWS
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set handoff_views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# VIEW CONSTRAINTS
# The mode's SDC (func.sdc unless named) is read from a copy of constraints/
# without its set_driving_cell lines, whose cell would otherwise count into
# every arc of a view. The lines left out are returned, to be run once the
# view is written. A line named file:number in drop is left out as well.
proc read_view_sdc {folder {drop ""} {sdc func.sdc}} {
    set drivers {}
    set dropped ""
    file mkdir $folder/constraints
    foreach path [glob constraints/*.sdc] {
        set name [file tail $path]
        set source [open $path]
        set target [open $folder/constraints/$name w]
        set number 0
        foreach line [split [read $source] \n] {
            incr number
            if {"$name:$number" eq $drop} {
                set dropped $line
                continue
            }
            if {[string match "set_driving_cell *" $line]} {
                lappend drivers $line
                continue
            }
            puts $target $line
        }
        close $source
        close $target
    }
    if {$drop ne "" && $dropped eq ""} { error "read_view_sdc: no line $drop in constraints/" }
    if {$drop ne ""} { puts "read_view_sdc: left out $drop: $dropped" }
    if {![llength $drivers]} { error "read_view_sdc: constraints/common.sdc sets no driving cell" }

    set ::clock_tree_built 1
    set here [pwd]
    cd $folder
    read_sdc constraints/$sdc
    cd $here
    file delete -force $folder
    set_propagated_clock [all_clocks]

    # The core reset drops mac_in_ready through a gate, at once (interface,
    # Resets). The chip takes that drop as asynchronous, so the views carry
    # no clk_core arc on the port, and the flat block is timed the same way.
    # The view writer keeps arcs under exceptions, so the arc is disabled in
    # the last cell of the path that no clk_fab path to the port passes.
    set port [get_ports mac_in_ready]
    set cuts {}
    for {set round 0} {$round < 4} {incr round} {
        set path [lindex [find_timing_paths -from [get_clocks clk_core] -to $port -path_delay max] 0]
        if {$path eq ""} break
        set pins [lmap point [get_property $path points] { get_property $point pin }]
        set cut ""
        for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -1} {
            set from [lindex $pins $index]
            set to [lindex $pins [expr {$index + 1}]]
            if {[get_property $from direction] ne "input" || [get_property $to direction] ne "output"} continue
            if {[llength [find_timing_paths -from [get_clocks clk_fab] -through $from -to $port -path_delay max]]} continue
            set cut [get_cells -of_objects $from]
            set_disable_timing -from [get_property $from lib_pin_name] -to [get_property $to lib_pin_name] $cut
            lappend cuts [get_full_name $cut]
            break
        }
        if {$cut eq ""} break
    }
    if {![llength $cuts] || [llength [find_timing_paths -from [get_clocks clk_core] -to $port -path_delay max]]} {
        error "read_view_sdc: the clk_core arc of mac_in_ready could not be cut"
    }
    puts "read_view_sdc: clk_core arc of mac_in_ready cut in [join $cuts {, }]"
    return $drivers
}

# PORT SLACKS
# Worst setup (max) or hold (min) slack of one port bit, none where no path
# of it is timed.
proc port_slack {port direction delay} {
    set object [get_ports -quiet $port]
    if {[llength $object] != 1} { error "port_slack: no port $port" }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# One line a port bit of the list: name, direction, setup and hold slack.
proc write_port_slacks {port_list file} {
    set source [open $port_list]
    set lines [split [string trim [read $source]] \n]
    close $source
    if {![llength $lines]} { error "write_port_slacks: $port_list is empty" }
    set target [open $file w]
    foreach line $lines {
        lassign $line port direction
        if {$direction ni {input output}} { error "write_port_slacks: $port is $direction" }
        puts $target "$port $direction [port_slack $port $direction max] [port_slack $port $direction min]"
    }
    close $target
}
