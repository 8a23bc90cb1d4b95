source flow/libs.tcl

set corner $::env(CHECK_CORNER)
read_final_corner $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lines {}
proc note {line} { global lines; lappend lines $line; puts "clock_report: $line" }

# TARGETS AT THE SLOW CORNER
# Mean insertion and skew of the clk_core registers, and the lead of each
# SRAM clock pin over the registers' mean.
set target_faults {}

# A port that is read has DOUT pins that drive a load.
proc read_port {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { error "clock_report: no instance [file dirname $pin_name]" }
    set port [string index [file tail $pin_name] 0]
    foreach term [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        if {[llength [[$term getNet] getITerms]] > 1} { return 1 }
    }
    return 0
}

# PORT REGISTERS
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk_|rst_|scan_en$|test_mode$)}]
set port_cells {}
foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    dict set port_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}

proc arrival {term} {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc edge_of {box} {
    global block
    set die [$block getDieArea]
    set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best {}
    foreach {side distance} $distances {
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $side $distance] }
    }
    lindex $best 0
}

set gate_clock {}
set clock_mean {}

# TREE WALK
# Buffers, inverters and clock gates pass the clock on. Every other load is
# a sink: a flop, an SRAM or a scan lockup cell. An antenna diode is none,
# although antenna repair may put one on the root net.
foreach clock {clk_core clk_fab} {
    set port [$block findBTerm $clock]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
    note [format "%s root: port %s on %s, %s edge at %.2f %.2f um" $clock $clock $pin_layer [edge_of $pin_box] \
        [expr {[$pin_box xCenter] / double($micron)}] [expr {[$pin_box yCenter] / double($micron)}]]

    set queue [list [list [$port getNet] 0]]
    set levels {}
    set sinks {}
    set rules {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        set rule [$net getNonDefaultRule]
        set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
        set is_leaf 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $master]} {
                set is_leaf 0
                if {[regexp {gcp_} $master]} { dict set gate_clock [$inst getName] $clock }
                dict lappend levels [expr {$level + 1}] $master
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$level + 1}]] }
                }
            } elseif {![string match sg13g2_antenna* $master]} {
                set kind [expr {[[$inst getMaster] isBlock] ? "sram" : ([dict exists $port_cells [string map {\\ {}} [$inst getName]]] ? "port" : "flop")}]
                lappend sinks [list $kind $level [arrival $term] [$inst getName]/[[$term getMTerm] getName]]
            }
        }
        dict lappend rules [expr {$is_leaf ? "leaf" : "above_leaf"}] $rule_name
    }

    dict for {level masters} $levels {
        set counts {}
        foreach master $masters { dict incr counts $master }
        note [format "%s level %d: %d cells (%s)" $clock $level [llength $masters] \
            [join [lmap {master count} [lsort -stride 2 -index 0 $counts] { string cat "$count $master" }] ", "]]
    }
    foreach {kind} {flop port sram} {
        set depths {}
        set times {}
        foreach sink $sinks {
            if {[lindex $sink 0] ne $kind} continue
            dict incr depths [lindex $sink 1]
            lappend times [lindex $sink 2]
        }
        if {![llength $times]} continue
        note [format "%s %s sinks %d at levels {%s}, arrival %.3f to %.3f ns" $clock $kind [llength $times] \
            [join [lmap {depth count} [lsort -stride 2 -integer -index 0 $depths] { string cat "$depth: $count" }] ", "] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set register_times [lmap sink $sinks { expr {[lindex $sink 0] ne "sram" ? [lindex $sink 2] : [continue]} }]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    dict set clock_mean $clock $mean
    note [format "%s registers insertion %.3f to %.3f mean %.3f skew %.3f ns" $clock \
        [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $mean \
        [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
    set skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    if {$clock eq "clk_core" && $corner eq "slow"} {
        if {$mean > $::env(CLOCK_INSERTION_MAX)} { lappend target_faults "$clock mean insertion $mean ns" }
        if {$skew > $::env(CLOCK_SKEW_MAX)} { lappend target_faults "$clock skew $skew ns" }
    }
    foreach sink $sinks {
        if {[lindex $sink 0] ne "sram"} continue
        set lead [expr {$mean - [lindex $sink 2]}]
        note [format "%s sram %s level %d arrival %.3f ns (%+.3f from the register mean)" $clock [lindex $sink 3] \
            [lindex $sink 1] [lindex $sink 2] [expr {-$lead}]]
        if {$corner eq "slow" && [read_port [lindex $sink 3]] && $lead < $::env(SRAM_CLOCK_LEAD)} {
            lappend target_faults "[lindex $sink 3] only $lead ns early"
        }
    }
    dict for {place names} $rules {
        set counts {}
        foreach name $names { dict incr counts $name }
        note "$clock $place nets: [join [lmap {name count} $counts { string cat "$count $name" }] {, }]"
    }
}

# CLOCK GATES
# Each gate's registers, found through the buffers behind it, their centre
# and the gate's distance from it, the delay of the subtree from the gate's
# clock pin to the registers' mean, and the setup slack of the enable. A
# gate more than 100 um from its registers fails the report, unless its
# registers spread over more than 200 um: the tree builder then puts the gate
# at the root of its subtree, and the gate is listed as spread.
set gate_limit 100.0
set gate_spread 200.0
set gate_faults 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(lgcp|slgcp)_} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock_in [$inst findITerm CLK]
    set queue [list [[$inst findITerm GCLK] getNet]]
    set times {}
    set xs {}
    set ys {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
                continue
            }
            lappend times [arrival $term]
            lassign [$load getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $times]} {
        note "gate $name drives no register"
        incr gate_faults
        continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y) / $micron}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    set verdict [expr {$distance <= $gate_limit ? "ok" : ($spread > $gate_spread ? "spread" : "FAIL")}]
    if {$verdict eq "FAIL"} { incr gate_faults }
    set clock [dict get $gate_clock $name]
    note [format "gate %s %s registers %d spread %.0f um distance %.1f um subtree %.3f ns from mean %+.3f ns enable slack %s %s" \
        $name $clock [llength $times] $spread $distance [expr {$mean - [arrival $clock_in]}] \
        [expr {$mean - [dict get $clock_mean $clock]}] $slack $verdict]
}
note [format "gates: %d over %.0f um from compact registers or driving none" $gate_faults $gate_limit]

# NON-DEFAULT RULES
foreach rule [$block getNonDefaultRules] {
    set layers [lmap layer_rule [$rule getLayerRules] {
        format "%s width %.2f spacing %.2f" [[$layer_rule getLayer] getName] \
            [expr {[$layer_rule getWidth] / double($micron)}] [expr {[$layer_rule getSpacing] / double($micron)}]
    }]
    note "rule [$rule getName]: [join $layers {, }]"
}

set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "$::env(FLOW_OUT)/reports"}]
file mkdir $report_dir
set channel [open $report_dir/clock_tree_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
foreach fault $target_faults { puts "clock_report: FAIL $fault" }
if {$gate_faults || [llength $target_faults]} { exit 1 }
