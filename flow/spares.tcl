set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

# KEEP-OUTS
# Islands stay clear of every SRAM with its halo, and of the channel
# between two SRAMs that face each other, where their pin registers sit.
set clearance [expr {$::env(MACRO_HALO) + $::env(SPARE_CLEARANCE)}]
set widest_channel [expr {max($::env(MACRO_CHANNEL), $::env(SEED_COLUMN_GAP))}]
set keepouts {}
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [box_um $inst] : [continue]} }]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
        lassign [lindex $macro_boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $macro_boxes $j] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap > $widest_channel} continue
        lappend keepouts [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    }
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron) + $::env(SPARE_CLEARANCE)}]
set core_y0 [expr {[$core yMin] / double($micron) + $::env(SPARE_CLEARANCE)}]
set core_x1 [expr {[$core xMax] / double($micron) - $::env(SPARE_CLEARANCE)}]
set core_y1 [expr {[$core yMax] / double($micron) - $::env(SPARE_CLEARANCE)}]

proc allowed {x y} {
    global keepouts core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# ISLANDS NEAR THE UNITS
# The units most likely to change get a ring of islands around the centroid
# of their flops, one island in the middle.
foreach unit $::env(SPARE_UNITS) { array set sums [list $unit {0 0 0}] }
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach unit $::env(SPARE_UNITS) {
        if {![string match $unit.* $name]} continue
        lassign [$inst getLocation] x y
        lassign $sums($unit) sx sy count
        set sums($unit) [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
    }
}

set islands {}
set per_unit $::env(SPARE_UNIT_ISLANDS)
set radius $::env(SPARE_UNIT_RADIUS)
foreach unit $::env(SPARE_UNITS) {
    lassign $sums($unit) sx sy count
    if {!$count} { error "spares: no flop of $unit in the block" }
    set cx [expr {$sx / double($count) / $micron}]
    set cy [expr {$sy / double($count) / $micron}]
    set tag [lindex [split [string range $unit 2 end] _] 0]
    puts [format "spares: %s centroid at %.1f %.1f from %d flops" $unit $cx $cy $count]
    for {set index 0} {$index < $per_unit} {incr index} {
        set angle [expr {2 * acos(-1) * ($index - 1) / double($per_unit - 1)}]
        set distance [expr {$index ? $radius : 0.0}]
        set x [expr {$cx + $distance * cos($angle)}]
        set y [expr {$cy + $distance * sin($angle)}]
        if {![allowed $x $y]} { error "spares: island $tag$index near $unit falls in a keep-out at $x $y" }
        lappend islands [list $tag$index $x $y]
    }
}
set unit_islands $islands

# ISLANDS ON A GRID
# The rest go on the coarsest grid of the core's proportions that has room
# for them outside the keep-outs and away from the unit islands. Where it has
# too many points, those nearest the unit islands are dropped.
proc nearest_unit_island {x y} {
    set best 1e9
    foreach island $::unit_islands {
        lassign $island - ux uy
        set best [expr {min($best, hypot($x - $ux, $y - $uy))}]
    }
    return $best
}

set wanted [expr {$::env(SPARE_ISLANDS) - [llength $islands]}]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
for {set rows 1} {$rows < 40} {incr rows} {
    set columns [expr {max(1, round($rows * $width / $height))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_x0 + ($column + 0.5) * $width / $columns}]
            set y [expr {$core_y0 + ($row + 0.5) * $height / $rows}]
            set distance [nearest_unit_island $x $y]
            if {[allowed $x $y] && $distance >= $radius} { lappend points [list $distance $x $y] }
        }
    }
    if {[llength $points] >= $wanted} break
}
if {[llength $points] < $wanted} { error "spares: no grid holds $wanted islands" }
set points [lrange [lsort -real -decreasing -index 0 $points] 0 [expr {$wanted - 1}]]
set points [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}]
    expr {$order ? $order : ([lindex $a 1] < [lindex $b 1] ? -1 : 1)}
}}} $points]
set index 0
foreach point $points {
    lappend islands [list g[format %02d $index] [lindex $point 1] [lindex $point 2]]
    incr index
}
puts "spares: [llength $unit_islands] islands near [llength $::env(SPARE_UNITS)] units, $wanted on a grid of $columns x $rows"

# CLOCK OF THE NEAREST FLOP
# The spare flop is joined to the clock port of the nearest scan flop, so
# that clock tree synthesis balances it into a leaf. A flop added to a leaf
# later in metal could take the leaf past the fanout limit of 8.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    }
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "NULL" }
        foreach bterm [$net getBTerms] { return $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "NULL" }
        set iterm [[$driver getInst] findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [[$driver getInst] findITerm A] }
        if {$iterm eq "NULL"} { return "NULL" }
    }
    return "NULL"
}

proc island_clock {x y} {
    set best ""
    set best_distance 1e18
    foreach flop $::flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {hypot($fx / double($::micron) - $x, $fy / double($::micron) - $y)}]
        if {$distance < $best_distance} { set best $flop; set best_distance $distance }
    }
    set net [clock_root [$best findITerm CLK]]
    if {$net eq "NULL"} { error "spares: no clock port behind [$best getName]" }
    return $net
}

# CELLS
# Inverting and NAND-type inputs are tied high, the rest low. Each island
# is laid out on two rows from its point, and detailed placement legalizes it.
set high_inputs {sg13g2_inv_* sg13g2_nand* sg13g2_a21oi_* sg13g2_o21ai_*}
set site [expr {round(0.48 * $micron)}]
set row_height [expr {round(3.78 * $micron)}]
set spare_cells {}
set spare_nets {}
set counts {}

foreach island $islands {
    lassign $island tag x y
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${tag}_tiehi]
    set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${tag}_tielo]
    set high [odb::dbNet_create $block spare_${tag}_hi]
    set low [odb::dbNet_create $block spare_${tag}_lo]
    [$tie_high findITerm L_HI] connect $high
    [$tie_low findITerm L_LO] connect $low
    lappend spare_nets $high $low
    set cells [list $tie_high $tie_low]

    set mix $::env(SPARE_MIX)
    if {[lsearch -index 0 $unit_islands $tag] >= 0} { lappend mix {*}$::env(SPARE_UNIT_EXTRA) }
    foreach {kind master_name} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name in the kit" }
        set inst [odb::dbInst_create $block $master spare_${tag}_$kind]
        set level $low
        foreach pattern $high_inputs {
            if {[string match $pattern $master_name]} { set level $high }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match sg13g2_sdf* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect [island_clock $x $y]
            } else {
                $iterm connect $level
            }
        }
        lappend cells $inst
        dict incr counts $master_name
    }

    set start [expr {round($x * $micron / $site) * $site}]
    set row_x [list $start $start]
    set base_y [expr {round(($y * $micron - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    set row 0
    foreach inst $cells {
        $inst setLocation [lindex $row_x $row] [expr {$base_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset row_x $row [expr {[lindex $row_x $row] + [[$inst getMaster] getWidth]}]
        set row [expr {[lindex $row_x 0] > [lindex $row_x 1]}]
        lappend spare_cells $inst
    }
    puts [format "spares: island %-7s at %7.1f %7.1f" $tag $x $y]
}

# DONT TOUCH
# The flop stays out of dont_touch, because clock tree synthesis stops on a
# dont_touch sink. With its output open, no repaired path runs through it.
foreach inst $spare_cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
foreach net $spare_nets { set_dont_touch [get_nets [$net getName]] }
global_connect

puts "spares: [llength $islands] islands, [llength $spare_cells] cells: [join [lmap {master count} $counts { list $count $master }] {, }]"
