set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set decap_cells {sg13g2_decap_8 8 0.044 sg13g2_decap_4 4 0.022}

# TARGETS
set targets_file $::env(DECAP_TARGETS)
set channel [open $targets_file]
set lines [split [string trim [read $channel]] \n]
close $channel
if {![string match "#*" [lindex $lines 0]] || [lindex $lines 1] ne "region,x0_um,y0_um,x1_um,y1_um,early_pc,target_pf"} {
    error "decap: $targets_file has no source line or not the expected columns"
}
set regions {}
set column_edges {}
set row_edges {}
foreach line [lrange $lines 2 end] {
    set fields [split $line ,]
    if {[llength $fields] != 7} { error "decap: $targets_file: cannot read '$line'" }
    lassign $fields name x0 y0 x1 y1 early target
    foreach value [list $x0 $y0 $x1 $y1 $target] {
        if {![string is double -strict $value]} { error "decap: $targets_file: cannot read '$line'" }
    }
    dict set regions $name [dict create target $target placed 0.0 slots {}]
    dict set region_at [expr {round($x0 * $micron)}],[expr {round($y0 * $micron)}] $name
    lappend column_edges [expr {round($x0 * $micron)}]
    lappend row_edges [expr {round($y0 * $micron)}]
}
set column_edges [lsort -integer -unique $column_edges]
set row_edges [lsort -integer -unique $row_edges]
if {![dict size $regions]} { error "decap: $targets_file holds no regions" }

proc region_of {x y} {
    global column_edges row_edges region_at
    set column [lindex $column_edges 0]
    foreach edge $column_edges { if {$x >= $edge} { set column $edge } }
    set row [lindex $row_edges 0]
    foreach edge $row_edges { if {$y >= $edge} { set row $edge } }
    if {![dict exists $region_at $column,$row]} { return "" }
    dict get $region_at $column,$row
}

# TAKEN SITES
# Single-row cells by their row, anything taller on every row it covers.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] == $row_height} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        continue
    }
    foreach y $row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
}

# FREE SLOTS
# Each gap in a row is cut into decap_8 slots and a decap_4 for the rest.
foreach row $rows {
    lassign $row y low high site orient
    set used {}
    if {[dict exists $taken $y]} { set used [lsort -integer -index 0 [dict get $taken $y]] }
    lappend used [list $high $high]
    set cursor $low
    foreach span $used {
        lassign $span start end
        set first [expr {$low + (($cursor - $low + $site - 1) / $site) * $site}]
        set last [expr {$low + ((min($start, $high) - $low) / $site) * $site}]
        set x $first
        foreach {master sites capacitance} $decap_cells {
            while {$x + $sites * $site <= $last} {
                set name [region_of [expr {$x + $sites * $site / 2}] [expr {$y + $row_height / 2}]]
                if {$name ne ""} {
                    dict with regions $name { lappend slots [list $x $y $orient $master $capacitance] }
                }
                set x [expr {$x + $sites * $site}]
            }
        }
        set cursor [expr {max($cursor, $end)}]
    }
}

# PLACEMENT
# Decap goes only into free sites, and no placed cell moves. Within a region
# the slots are taken evenly, row by row, so that the decap spreads over the
# region rather than filling its first rows.
set count [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set index 0
set short {}
dict for {name region} $regions {
    set target [dict get $region target]
    set slots [dict get $region slots]
    set room 0.0
    foreach slot $slots { set room [expr {$room + [lindex $slot 4]}] }
    if {$target <= 0 || $room <= 0} continue
    set share [expr {min(1.0, $target / $room)}]
    set due 0.0
    set placed 0.0
    foreach slot $slots {
        lassign $slot x y orient master capacitance
        set due [expr {$due + $capacitance * $share}]
        if {$due < $capacitance / 2} continue
        set due [expr {$due - $capacitance}]
        while {[$block findInst DECAP_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] DECAP_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        dict incr count $master
        set placed [expr {$placed + $capacitance}]
    }
    dict set regions $name placed $placed
    if {$placed < $target - 0.044} { lappend short [format "%s %.1f of %.1f pF" $name $placed $target] }
}
global_connect

set total_target 0.0
set total_placed 0.0
dict for {name region} $regions {
    set total_target [expr {$total_target + [dict get $region target]}]
    set total_placed [expr {$total_placed + [dict get $region placed]}]
}
puts [format "decap: %d sg13g2_decap_8 and %d sg13g2_decap_4, %.1f pF against %.1f pF in %d regions" \
    [dict get $count sg13g2_decap_8] [dict get $count sg13g2_decap_4] $total_placed $total_target [dict size $regions]]
foreach line $short { puts "decap: short of room in $line" }
