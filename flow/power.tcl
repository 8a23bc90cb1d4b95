source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 4_scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PAIRS
# The first VSS strap stands STRAP_OFFSET inside the core's west edge and
# the last VDD strap at least as far inside the east edge, so that both
# rails of a row end near a pair at each edge, where the port buffers sit.
# The pitch is a whole number of Metal2 tracks, and the core takes the
# fewest pairs whose pitch is at most STRAP_PAIR_PITCH_MAX.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set offset $::env(STRAP_OFFSET)
set pair_width [expr {$::env(STRAP_WIDTH) + $::env(STRAP_PAIR_SPACING)}]
set track [expr {[lindex [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0] 2] / double($micron)}]
set span [expr {$core_right - $core_left - 2 * $offset - $pair_width}]
set pairs 2
while {floor($span / ($pairs - 1) / $track + 1e-6) * $track > $::env(STRAP_PAIR_PITCH_MAX) + 1e-6} { incr pairs }
set pitch_tracks [expr {int(floor($span / ($pairs - 1) / $track + 1e-6))}]
set pitch [expr {$pitch_tracks * $track}]
set east_offset [expr {$core_right - $core_left - $offset - ($pairs - 1) * $pitch - $pair_width}]
puts [format "power: %d VSS-VDD pairs every %.2f um (%d tracks), %.2f um inside the west edge and %.2f um inside the east" \
    $pairs $pitch $pitch_tracks $offset $east_offset]

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins,
# through via stacks at each crossing. TopMetal2 is left to the chip. There
# are no core straps on Metal5: it runs east-west like the rails, and a strap
# joined to the rail under it gets one via array along its whole length,
# which closes Metal2 to Metal4 to every north-south wire along that line.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $pitch \
    -spacing $::env(STRAP_PAIR_SPACING) -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps every 15 um
# cross each of them, also VDDARRAY! of the context SRAM, which is only 19 um tall.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# GRID BY QUERY
# Straps, rails and the vias at each point where a strap crosses a rail of
# its net. Every such crossing must carry a full stack, Via1 to TopVia1.
set stack_cuts {Via1 Via2 Via3 Via4 TopVia1}
proc cut_layer {box} {
    set via [$box getBlockVia]
    if {$via ne "NULL"} { return [[[$via getViaParams] getCutLayer] getName] }
    foreach shape [[$box getTechVia] getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} { return [[$shape getTechLayer] getName] }
    }
}
proc grid_of {net} {
    set straps {}
    set rails {}
    set vias [dict create]
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend vias [join [$box getViaXY] ,] $box
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box xMin] [$box xMax]]
            } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    list [lsort -integer -index 0 $straps] $rails $vias
}
# Stacks of a net as {via boxes} at each crossing, and the crossings without one
proc stacks_of {net} {
    lassign [grid_of $net] straps rails vias
    set stacks {}
    set missing 0
    foreach strap $straps {
        lassign $strap left right
        set x [expr {($left + $right) / 2}]
        foreach rail $rails {
            lassign $rail start end y
            if {$start > $left || $end < $right} continue
            set boxes [expr {[dict exists $vias $x,$y] ? [dict get $vias $x,$y] : {}}]
            if {[lsort [lmap box $boxes { cut_layer $box }]] ne [lsort $::stack_cuts]} {
                incr missing
                continue
            }
            lappend stacks $boxes
        }
    }
    list $straps $stacks $missing
}

# STRAPS AND SUPPLY PINS
# Each net has one strap a pair where the derivation puts it, and each
# strap is a pin of its net.
set faults {}
foreach net {VSS VDD} first [list $offset [expr {$offset + $pair_width}]] {
    lassign [grid_of $net] straps
    set found [lmap strap $straps { expr {(([lindex $strap 0] + [lindex $strap 1]) / 2.0) / $micron - $core_left} }]
    set wanted {}
    for {set pair 0} {$pair < $pairs} {incr pair} { lappend wanted [expr {$first + $pair * $pitch}] }
    if {[llength $found] != $pairs} {
        lappend faults "$net has [llength $found] TopMetal1 straps, not $pairs"
    } else {
        foreach x $found y $wanted {
            if {abs($x - $y) > 0.005} { lappend faults [format "%s strap at %.3f um from the west edge, not %.3f" $net $x $y] }
        }
    }
    set pins {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend pins [list [$box xMin] [$box xMax]] }
        }
    }
    foreach strap $straps {
        if {[lsearch -exact $pins $strap] < 0} { lappend faults "$net strap at [lindex $strap 0] is not a pin" }
    }
    puts "power: $net [llength $straps] straps, [llength $pins] TopMetal1 pin shapes"
}

