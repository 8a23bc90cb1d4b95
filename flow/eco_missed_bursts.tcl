source flow/libs.tcl
source flow/loop_slack.tcl

# RELEASE 1.0 LAYOUT
# The ECO starts from the 1.0 final database with the parasitics that the
# 1.0 flow extracted from it.
set start $::env(ECO_START)/final/bsync
read_kit_corners
read_db $start.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach corner {slow fast} { read_spef -corner $corner ${start}_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $late_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $::env(FLOW_OUT)/reports
write_stage_summary eco_start
set read_ends [get_pins {u_cfg_regs.cfg_rdata*/D}]
with_output_to_variable read_paths_before { report_checks -to $read_ends -path_delay min_max -group_path_count 32 -endpoint_path_count 1 -format end }

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NETS OF THE 1.0 NETLIST
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the 1.0 layout" }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "eco: net [$net getName] has no driving cell"
}

# A register bit by the net on its Q pin.
proc register_net {base bit} {
    set name [expr {$bit eq "" ? $base : "$base\\\[$bit\\\]"}]
    set net [find_net $name]
    set driver [driver_of $net]
    if {[[$driver getMTerm] getName] ne "Q"} { error "eco: $name is not driven by a flop" }
    return $net
}

proc sinks_of {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc center_of {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# PATCH PORTS
# Inputs come from 1.0 registers. The count is ORed into the D inputs of
# cfg_rdata[15:0], which therefore move onto new nets. Clock, reset and scan
# enable are chosen per flop once the flops are placed.
set port_registers {
    rpt_valid  u_burst_ctrl.rpt_valid
    rpt_code_q u_burst_ctrl.rpt_code_q
    state_q    u_mac_if.u_parser.state_q
    opcode_q   u_mac_if.u_parser.opcode_q
    field_q    u_mac_if.u_parser.field_q
}
set read_register u_cfg_regs.cfg_rdata
set count_register u_report.missed_bursts
set late_ports {clk reset_b}

proc port_net {port} {
    global port_registers read_register count_register block
    regexp {^(\w+)(?:\[(\d+)\])?$} $port -> base bit
    if {[dict exists $port_registers $base]} {
        return [register_net [dict get $port_registers $base] $bit]
    }
    switch $base {
        rdata_d {
            set flop [[driver_of [register_net $read_register $bit]] getInst]
            return [[$flop findITerm D] getNet]
        }
        rdata_d_eco {
            set flop [[driver_of [register_net $read_register $bit]] getInst]
            set term [$flop findITerm D]
            set net [odb::dbNet_create $block "eco_missed_${base}\\\[$bit\\\]"]
            $term disconnect
            $term connect $net
            return $net
        }
        missed_bursts {
            return [odb::dbNet_create $block "$count_register\\\[$bit\\\]"]
        }
    }
    error "eco: the patch port $port has no place in the 1.0 netlist"
}

# PATCH CELLS
# Plain flops of the patch become their scan twins, as at the scan swap.
source $::env(ECO_PATCH)
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# The 1.0 D nets are looked up before any D input moves to its new net.
set ports {}
foreach cell $patch_cells {
    foreach {pin net} [lindex $cell 2] {
        lassign $net kind net_name
        if {$kind eq "port" && $net_name ni $late_ports} { dict set ports $net_name 1 }
    }
}
set port_nets {}
foreach port [lsort -command {apply {{a b} { expr {[string match rdata_d_eco* $a] - [string match rdata_d_eco* $b]} }}} [dict keys $ports]] {
    dict set port_nets $port [port_net $port]
}
set new_insts {}
set new_flops {}
set late_terms {}
foreach cell $patch_cells {
    lassign $cell name master pins
    if {[dict exists $twins $master]} { set master [dict get $twins $master] }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    lappend new_insts $inst
    if {[string match sg13g2_sdf* $master]} { lappend new_flops $inst }
    foreach {pin net} $pins {
        lassign $net kind net_name
        set term [$inst findITerm $pin]
        if {$kind eq "port" && $net_name in $late_ports} {
            lappend late_terms $net_name $term
            continue
        }
        if {$kind eq "port"} {
            set target [dict get $port_nets $net_name]
        } else {
            set target [$block findNet $net_name]
            if {$target eq "NULL"} { set target [odb::dbNet_create $block $net_name] }
        }
        $term connect $target
    }
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them scan flops"

# FIRST PLACES
# Each new cell starts at the mean place of the 1.0 cells it connects to,
# over signal nets only. Cells that reach only other new cells follow their
# neighbours.
set late_nets [dict keys $port_nets]
proc neighbours_of {inst} {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
set places {}
foreach round {1 2 3 4 5 6} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach other [neighbours_of $inst] {
            if {[dict exists $start_cells [$other getName]]} {
                lassign [center_of $other] x y
            } elseif {[dict exists $places $other]} {
                lassign [dict get $places $other] x y
            } else continue
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $places $inst]} { error "eco: [$inst getName] has no placed neighbour" }
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
}

# ROOM
# Fill goes for the legalizer and comes back where no new cell stands. Every
# 1.0 cell is locked, so only the new cells move.
set fills {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
proc legalize_new {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# CLOCK, RESET AND SCAN ENABLE
# Each flop joins the nearest net of its kind that has room under the
# fanout limit of 8. A clk_core leaf serves the clock; the reset comes from
# the nets that reset the report and configuration registers, and the scan
# enable from any scan flop's. Only when no leaf with room lies within a
# cluster's diameter does one new leaf buffer come in.
set fanout_limit 8
proc nets_on_pin {pin pattern} {
    global block
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} continue
        set net [$term getNet]
        if {$net ne "NULL"} { dict set nets $net 1 }
    }
    dict keys $nets
}
proc nearest_with_room {nets place reach} {
    global fanout_limit
    set best ""
    set best_distance $reach
    foreach net $nets {
        if {[sinks_of $net] >= $fanout_limit || [llength [$net getBTerms]]} continue
        set here [center_of [[driver_of $net] getInst]]
        set d [distance $here $place]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_core [$net getName]]} { lappend leaf_nets $net }
}
set reset_nets [nets_on_pin RESET_B {u_report.report_drops*}]
lappend reset_nets {*}[nets_on_pin RESET_B {u_cfg_regs.cfg_rdata*}]
set enable_nets [nets_on_pin SCE {*}]
set reach $::env(CTS_CLUSTER_DIAMETER)

set new_leaf ""
set joined {clock {} reset {} enable {}}
foreach flop $new_flops {
    set place [center_of $flop]
    set leaf [nearest_with_room $leaf_nets $place $reach]
    if {$leaf eq ""} {
        if {$new_leaf eq ""} {
            set nearest [lindex [lsort -real -index 1 [lmap net $leaf_nets { list $net [distance [center_of [[driver_of $net] getInst]] $place] }]] 0 0]
            set buffer [[driver_of $nearest] getInst]
            set parent [[$buffer findITerm A] getNet]
            if {[sinks_of $parent] >= $fanout_limit} { error "eco: the parent of [$nearest getName] has no room for a new leaf" }
            set leaf_inst [odb::dbInst_create $block [$buffer getMaster] clkbuf_leaf_eco_clk_core]
            set new_leaf [odb::dbNet_create $block clknet_leaf_eco_clk_core]
            $new_leaf setSigType CLOCK
            [$leaf_inst findITerm A] connect $parent
            [$leaf_inst findITerm X] connect $new_leaf
            lassign $place x y
            $leaf_inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $leaf_inst setPlacementStatus PLACED
            lappend new_insts $leaf_inst
            lappend leaf_nets $new_leaf
            puts "eco: new leaf buffer on [$parent getName], beside [$buffer getName]"
        }
        set leaf $new_leaf
    }
    [$flop findITerm CLK] connect $leaf
    dict lappend joined clock [$leaf getName]

    set reset [nearest_with_room $reset_nets $place [expr {4 * $reach}]]
    if {$reset eq ""} { error "eco: no reset net with room near [$flop getName]" }
    [$flop findITerm RESET_B] connect $reset
    dict lappend joined reset [$reset getName]

    set enable [nearest_with_room $enable_nets $place [expr {4 * $reach}]]
    if {$enable eq ""} { error "eco: no scan enable net with room near [$flop getName]" }
    [$flop findITerm SCE] connect $enable
    dict lappend joined enable [$enable getName]
}
foreach kind {clock reset enable} {
    set counts {}
    foreach name [dict get $joined $kind] { dict incr counts $name }
    puts "eco: $kind nets joined: [lsort -stride 2 [dict get $counts]]"
}
foreach {port term} $late_terms {
    if {[$term getNet] eq "NULL"} { error "eco: [[$term getInst] getName]/[[$term getMTerm] getName] is left open" }
}
if {$new_leaf ne ""} { legalize_new }

# SCAN CHAIN
# The new flops go into the clk_core chain at the report register nearest
# to them, in the order of a walk from the flop ahead of it.
set link_flop ""
set best 1e9
lassign [center_of [lindex $new_flops 0]] cx cy
set xs [lmap flop $new_flops { lindex [center_of $flop] 0 }]
set ys [lmap flop $new_flops { lindex [center_of $flop] 1 }]
set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
foreach inst [$block getInsts] {
    if {![string match {u_report.report_drops*} [$inst getName]]} continue
    set d [distance [center_of $inst] $centroid]
    if {$d < $best} {
        set best $d
        set link_flop $inst
    }
}
set link_term [$link_flop findITerm SCD]
set chain_in [$link_term getNet]
set here [center_of [[driver_of $chain_in] getInst]]
set left $new_flops
set order {}
while {[llength $left]} {
    set next [lindex [lsort -real -index 1 [lmap flop $left { list $flop [distance [center_of $flop] $here] }]] 0 0]
    lappend order $next
    set here [center_of $next]
    set left [lsearch -all -inline -not -exact $left $next]
}
$link_term disconnect
set previous $chain_in
foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
}
$link_term connect $previous
puts "eco: [llength $order] flops stitched ahead of [$link_flop getName], after [[[driver_of $chain_in] getInst] getName]"

