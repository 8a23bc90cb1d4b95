source flow/libs.tcl

# CORNER
set corner $::env(POWER_CORNER)
set views {typ {typ_1p20V_25C 1.20} slow {slow_1p08V_125C 1.08}}
if {![dict exists $views $corner]} { error "corner_power: no views for corner $corner" }
lassign [dict get $views $corner] view supply
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$view.lib
foreach master $macro_masters { read_liberty $kit/sg13g2_sram/lib/${master}_$view.lib }

# Both corners take the nominal parasitics, so the ratio between them is
# that of the libraries alone.
set final $::env(POWER_FINAL)
read_db $final/bsync.odb
read_spef $final/bsync.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# Every input but the clocks toggles 0.1 times a period of the fastest clock,
# and the activity is propagated through the logic from there.
set input_activity 0.1
set_power_activity -input -activity $input_activity

# DESIGN POWER
set report $::env(POWER_REPORT)
report_power -digits 4 > $report
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] < 4} { error "corner_power: no design power returned" }
lassign [lrange $groups 0 3] internal switching leakage total
set lines {}
lappend lines [format "corner_power: %s %s supply %.2f V input activity %.2f" $corner $view $supply $input_activity]
lappend lines [format "corner_power: %s total %.4f mW internal %.4f mW switching %.4f mW leakage %.5f mW current %.3f mA" \
    $corner [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$total / $supply * 1e3}]]

# POWER ALONG THE ROWS
# Each cell's power is put at its centre in its row. The SRAMs draw from
# their own pins and are left out.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height 0
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {([$box yMax] - [$box yMin]) / double($micron)}]
    set row_height [expr {max($row_height, $height)}]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) / double($micron) * $height}]
}
if {$row_area == 0} { error "corner_power: the block has no rows" }

set scene [sta::cmd_scene]
set row_cells [dict create]
set cell_power 0.0
set macro_power 0.0
foreach cell [get_cells *] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || $inst eq ""} { error "corner_power: [get_full_name $cell] is not in the layout" }
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {[[$inst getMaster] isBlock]} {
        set macro_power [expr {$macro_power + $power}]
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    dict lappend row_cells [$box yMin] [list $centre $power]
    set cell_power [expr {$cell_power + $power}]
}
lappend lines [format "corner_power: %s cells %.4f mW SRAMs %.4f mW row area %.0f um2 row height %.2f um" \
    $corner [expr {$cell_power * 1e3}] [expr {$macro_power * 1e3}] $row_area $row_height]

# WINDOWS
# The largest sum of cell power within a window that slides along each row.
proc peak_window {row_cells length} {
    set best {0.0 0 0}
    dict for {y cells} $row_cells {
        set cells [lsort -real -index 0 $cells]
        set count [llength $cells]
        set sum 0.0
        set first 0
        for {set last 0} {$last < $count} {incr last} {
            lassign [lindex $cells $last] x power
            set sum [expr {$sum + $power}]
            while {[lindex $cells $first 0] < $x - $length} {
                set sum [expr {$sum - [lindex $cells $first 1]}]
                incr first
            }
            if {$sum > [lindex $best 0]} { set best [list $sum $y [expr {$x - $length}]] }
        }
    }
    return $best
}

foreach length {75.6 151.2} {
    lassign [peak_window $row_cells $length] peak y start
    set area [expr {$length * $row_height}]
    set average [expr {$cell_power / $row_area * $area}]
    lappend lines [format "corner_power: %s window %.1f x %.2f um peak %.4f mW (%.4f mA) at y %.2f x %.2f to %.2f average %.4f mW (%.4f mA) peak/average %.2f" \
        $corner $length $row_height [expr {$peak * 1e3}] [expr {$peak / $supply * 1e3}] [expr {$y / double($micron)}] \
        [expr {max($start, 0)}] [expr {$start + $length}] [expr {$average * 1e3}] [expr {$average / $supply * 1e3}] \
        [expr {$peak / $average}]]
}
lappend lines [format "corner_power: %s average density %.4f uW/um2 over the rows" $corner [expr {$cell_power / $row_area * 1e6}]]

set channel [open $report a]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