# RAIL VIA STACKS
# pdngen sizes the stack vias to the rail's 0.44 um: one row of five cuts on
# Via2 to Via4 and one of two on TopVia1. More rows lower the rails' drop at
# the clock edge (STACK_CUT_ROWS by cut layer). Via2 keeps two, since a
# taller Metal2 pad leaves some cell pins beside the rail no room for Via1.
# A cut with three neighbours needs 0.29 um of spacing, not 0.22, and one
# of TopVia1 0.42 um.
set rows_by_cut [dict create {*}$::env(STACK_CUT_ROWS)]
set spacing_by_cut [dict create Via2 0.29 Via3 0.29 Via4 0.29 TopVia1 0.42]
set stack_vias [dict create]
foreach net {VDD VSS} {
    lassign [stacks_of $net] straps stacks missing
    if {$missing} { lappend faults "$net has $missing strap and rail crossings without a full stack" }
    foreach stack $stacks {
        foreach box $stack {
            set via [$box getBlockVia]
            if {$via ne "NULL" && [dict exists $rows_by_cut [cut_layer $box]]} { dict set stack_vias [$via getName] $via }
        }
    }
}
if {[dict size $stack_vias] != [dict size $rows_by_cut]} {
    error "power: stack vias [dict keys $stack_vias] found for the cut layers [dict keys $rows_by_cut]"
}
set taller {}
foreach via [$block getVias] {
    set name [$via getName]
    if {![dict exists $stack_vias $name]} continue
    set params [$via getViaParams]
    set cut [[$params getCutLayer] getName]
    set rows [dict get $rows_by_cut $cut]
    set spacing [expr {round([dict get $spacing_by_cut $cut] * $micron)}]
    $params setNumCutRows $rows
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    set cuts [expr {$rows * [$params getYCutSize] + ($rows - 1) * $spacing}]
    set height [expr {$cuts + 2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set pitch_cut [expr {[$params getYCutSize] + $spacing}]
    regexp {^via(\d+)_(\d+)_(\d+)_} $name -> bottom top width
    set new [odb::dbVia_create $block via${bottom}_${top}_${width}_${height}_${rows}_[$params getNumCutCols]_${pitch_cut}_${pitch_cut}]
    $new setViaGenerateRule [$via getViaGenerateRule]
    $new setViaParams $params
    dict set taller $name $new
}
set replaced 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set boxes {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [dict exists $taller [[$box getBlockVia] getName]]} {
                lappend boxes $box
            }
        }
        foreach box $boxes {
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire [dict get $taller [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr replaced
        }
    }
}
puts "power: $replaced stack vias in rows by cut layer: $::env(STACK_CUT_ROWS)"

# Stacks read back, with their rows of cuts
foreach net {VDD VSS} {
    lassign [stacks_of $net] straps stacks missing
    set short 0
    foreach stack $stacks {
        foreach box $stack {
            set cut [cut_layer $box]
            set via [$box getBlockVia]
            if {[dict exists $rows_by_cut $cut] && ($via eq "NULL" || [[$via getViaParams] getNumCutRows] != [dict get $rows_by_cut $cut])} { incr short }
        }
    }
    if {$missing || $short} { lappend faults "$net has $missing crossings without a stack and $short stack vias of the wrong rows" }
    puts "power: $net [llength $stacks] via stacks, one at every crossing of a strap and a rail"
}

# SRAMS UNDER THE STRAPS
# Each SRAM's Metal5 straps reach the pairs over it.
set macros [find_macros]
lassign [grid_of VDD] vdd_straps
dict for {role inst} $macros {
    lassign [box_um $inst] x0 - x1 -
    set over [llength [lmap strap $vdd_straps {
        if {[lindex $strap 0] / double($micron) < $x0 || [lindex $strap 1] / double($micron) > $x1} continue
        set strap
    }]]
    if {$over < 1} { lappend faults "no strap pair over $role" }
    lappend over_macros "$role $over"
}
puts "power: VDD straps over each SRAM: [join $over_macros {, }]"
if {[llength $faults]} {
    foreach fault $faults { puts "power: ERROR $fault" }
    exit 1
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)/5_power.odb
write_stage_summary power