# REPAIR OF THE NEW LOGIC
# Paths through the new cells are timed with the 1.0 parasitics and
# estimates for the nets that changed, against the flow's margins. Repair may
# touch only the new cells and the nets that the ECO created: everything of
# 1.0 is dont_touch.
proc new_logic_slack {delay} {
    global new_insts
    set pins [get_pins -of_objects [get_cells [lmap inst $new_insts { $inst getName }]] -filter "direction==output"]
    set path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $path]} { error "eco: no $delay path through the new cells" }
    get_property $path slack
}
set setup [new_logic_slack max]
set hold [new_logic_slack min]
puts [format "eco: new logic before routing, setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < $::env(HOLD_SLACK_MARGIN)} {
    set new_cells [get_cells [lmap inst $new_insts { $inst getName }]]
    set new_nets {}
    foreach net [$block getNets] {
        if {[string match eco_missed_* [$net getName]] || [string match "$count_register*" [$net getName]]} {
            lappend new_nets [get_nets [$net getName]]
        }
    }
    set_dont_touch [get_cells *]
    unset_dont_touch $new_cells
    set_dont_touch [get_nets *]
    unset_dont_touch $new_nets
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && $inst ni $new_insts && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend new_insts $inst
        }
    }
    legalize_new
    puts [format "eco: new logic after repair, %d cells, setup %.3f ns, hold %.3f ns" [llength $new_insts] \
        [new_logic_slack max] [new_logic_slack min]]
}

