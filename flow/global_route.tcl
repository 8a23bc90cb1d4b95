source flow/libs.tcl
source flow/loop_slack.tcl
read_stage_corners 9_cts
set_dont_use $late_dont_use

# SRAM ANTENNA DIODES
# The SRAM LEFs carry no antenna values, so the router cannot see a long wire
# that ends on an SRAM gate or starts at an SRAM output. Each SRAM input, and
# each gate that an SRAM output drives, gets a diode of its own beside it.
# A tied input needs none: its tie cell stands beside the pin, and a diode
# there made the repair split the net and add a second tie cell.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set inst [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
    incr diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
dict for {role sram} [find_macros] {
    foreach term [$sram getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$term isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$term getAvgXY] - x y
            add_diode $net $x $y
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $term || ![$load isInputSignal]} continue
                lassign [$load getAvgXY] - x y
                add_diode $net $x $y
            }
        }
    }
}
puts "global_route: $diode_count diodes at the SRAM pins and the gates they drive"
global_connect
detailed_placement
check_placement

# ROUTING LAYERS
# Metal1 holds the rails and the cell pins, so signals and leaf clock nets
# use Metal2 to Metal5, with the lower layers' capacity reduced as in
# placement. Clock nets above the leaf level keep to Metal3 to Metal5.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The 192 south pins between the seed columns leave north on Metal2 and
# Metal4, two pins every 0.96 um. With Metal2 cut by 0.65 their escape
# overflowed by one track on 19 gcell edges, so Metal2 keeps more of its
# capacity in a strip over those pins.
set micron [$block getDbUnitsPerMicron]
set south_x {}
foreach term [$block getBTerms] {
    if {[string match eq_* [$term getName]]} { lappend south_x [expr {[[$term getBBox] xMin] / double($micron)}] }
}
set strip [list [expr {[tcl::mathfunc::min {*}$south_x] - 20}] 0 \
    [expr {[tcl::mathfunc::max {*}$south_x] + 20}] $::env(SOUTH_PIN_STRIP)]
set_global_routing_region_adjustment $strip -layer Metal2 -adjustment $::env(SOUTH_PIN_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_OUT)/reports/global_route_congestion.rpt -verbose
estimate_at slow
write_stage_summary global_route_before_repair estimate_at

# REPAIR ON GLOBAL ROUTES
# Setup is repaired on the slow corner's estimate and hold on the fast
# one's. Hold cells are weak and are at times placed far from their loads,
# and they move cells that stand in their way. Limits and then setup are
# repaired once more after hold, keeping the hold cells.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
estimate_at fast
repair_hold_modes $::env(HOLD_SLACK_MARGIN)
estimate_at slow
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
detailed_placement
check_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $::env(FLOW_OUT)/reports/global_route_antennas.rpt

# DECOUPLING
# Each region gets decap in proportion to the charge its cells draw at the
# clock edge, as flow/decap_targets.csv gives it, and plain fill takes the
# rest of the free rows. The ECO removes only the plain fill, which leaves
# it room for its buffers. The capacitances are those of the cells' gate
# oxide (2.24 nm, 15.4 fF/um2).
source flow/decap.tcl

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
estimate_at slow

write_db $::env(FLOW_OUT)/10_global_route.odb
write_stage_summary global_route estimate_at

# REPORTS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/reports/global_route_electrical.rpt
estimate_at fast
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/global_route_hold_paths.rpt
