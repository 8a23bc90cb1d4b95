source flow/libs.tcl

# CORNER
# One corner a session, on a sign-off run's layout, parasitics and activity.
set corner $::env(DROOP_CORNER)
if {![dict exists $final_views $corner]} { error "droop_power: no views for corner $corner" }
lassign [dict get $final_views $corner] cell_view macro_view
set run $::env(DROOP_SIGNOFF_DIR)
set def $::env(DROOP_DEF)
set out $::env(DROOP_POWER_DIR)
foreach input [list $def $run/parasitics/$cell_view.spef $run/activity/activity.tcl] {
    if {![file readable $input]} { error "droop_power: cannot read $input" }
}

# VIEWS
# The platform's copy of a Liberty file where it has one, as sign-off reads.
proc platform_liberty {path} {
    set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $path]
    read_liberty [expr {[file exists $copy] ? $copy : $path}]
}
platform_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters { platform_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib }

# LAYOUT
read_kit_lef
read_def $def
read_spef $run/parasitics/$cell_view.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The sign-off workload's toggle rates (per second) and duties, pin by pin,
# as sign-off gave them to its own power table.
set activity [dict create]
set channel [open $run/activity/activity.tcl]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set activity [string map {\\ {}} $name] [list $rate $duty]
    }
}
close $channel
if {![dict size $activity]} { error "droop_power: no activity in $run/activity/activity.tcl" }

set missing {}
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[[$pin instance] liberty_cell] eq "NULL"} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $activity $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $activity $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
}
foreach port [all_inputs -no_clocks] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $activity $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
}
if {[llength $missing]} {
    error "droop_power: [llength $missing] pins and ports without the workload's activity (first [lrange $missing 0 2])"
}

# POWER TABLE
set scene [sta::cmd_scene]
set table [open $out/power_$corner.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
}
close $table

# WINDOW
# Clock to output of every clk_core register on the layout, from the rising
# clock edge to the later of its outputs' edges.
set delays {}
set registers 0
foreach register [all_registers -clock clk_core -edge_triggered] {
    if {[lsearch -exact $macro_masters [get_property $register ref_name]] >= 0} continue
    incr registers
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    set worst 0.0
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
        foreach edge [get_timing_edges -from $clock_pin -to $output] {
            foreach name {delay_max_rise delay_max_fall} {
                set value [get_property $edge $name]
                if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
            }
        }
    }
    if {$worst > 0} { lappend delays $worst }
}
if {[llength $delays] < 100} { error "droop_power: [llength $delays] clock to output delays found" }
set delays [lsort -real $delays]
set count [llength $delays]
proc quantile {sorted share} { lindex $sorted [expr {int($share * ([llength $sorted] - 1))}] }

set figures [open $out/timing_$corner.tsv w]
puts $figures "figure\tvalue"
puts $figures "registers\t$registers"
puts $figures "timed_registers\t$count"
foreach share {0.5 0.9 0.99} {
    puts $figures "clock_to_output_p[expr {int($share * 100)}]_ns\t[quantile $delays $share]"
}
puts $figures "clock_to_output_max_ns\t[lindex $delays end]"
puts $figures "total_power_w\t$total"
close $figures

puts [format "droop_power: %s, %d pins annotated, total %.3f mW" $corner $annotated [expr {$total * 1e3}]]
puts [format "droop_power: %s, clock to output of %d registers: median %.3f ns, 90%% %.3f ns, max %.3f ns" \
    $corner $count [quantile $delays 0.5] [quantile $delays 0.9] [lindex $delays end]]
