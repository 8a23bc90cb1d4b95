source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 6_global_place

set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through gates and buffers to a clock port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set flops {clk_core {} clk_fab {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
    dict lappend flops $clock $inst
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# ORDER BY LOCATION
# A chain runs up and down columns of flops, an even number of them, so that
# it starts and ends at the south edge beside the test pins.
proc serpentine {insts} {
    set insts [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $insts]
    set columns [expr {max(2, 2 * int(round([llength $insts] / (2.0 * $::env(SCAN_COLUMN_FLOPS)))))}]
    set per_column [expr {int(ceil([llength $insts] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $insts [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set part [lsort -command {apply {{a b} { expr {[y_of $a] - [y_of $b]} }}} $part]
        if {$column % 2} { set part [lreverse $part] }
        lappend order {*}$part
    }
    return $order
}

# The first stage of a synchronizer must not drive scan_out, or its
# metastable output would reach a port.
proc move_synchronizer_off_end {order} {
    set last [lindex $order end]
    if {![string match *meta_q* [$last getName]]} { return $order }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *meta_q* [[lindex $order $index] getName]]} {
            set other [lindex $order $index]
            return [lreplace [lreplace $order $index $index $last] end end $other]
        }
    }
    error "scan_stitch: a chain holds only synchronizer first stages"
}

# CHAINS
# The clk_core chains come first, cut into bands from west to east, then clk_fab.
set chains {}
foreach {clock count} [list clk_core $::env(SCAN_CHAINS_CORE) clk_fab $::env(SCAN_CHAINS_FAB)] {
    set members [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} [dict get $flops $clock]]
    set per_chain [expr {int(ceil([llength $members] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        lappend chains [lrange $members [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out to 0. The tie cell goes, and the port joins the
# last flop's output net.
proc free_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] { if {[$other getNet] ne "NULL" && ![$other isSpecial]} { incr used } }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
    $bterm disconnect
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# A long hop would load the functional net of the flop before it, so such a
# hop starts with a buffer beside that flop.
set hop_limit [expr {$::env(SCAN_HOP_BUFFER_UM) * [$block getDbUnitsPerMicron]}]
set hop_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set hop_buffers 0

proc hop_buffer {net near} {
    global block hop_buffer hop_buffers
    set buffer [odb::dbInst_create $block $hop_buffer "scan_hop_buffer_$hop_buffers"]
    set output [odb::dbNet_create $block "scan_hop_$hop_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    incr hop_buffers
    return $output
}

set chain 0
foreach members $chains {
    if {![llength $members]} { error "scan_stitch: chain $chain is empty" }
    set order [move_synchronizer_off_end [serpentine $members]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set before ""
    foreach inst $order {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        if {$before ne "" && abs([x_of $before] - [x_of $inst]) + abs([y_of $before] - [y_of $inst]) > $hop_limit} {
            set previous [hop_buffer $previous $before]
        }
        $data connect $previous
        set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_[llength $order]_[$inst getId]"]
        set before $inst
    }
    free_output_port $scan_out
    $scan_out connect $previous

    set length 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set a [lindex $order [expr {$index - 1}]]
        set b [lindex $order $index]
        set length [expr {$length + abs([x_of $a] - [x_of $b]) + abs([y_of $a] - [y_of $b])}]
    }
    puts [format "scan_stitch: chain %d %4d flops on %s, %.0f um between flops" $chain [llength $order] \
        [clock_port [[lindex $order 0] findITerm CLK]] [expr {$length / [$block getDbUnitsPerMicron]}]]
    incr chain
}

puts "scan_stitch: $hop_buffers hops longer than $::env(SCAN_HOP_BUFFER_UM) um start with a buffer"
global_connect
estimate_parasitics -placement
write_db $::env(FLOW_OUT)/7_scan_stitch.odb
write_def $::env(FLOW_OUT)/7_scan_stitch.def
write_verilog $::env(FLOW_OUT)/7_scan_stitch.v
write_stage_summary scan_stitch