# ROUTING
# Every net with a new pin loses its wires and is routed again.
set touched {}
foreach inst $new_insts {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
dict set touched [$link_term getNet] [$link_term getNet]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1

# FILL
# Fill of 1.0 comes back in every place that no new cell took; the gaps
# around the new cells get fill of their own.
set restored 0
set removed {}
foreach fill $fills {
    lassign $fill name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set overlap 0
    foreach other $new_insts {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        odb::dbInst_destroy $inst
        lappend removed $name
    } else {
        $inst setPlacementStatus PLACED
        incr restored
    }
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas.rpt
puts "eco: $restored fill cells kept, [llength $removed] removed for room"
set channel [open $::env(FLOW_OUT)/reports/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# UNCHANGED 1.0 CELLS
set moved 0
set gone 0
foreach {name was} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed} { incr gone }
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $was} {
        incr moved
        puts "eco: moved $name: $was -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
puts "eco: 1.0 cells moved or resized $moved, removed other than fill $gone"
if {$moved || $gone} { error "eco: the ECO changed 1.0 cells" }

# FINAL DATABASE
file mkdir $::env(FLOW_OUT)/final
write_db $::env(FLOW_OUT)/final/bsync.odb
write_def $::env(FLOW_OUT)/final/bsync.def
write_verilog $::env(FLOW_OUT)/final/bsync.v
extract_corners $::env(FLOW_OUT)/final/bsync
write_stage_summary eco_missed_bursts

# TIMING OF THE CHANGED PATHS
set setup [new_logic_slack max]
set hold [new_logic_slack min]
puts [format "eco: new logic after routing, setup %.3f ns, hold %.3f ns" $setup $hold]
set changed [get_pins -of_objects [get_cells [lmap inst $new_insts { $inst getName }]] -filter "direction==output"]
with_output_to_variable setup_paths { report_checks -through $changed -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end }
with_output_to_variable hold_paths { report_checks -through $changed -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end }
with_output_to_variable worst_path { report_checks -through $changed -path_delay max -fields {fanout slew cap} -digits 3 }
with_output_to_variable read_paths_after { report_checks -to $read_ends -path_delay min_max -group_path_count 32 -endpoint_path_count 1 -format end }
set channel [open $::env(FLOW_OUT)/reports/eco_changed_paths.rpt w]
puts $channel "THROUGH THE NEW CELLS\n$setup_paths\n$hold_paths\n$worst_path"
puts $channel "INTO cfg_rdata IN 1.0\n$read_paths_before\nINTO cfg_rdata IN 1.1\n$read_paths_after"
close $channel
if {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < $::env(HOLD_SLACK_MARGIN)} { error "eco: the new logic misses its timing" }
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/eco_hold_paths.rpt
