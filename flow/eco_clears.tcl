source flow/libs.tcl
source flow/loop_slack.tcl

# RELEASE 1.2 LAYOUT
set start $::env(ECO_START)/final/bsync
read_kit_corners
read_db $start.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach corner {slow fast} { read_spef -corner $corner ${start}_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $::env(FLOW_OUT)/reports $::env(FLOW_OUT)/final
write_stage_summary eco_start

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SPARE CELLS JOINED
# The edits only rewire pins: spare inputs leave their tie nets, spare
# outputs drive new nets, and the counters' own loads move to the masked
# bits. Every net whose pins change loses its wires.
global_route -start_incremental
source $::env(ECO_EDITS)

set changed {}
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: the changed net $name is not in the layout" }
    lappend changed $net
}
close $file
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] nets lose their wires"

# ROUTING
# The hook holds the changed nets to the plan's layers. Nets with a wire on
# a held layer are made special, so the router leaves them as they are;
# those that pass over an island in use stay free, since their low wires
# may have to make way into a spare pin. The mask compare after the stage
# shows which layers moved.
set eco_net_names [lmap net $changed { $net getName }]
source $::env(ECO_ROUTING_HOOK)
set frozen {}
set file [open $::env(ECO_FROZEN)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name to freeze" }
    $net setSpecial
    lappend frozen $net
}
close $file
puts "eco: [llength $frozen] nets frozen"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt -verbose 1
foreach net $frozen { $net clearSpecial }
check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas.rpt

# NOTHING MOVED
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { puts "eco: $name was added"; incr moved; continue }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name was moved or resized"
        incr moved
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { incr moved }
if {$moved} { error "eco: $moved cells differ from the 1.2 layout" }
puts "eco: [dict size $start_cells] cells, none added, moved, resized or removed"

# FINAL DATABASE
write_db $::env(FLOW_OUT)/final/bsync.odb
write_def $::env(FLOW_OUT)/final/bsync.def
write_verilog $::env(FLOW_OUT)/final/bsync.v

# FINAL PARASITICS
extract_corners $::env(FLOW_OUT)/final/bsync
write_stage_summary eco
report_checks -path_delay max -through [get_nets [lmap net $changed { $net getName }]] -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 > $::env(FLOW_OUT)/reports/eco_paths_slow.rpt
report_checks -path_delay min -through [get_nets [lmap net $changed { $net getName }]] -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $::env(FLOW_OUT)/reports/eco_hold_paths.rpt
