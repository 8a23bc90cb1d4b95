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

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins,
# through via stacks at each crossing. TopMetal2 is left to the chip. There
# are no core straps on Metal5: it runs east-west like the rails, and a strap
# joined to the rail under it gets one via array along its whole length,
# which closes Metal2 to Metal4 to every north-south wire along that line.
# The straps stand in VSS-VDD pairs, so that both rails end near a pair at
# the core's east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PAIR_PITCH) \
    -spacing $::env(STRAP_PAIR_SPACING) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps every 15 um
# cross each of them, also VDDARRAY! of the context SRAM, which is only 19 um tall.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# RAIL VIA STACKS
# pdngen sizes the stack vias to the rail's 0.44 um: one row of five cuts on
# Via2 to Via4 and one of two on TopVia1. More rows lower the rails' drop at
# the clock edge (STACK_CUT_ROWS by cut layer). Via2 keeps two, since a
# taller Metal2 pad leaves some cell pins beside the rail no room for Via1.
# A cut with three neighbours needs 0.29 um of spacing, not 0.22.
set block [ord::get_db_block]
set rows_by_cut [dict create {*}$::env(STACK_CUT_ROWS)]
set taller {}
foreach via [$block getVias] {
    set name [$via getName]
    if {[regexp {^via([234])_(\d)_2200_440_1_5_410_410$} $name -> bottom top]} {
        set spacing 290
    } elseif {[regexp {^via(5)_(6)_2200_440_1_2_840_840$} $name -> bottom top]} {
        set spacing 420
    } else {
        continue
    }
    set params [$via getViaParams]
    set cut [[$params getCutLayer] getName]
    set rows [dict get $rows_by_cut $cut]
    $params setNumCutRows $rows
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    set cuts [expr {$rows * [$params getYCutSize] + ($rows - 1) * $spacing}]
    set height [expr {$cuts + 2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set pitch [expr {[$params getYCutSize] + $spacing}]
    set new [odb::dbVia_create $block via${bottom}_${top}_2200_${height}_${rows}_[$params getNumCutCols]_${pitch}_${pitch}]
    $new setViaGenerateRule [$via getViaGenerateRule]
    $new setViaParams $params
    dict set taller $name $new
}
if {[dict size $taller] != 4} { error "power: [dict size $taller] of the four stack vias Via2 to TopVia1 found" }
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
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)/5_power.odb
write_stage_summary power
