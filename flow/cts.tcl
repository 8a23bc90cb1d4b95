source flow/libs.tcl
source flow/loop_slack.tcl
read_kit_corners
read_db $::env(FLOW_OUT)/8_detail_place.odb
read_sdc $::env(FLOW_SDC)
set_stage_rc
set_dont_use $late_dont_use
estimate_parasitics -placement

# CLOCK TREES
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks. The skew bound keeps the tree from spending skew on
# timing, which would move port registers off the mean arrival. No buffer
# distance is given: at 200 um the clk_core tree grew to 24 levels and
# 2.9 ns at the slow corner, against 9 levels and 1.5 ns without one.
#
# The tree is built on the platform's via resistance, as placement is. On
# the kit's value the builder meets its 92.5 ps slew aim at the registers,
# which cost one or two levels and 0.07 to 0.24 ns of insertion.
set_platform_rc
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# CLOCK ROOTS
# The builder places each root buffer among its sinks. A root far from its
# port leaves the port a long wire: on the 1.8 netlist clk_fab's root stood
# 620 um from the port, which gave a 0.16 ns edge at the port (85 um and
# 0.06 ns in 1.7), and the hand-off views, which read the block through that
# edge, left their bound by up to 0.09 ns. A root more than 50 um from its
# port is moved next to it, inside the core, and the root then drives the
# long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock {clk_core clk_fab} {
    set bterm [$block findBTerm $clock]
    set loads {}
    foreach term [[$bterm getNet] getITerms] {
        if {[$term isInputSignal]} { lappend loads [$term getInst] }
    }
    if {[llength $loads] != 1} { error "cts: $clock drives [llength $loads] cells, not one root buffer" }
    set root [lindex $loads 0]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$root getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    if {$distance <= 50.0} {
        puts [format "cts: %s root %s kept, %.1f um from its port" $clock [$root getName] $distance]
        continue
    }
    $root setLocation [expr {int($x)}] [expr {int($y)}]
    $root setPlacementStatus PLACED
    puts [format "cts: %s root %s moved %.1f um to its port" $clock [$root getName] $distance]
}

# SRAM CLOCK PINS
# An SRAM's read data reaches its register only at the end of the cycle,
# while its address and write data have over 1 ns to spare. The clock pin of
# each SRAM port that is read (its DOUT pins drive a load, so the delay
# lines' write ports stay) climbs SRAM_CLOCK_LEVELS nets up the tree, through buffers only and
# while the net above has room under the fanout limit, which brings it a
# buffer delay earlier a level. The net's driver takes the largest buffer,
# since the net is longer than a leaf, to keep the SRAM's clock slew under
# 150 ps.
set moved_levels 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} continue
        set port [string index [[$term getMTerm] getName] 0]
        set reads 0
        foreach out [$inst getITerms] {
            if {![string match ${port}_DOUT* [[$out getMTerm] getName]] || [$out getNet] eq "NULL"} continue
            if {[llength [[$out getNet] getITerms]] > 1} { set reads 1 }
        }
        if {!$reads} continue
        for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
            set parent [[[$driver getInst] findITerm A] getNet]
            if {$parent eq "NULL" || [llength [$parent getITerms]] > $::env(CTS_CLUSTER_SIZE)} break
            $term disconnect
            $term connect $parent
            incr moved_levels
            set parent_driver [[$parent getFirstOutput] getInst]
            if {[regexp {^sg13g2_buf_} [[$parent_driver getMaster] getName]]} {
                $parent_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
            }
        }
    }
}
puts "cts: SRAM clock pins moved $moved_levels levels up the tree in all"

# FANOUT BUFFERS OVER THE LEAVES
# A sg13g2_buf_2 that drives only leaf buffers gives them edges of about
# 0.15 ns at the slow corner and takes 0.24 ns itself. On the 1.7 core these
# stages set the latest registers, and the mean insertion missed 1.5 ns by
# 5 to 60 ps, so each becomes a sg13g2_buf_4 (r125, r126).
set upsized 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
    set all_buffers 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {![regexp {^sg13g2_buf_} [[[$term getInst] getMaster] getName]]} { set all_buffers 0; break }
    }
    if {!$all_buffers} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr upsized
}
puts "cts: $upsized buffers over the leaves upsized to sg13g2_buf_4"

# CLOCK ROUTING RULE
# Nets above the leaf level get double width and spacing on Metal3 to Metal5,
# the layers that the router gives them (CLOCK_LAYERS). Leaf nets keep the
# default rule. Layers left out of a rule would get zero spacing, so every
# layer is named.
create_ndr -name CLOCK_2W2S -width {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_sink 0
    foreach term [$net getITerms] {
        set master [[[$term getInst] getMaster] getName]
        if {[$term isInputSignal] && ![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $master]} { set drives_sink 1 }
    }
    if {$drives_sink} continue
    assign_ndr -ndr CLOCK_2W2S -net [$net getName]
    incr trunk_nets
}
puts "cts: $trunk_nets clock nets above the leaf level get CLOCK_2W2S"

# PORT BUDGETS
set ::clock_tree_built 1
set_stage_rc
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold cells are weak and are at times placed far from their loads, and
# they move cells that stand in their way. Limits and then setup are
# repaired once more after hold, keeping the hold cells.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold_modes $::env(HOLD_SLACK_MARGIN)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(FLOW_OUT)/9_cts.odb
write_def $::env(FLOW_OUT)/9_cts.def
write_stage_summary cts

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner > $::env(FLOW_OUT)/reports/cts_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $::env(FLOW_OUT)/reports/cts_hold_paths.rpt
