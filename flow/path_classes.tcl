# WORST PATHS BY CLASS
# Reads one stage's database (PATHS_STAGE) and writes the worst setup slack
# of each class of path at the slow corner into reports/PATHS_STAGE.classes:
# the two loops, the SRAM reads and writes, the ports by edge, clock gate
# enables, scan ports, and each unit's register-to-register paths. Before
# the clock tree the clocks are ideal; from the tree on they are propagated,
# with placement parasitics, or with the stage's extracted ones where
# PATHS_SPEF names them. A class that matches no path is written "none",
# and a class that matches no pin at all stops the script.
#
# PATHS_STAGE=final reads the final layout at one corner (PATHS_CORNER) as
# the final checks read it, and PATHS_DELAY=min gives the worst hold slack in place of setup. That report
# is reports/final_CORNER_DELAY.classes.
source flow/libs.tcl
source flow/loop_slack.tcl
set stage $::env(PATHS_STAGE)
set delay [expr {[info exists ::env(PATHS_DELAY)] ? $::env(PATHS_DELAY) : "max"}]
if {$delay ni {max min}} { error "path_classes: PATHS_DELAY is max or min, not $delay" }
set report $::env(FLOW_OUT)/reports/$stage.classes
if {$stage eq "final"} {
    set corner $::env(PATHS_CORNER)
    read_final_corner $corner
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set report $::env(FLOW_OUT)/reports/final_${corner}_$delay.classes
} elseif {[lindex [split $stage _] 0] >= 9} {
    if {[info exists ::env(PATHS_SPEF)]} {
        read_stage_corners $stage [list slow $::env(PATHS_SPEF)_slow.spef fast $::env(PATHS_SPEF)_fast.spef]
    } else {
        read_stage_corners $stage
    }
} else {
    read_stage $stage
    estimate_parasitics -placement
}

proc need {kind pattern objects} {
    if {![llength $objects]} { error "path_classes: no $kind matches $pattern" }
    return $objects
}
proc pins_of {pattern} { need pins $pattern [get_pins -quiet $pattern] }
proc cells_of {pattern} { need cells $pattern [get_cells -quiet $pattern] }
proc ports_of {pattern} { need ports $pattern [get_ports -quiet $pattern] }

# One line a class: name, worst slack, and the worst path's ends.
set out [open $report w]
proc class {name args} {
    global out delay
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        set line [format "%-28s %8s" $name none]
    } else {
        set path [lindex $paths 0]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set line [format "%-28s %8.3f  %s -> %s" $name [get_property $path slack] $from $to]
    }
    puts $out $line
    puts "path_classes: $line"
}

set srams {u_corr.u_dl1.u_mem u_corr.u_dl2.u_mem u_ctx.u_ctx.u_mem
    u_seeds.g_bank[0].u_seed.u_mem u_seeds.g_bank[1].u_seed.u_mem
    u_seeds.g_bank[2].u_seed.u_mem u_seeds.g_bank[3].u_seed.u_mem}
set sram_names {dl1 dl2 ctx seed0 seed1 seed2 seed3}

# LOOPS
foreach {name pattern} $loop_registers {
    set cells [cells_of $pattern]
    class loop_$name -from $cells -to $cells
}

# SRAM READS AND WRITES
foreach inst $srams name $sram_names {
    set cell [cells_of $inst]
    class sram_read_$name -from $cell
    class sram_write_$name -to [pins_of $inst/*]
}

# PORTS
foreach {edge pattern} {west dec_* east fft_* south eq_* north mac_* scan scan_*} {
    set ports [ports_of $pattern]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    if {[llength $inputs]} { class in_$edge -from $inputs }
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $outputs]} { class out_$edge -to $outputs }
}

# CLOCK GATE ENABLES
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "lib_pin_name == GATE"]
class clock_gate_enable -to [need pins "clock gate GATE" $gates]

# EACH UNIT, REGISTER TO REGISTER
set units {}
foreach cell [all_registers -edge_triggered] {
    if {[regexp {^(u_[a-z0-9_]+)\.} [get_full_name $cell] -> unit]} { dict lappend units $unit $cell }
}
set launch [all_registers -clock_pins]
foreach unit [lsort [dict keys $units]] {
    class unit_$unit -from $launch -to [dict get $units $unit]
}
close $out
