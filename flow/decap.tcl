set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set decap_cells {sg13g2_decap_8 8 0.044 sg13g2_decap_4 4 0.022}

# REGIONS
# A region is a strap pitch square whose column is centred on a VSS-VDD
# pair, as scripts/power_map.py cuts the core for the droop estimate:
# columns end halfway between pairs and at the core's edges, and rows run
# up from the core's lower edge at the same pitch, the last one cut short.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set core_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]
foreach net {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
            }
        }
    }
    set straps($net) [lsort -real $centres]
}
if {[llength $straps(VDD)] < 2 || [llength $straps(VDD)] != [llength $straps(VSS)]} {
    error "decap: [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps"
}
set pitches [lsort -real [lmap a [lrange $straps(VDD) 0 end-1] b [lrange $straps(VDD) 1 end] { expr {$b - $a} }]]
set pitch [lindex $pitches [expr {[llength $pitches] / 2}]]
set columns {}
set centres [lmap vdd $straps(VDD) vss $straps(VSS) { expr {($vdd + $vss) / 2.0} }]
foreach centre $centres {
    set left [expr {[llength $columns] ? $centre - $pitch / 2 : $core_x0}]
    lappend columns [list $left [expr {$centre + $pitch / 2}]]
}
lset columns end 1 $core_x1
set bands {}
for {set bottom $core_y0} {$bottom < $core_y1 - 1} {set bottom [expr {$bottom + $pitch}]} {
    lappend bands [list $bottom [expr {min($bottom + $pitch, $core_y1)}]]
}
set layout_regions {}
foreach band $bands {
    foreach column $columns {
        set name [format c%02dr%02d [lsearch -exact $columns $column] [lsearch -exact $bands $band]]
        lappend layout_regions $name [list {*}[lmap value [list [lindex $column 0] [lindex $band 0] [lindex $column 1] [lindex $band 1]] {
            expr {$value / double($micron)}
        }]]
    }
}

# TARGETS
# Made on this outline, the table's boxes are the regions above. Made on
# another, it is stretched onto this core and each region takes the targets
# that it overlaps, in proportion to the area: the units keep their places
# against the core's corners, so their charge moves with them. Only a table
# made from a sign-off run of this layout (make decap-targets) is exact.
set targets_file $::env(DECAP_TARGETS)
set channel [open $targets_file]
set lines [split [string trim [read $channel]] \n]
close $channel
if {![string match "#*" [lindex $lines 0]] || [lindex $lines 1] ne "region,x0_um,y0_um,x1_um,y1_um,early_pc,target_pf"} {
    error "decap: $targets_file has no source line or not the expected columns"
}
set table {}
foreach line [lrange $lines 2 end] {
    set fields [split $line ,]
    if {[llength $fields] != 7} { error "decap: $targets_file: cannot read '$line'" }
    lassign $fields name x0 y0 x1 y1 early target
    foreach value [list $x0 $y0 $x1 $y1 $target] {
        if {![string is double -strict $value]} { error "decap: $targets_file: cannot read '$line'" }
    }
    dict set table $name [list $x0 $y0 $x1 $y1 $target]
}
if {![dict size $table]} { error "decap: $targets_file holds no regions" }

set same [expr {[dict size $table] == [llength $layout_regions] / 2}]
foreach {name box} $layout_regions {
    if {!$same} break
    if {![dict exists $table $name]} { set same 0; break }
    foreach a $box b [lrange [dict get $table $name] 0 3] { if {abs($a - $b) > 0.01} { set same 0 } }
}
set table_box [list Inf Inf -Inf -Inf]
dict for {name row} $table {
    lassign $row x0 y0 x1 y1
    set table_box [list [expr {min([lindex $table_box 0], $x0)}] [expr {min([lindex $table_box 1], $y0)}] \
        [expr {max([lindex $table_box 2], $x1)}] [expr {max([lindex $table_box 3], $y1)}]]
}
lassign $table_box tx0 ty0 tx1 ty1
lassign [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] { expr {$value / double($micron)} }] cx0 cy0 cx1 cy1
set scale_x [expr {($cx1 - $cx0) / ($tx1 - $tx0)}]
set scale_y [expr {($cy1 - $cy0) / ($ty1 - $ty0)}]

set regions {}
foreach {name box} $layout_regions {
    lassign $box x0 y0 x1 y1
    set target 0.0
    if {$same} {
        set target [lindex [dict get $table $name] 4]
    } else {
        dict for {old row} $table {
            lassign $row ox0 oy0 ox1 oy1 old_target
            set sx0 [expr {$cx0 + ($ox0 - $tx0) * $scale_x}]
            set sx1 [expr {$cx0 + ($ox1 - $tx0) * $scale_x}]
            set sy0 [expr {$cy0 + ($oy0 - $ty0) * $scale_y}]
            set sy1 [expr {$cy0 + ($oy1 - $ty0) * $scale_y}]
            set overlap [expr {max(0.0, min($x1, $sx1) - max($x0, $sx0)) * max(0.0, min($y1, $sy1) - max($y0, $sy0))}]
            if {$overlap > 0} { set target [expr {$target + $old_target * $overlap / (($sx1 - $sx0) * ($sy1 - $sy0))}] }
        }
    }
    dict set regions $name [dict create target $target placed 0.0 slots {}]
}
puts [format "decap: %d regions of %.2f um, %d columns by %d rows, on a core of %.2f x %.2f um" [dict size $regions] \
    [expr {$pitch / $micron}] [llength $columns] [llength $bands] [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
if {$same} {
    puts "decap: the targets of $targets_file were made on these regions"
} else {
    puts [format "decap: the targets of %s were made on %d regions of a %.2f x %.2f um core and are stretched onto this one" \
        $targets_file [dict size $table] [expr {$tx1 - $tx0}] [expr {$ty1 - $ty0}]]
}
set column_edges [lmap column $columns { lindex $column 0 }]
set row_edges [lmap band $bands { lindex $band 0 }]

proc region_of {x y} {
    global column_edges row_edges
    set column 0
    foreach edge $column_edges { if {$x >= $edge} { incr column } }
    set row 0
    foreach edge $row_edges { if {$y >= $edge} { incr row } }
    format c%02dr%02d [expr {max($column, 1) - 1}] [expr {max($row, 1) - 1}]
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
