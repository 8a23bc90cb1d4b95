source flow/libs.tcl
source flow/loop_slack.tcl
source flow/samplers.tcl
set spef $::env(FLOW_OUT)/11_detail_route
read_stage_corners 11_detail_route [list slow ${spef}_slow.spef fast ${spef}_fast.spef]
set_dont_use $late_dont_use
set block [ord::get_db_block]

# CLOCK PIN SLEW
# The tree is built to keep every clock pin under ECO_CLOCK_PIN_SLEW at the
# slow corner, which leaves room under the final checks' limit at the
# typical one. The SRAM read clocks climb the tree to be early and can hang
# far from their driver; a pin still over the limit gets a buffer beside
# it, one for the pins of each net, at their centre.
proc clock_pins_over {} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW)} {
            dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $over
}

# SAMPLERS
# A sampler resolves for the setup slack of the paths from it, and the
# synchronizers' failure rate needs ECO_SAMPLER_RESOLUTION of it at the
# slow corner. The paths that leave less are held, in this session only, to
# the clock's period less that time, so that setup repair sizes and buffers
# them as it does a late path. Each must end at a clocked check, where the
# held path keeps its clocks' latency; the sampler keeps its cell, the one
# whose resolution the failure rate is fitted on.
proc sampler_short_paths {} {
    set short {}
    foreach {name clock} $::samplers {
        set cell [sampler_cell $name]
        foreach path [find_timing_paths -from [get_pins [get_full_name $cell]/CLK] -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_SAMPLER_RESOLUTION)] {
            set end [get_property $path endpoint]
            if {[get_property $path endpoint_clock] eq "" || [get_ports -quiet [get_full_name $end]] ne ""} {
                error "sampler $name: [get_full_name $end] leaves under $::env(ECO_SAMPLER_RESOLUTION) ns and is no clocked check"
            }
            dict lappend short $name $end
        }
    }
    return $short
}

# WHAT IS LEFT
proc eco_misses {} {
    list setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_SLACK)}] \
        hold [expr {[worst_hold_modes] < $::env(ECO_HOLD_SLACK)}] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] clock_slew [dict size [clock_pins_over]] \
        samplers [dict size [sampler_short_paths]]
}
set misses [eco_misses]
puts "eco: before $misses"
write_stage_summary eco_before

# REPAIR
# Only new and resized cells may move, so the rest keep their wires.
# Every net whose pins changed or moved loses its wires and is routed again.
if {[tcl::mathop::+ {*}[dict values $misses]]} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    global_route -start_incremental
    dict for {net pins} [clock_pins_over] {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set dbu [$block getDbUnitsPerMicron]
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $place \
                        -buffer_name eco_clock_slew]
        puts "eco: clock net $net: [llength $pins] pins over $::env(ECO_CLOCK_PIN_SLEW) ns buffered at\
            [format {%.1f %.1f} {*}$place] um ([join [lmap pin $pins { get_full_name $pin }] {, }])"
    }
    # A net over its slew or capacitance limit gets a strong buffer behind
    # its driver. repair_design on the whole routed block also buffered
    # nets that met their limits, and added 1.2 ns to the reset tree.
    # Each repair can cost another kind, so each kind is looked at again
    # after the one before it.
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    set limit_nets {}
    foreach line [split $limits \n] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
        if {[llength $net]} { dict set limit_nets [get_full_name $net] $net }
    }
    foreach net [dict values $limit_nets] {
        insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net -buffer_name eco_limit
    }
    puts "eco: [dict size $limit_nets] nets over a limit buffered"
    if {[dict get $misses fanout]} { repair_design }
    if {[dict get [eco_misses] setup]} { repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK) }
    if {[dict get [eco_misses] hold]} { repair_hold_modes $::env(ECO_HOLD_SLACK) }
    if {[dict get [eco_misses] setup]} { repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK) -skip_buffer_removal }
    set short [sampler_short_paths]
    if {[dict size $short]} {
        dict for {name ends} $short {
            set cell [sampler_cell $name]
            set period [get_property [get_clocks [dict get $samplers $name]] period]
            set_max_delay [expr {$period - $::env(ECO_SAMPLER_RESOLUTION)}] -from $cell -to $ends
            set_dont_touch $cell
        }
        # A net of these paths that drives several loads at a slew over
        # ECO_SAMPLER_SLEW gets a strong buffer behind its driver, which
        # setup repair alone did not add: it sized nine cells and left the
        # paths short. The repair then takes what is still short, as the
        # last repair, so that no later one undoes it.
        set slow_nets {}
        dict for {name ends} $short {
            set cell [get_full_name [sampler_cell $name]]
            foreach path [find_timing_paths -from [get_pins $cell/CLK] -to $ends -path_delay max \
                              -group_path_count 1000 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output"} continue
                    if {[get_full_name [get_cells -of_objects $pin]] eq $cell} continue
                    set net [get_nets -of_objects $pin]
                    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
                    set slew [tcl::mathfunc::max 0 {*}[lmap load $loads { get_property $load slew_max }]]
                    if {[llength $loads] > 1 && $slew > $::env(ECO_SAMPLER_SLEW)} {
                        dict set slow_nets [get_full_name $net] [list $net [llength $loads] $slew]
                    }
                }
            }
        }
        dict for {name found} $slow_nets {
            lassign $found net loads slew
            insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net -buffer_name eco_sampler
            puts "eco: sampler path net $name: $loads loads at [format %.3f $slew] ns buffered"
        }
        repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_last_gasp
        dict for {name ends} $short {
            set cell [sampler_cell $name]
            unset_path_exceptions -setup -from $cell -to $ends
            unset_dont_touch $cell
        }
        puts "eco: samplers [dict keys $short] repaired, [dict size [sampler_short_paths]] still short"
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}
check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas.rpt

# FINAL DATABASE
file mkdir $::env(FLOW_OUT)/final
write_db $::env(FLOW_OUT)/12_eco.odb
write_db $::env(FLOW_OUT)/final/bsync.odb
write_def $::env(FLOW_OUT)/final/bsync.def
write_verilog $::env(FLOW_OUT)/final/bsync.v

# FINAL PARASITICS
extract_corners $::env(FLOW_OUT)/final/bsync
puts "eco: after [eco_misses]"
write_stage_summary eco
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/eco_hold_paths.rpt
