source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set macros [find_macros]
set halo $::env(MACRO_HALO)

# PORT GROUPS
# Name, side and ports of each group. The samples, clk_core and rst_core_n
# enter on the west beside the correlator and matched filter, under DL2.
# The samples leave on the east beside the derotator, between the upper
# seed row and the context SRAM. The MAC port, clk_fab and rst_fab_n use
# the north gap between DL1 and the context SRAM, the equalizer port the
# gap between the seed columns, and the test pins the south edge west of
# the seed banks.
set groups {
    west  left   {dec_valid dec_i* dec_q* clk_core rst_core_n}
    east  right  {fft_*}
    north top    {mac_* clk_fab rst_fab_n}
    south bottom {eq_*}
    test  bottom {scan_en test_mode scan_in* scan_out*}
}

# REGIONS
# The span of each group along its edge, from the macro boxes.
proc regions {boxes} {
    set halo $::env(MACRO_HALO)
    lassign [dict get $boxes dl1] - - dl1_right -
    lassign [dict get $boxes dl2] - dl2_bottom - -
    lassign [dict get $boxes ctx] ctx_left ctx_bottom - -
    lassign [dict get $boxes seed0] seed_west_left - seed_west_right seed_top
    lassign [dict get $boxes seed1] seed_east_left - - -
    dict create \
        west [list 60.0 [expr {$dl2_bottom - $halo}]] \
        east [list [expr {$seed_top + $halo}] [expr {$ctx_bottom - $halo}]] \
        north [list [expr {$dl1_right + 10}] [expr {$ctx_left - 10}]] \
        south [list [expr {$seed_west_right + 10}] [expr {$seed_east_left - 10}]] \
        test [list 60.0 [expr {$seed_west_left - 60}]]
}

proc ports {patterns} {
    lsort -unique [lmap port [get_ports $patterns] { get_full_name $port }]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($micron)} }]
set boxes [dict map {role inst} $macros { box_um $inst }]
set new_regions [regions $boxes]

# FRESH PINS
# Without a reference the pin placer spreads each group over its region,
# as it did for release 1.0. Chain ports go in chain order, west to east,
# since chains are cut into bands from west to east.
if {$::env(PIN_REFERENCE) eq ""} {
    foreach {group side patterns} $groups {
        lassign [dict get $new_regions $group] low high
        set_io_pin_constraint -region $side:[format "%.2f-%.2f" $low $high] -pin_names [ports $patterns]
    }
    set chain_ports {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FAB)} {incr chain} {
        lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -group -order -pin_names $chain_ports
    place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
        -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks
    write_db $::env(FLOW_OUT)/3_pins.odb
    write_stage_summary pins
    exit
}

# REFERENCE PINS
# Each signal pin keeps the side, the order along the edge, the layer and
# the shape that it has in the reference abstract.
set reference [dict create]
set channel [open $::env(PIN_REFERENCE)]
foreach line [split [read $channel] "\n"] {
    lassign [split $line ","] pin direction use shapes
    if {$line eq "" || [string match "#*" $line] || $pin eq "pin"} continue
    if {$pin eq "SIZE"} {
        lassign $shapes reference_width reference_height
        continue
    }
    if {$use ne "SIGNAL"} continue
    if {[llength [split $shapes ";"]] != 1} { error "pins: $pin has more than one shape in $::env(PIN_REFERENCE)" }
    lassign $shapes layer x0 y0 x1 y1
    dict set reference $pin [list $layer $x0 $y0 $x1 $y1]
}
close $channel
if {![info exists reference_width]} { error "pins: $::env(PIN_REFERENCE) gives no SIZE" }

# Side of a shape on a die of the given size, and its centre along that side
proc side_of {shape width height} {
    lassign $shape layer x0 y0 x1 y1
    if {abs($x0) < 1e-6} { return [list left [expr {($y0 + $y1) / 2.0}]] }
    if {abs($x1 - $width) < 1e-6} { return [list right [expr {($y0 + $y1) / 2.0}]] }
    if {abs($y0) < 1e-6} { return [list bottom [expr {($x0 + $x1) / 2.0}]] }
    if {abs($y1 - $height) < 1e-6} { return [list top [expr {($x0 + $x1) / 2.0}]] }
    error "pins: shape $shape is on no edge of a $width x $height um die"
}

# The reference outline is the reference die less the same margins, and its
# macros stood where the same rules put them.
lassign $::env(CORE_MARGINS) margin_x margin_y
set reference_core [list $margin_x $margin_y [expr {$reference_width - $margin_x}] [expr {$reference_height - $margin_y}]]
set reference_boxes [dict map {role place} [macro_places $reference_core $macros] { lindex $place 3 }]
set reference_regions [regions $reference_boxes]

# TRACKS
# Step of a layer's tracks across its pins' side, and whether a coordinate
# lies on one of them.
proc track_step {layer side} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set pattern [expr {$side in {left right} ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    lassign $pattern origin count step
    list [expr {$origin / double($::micron)}] [expr {$step / double($::micron)}]
}
proc on_track {value layer side} {
    lassign [track_step $layer $side] origin step
    set tracks [expr {($value - $origin) / $step}]
    expr {abs($tracks - round($tracks)) < 1e-6}
}

# PLACES
# A group moves as a whole by whole tracks, so its pins keep their order,
# their spacing and their tracks. Its middle takes the same share of its
# new region as it had of the reference region, and the group is then
# pushed inside the region if an end lies outside.
set grouped {}
set placed {}
foreach {group side patterns} $groups {
    set members {}
    foreach port [ports $patterns] {
        if {![dict exists $reference $port]} { error "pins: port $port has no pin in $::env(PIN_REFERENCE)" }
        lassign [side_of [dict get $reference $port] $reference_width $reference_height] found along
        if {$found ne $side} { error "pins: $port is on the $found side in the reference, not $side" }
        if {![on_track $along [lindex [dict get $reference $port] 0] $side]} { error "pins: $port is off its tracks in the reference" }
        lappend members [list $port $along]
        lappend grouped $port
    }
    if {![llength $members]} { error "pins: no port in group $group" }
    set members [lsort -real -index 1 $members]
    set steps [lsort -unique [lmap member $members { lindex [track_step [lindex [dict get $reference [lindex $member 0]] 0] $side] 1 }]]
    if {[llength $steps] != 1} { error "pins: the layers of group $group have track steps $steps" }
    set step [lindex $steps 0]

    set first [lindex $members 0 1]
    set last [lindex $members end 1]
    lassign [dict get $reference_regions $group] old_low old_high
    lassign [dict get $new_regions $group] low high
    if {$last - $first > $high - $low} {
        error [format "pins: group %s spans %.2f um, more than its region of %.2f um" $group [expr {$last - $first}] [expr {$high - $low}]]
    }
    set share [expr {(($first + $last) / 2.0 - $old_low) / ($old_high - $old_low)}]
    set middle [expr {$low + $share * ($high - $low)}]
    set shift [expr {round(($middle - ($first + $last) / 2.0) / $step) * $step}]
    if {$first + $shift < $low} { set shift [expr {$shift + ceil(($low - $first - $shift) / $step - 1e-6) * $step}] }
    if {$last + $shift > $high} { set shift [expr {$shift - ceil(($last + $shift - $high) / $step - 1e-6) * $step}] }
    if {$first + $shift < $low - 1e-6} { error "pins: group $group does not fit its region" }

    foreach member $members {
        lassign $member port along
        lassign [dict get $reference $port] layer x0 y0 x1 y1
        set along [expr {$along + $shift}]
        switch $side {
            left { set location [list [expr {($x0 + $x1) / 2.0}] $along] }
            right { set location [list [expr {$die_width - ($reference_width - ($x0 + $x1) / 2.0)}] $along] }
            bottom { set location [list $along [expr {($y0 + $y1) / 2.0}]] }
            top { set location [list $along [expr {$die_height - ($reference_height - ($y0 + $y1) / 2.0)}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    lappend placed $group $side [llength $members] [expr {$first + $shift}] [expr {$last + $shift}] $low $high $shift
}
set ports [llength [get_ports *]]
if {[llength $grouped] != $ports || [llength [lsort -unique $grouped]] != $ports} {
    error "pins: the groups hold [llength [lsort -unique $grouped]] of $ports ports"
}

# CHECK
# Read every pin back and hold it to the reference: layer, shape, side,
# order along each side, tracks and the least spacing of each layer.
proc pin_shape {name} {
    set bterm [$::block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($::micron)}
            }]]
        }
    }
    return $boxes
}
set faults {}
set sides {}
set reference_sides {}
dict for {port shape} $reference {
    lassign $shape layer x0 y0 x1 y1
    set boxes [pin_shape $port]
    if {[llength $boxes] != 1} {
        lappend faults "$port has [llength $boxes] shapes"
        continue
    }
    lassign [lindex $boxes 0] new_layer nx0 ny0 nx1 ny1
    if {$new_layer ne $layer || abs(($nx1 - $nx0) - ($x1 - $x0)) > 1e-6 || abs(($ny1 - $ny0) - ($y1 - $y0)) > 1e-6} {
        lappend faults "$port is [lindex $boxes 0], not $layer [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
    }
    lassign [side_of $shape $reference_width $reference_height] side along
    lassign [side_of [lindex $boxes 0] $die_width $die_height] new_side new_along
    if {$new_side ne $side} { lappend faults "$port moved from the $side side to the $new_side side" }
    if {![on_track $new_along $new_layer $new_side]} { lappend faults "$port is off its tracks" }
    dict lappend reference_sides $side [list $port $along $layer]
    dict lappend sides $new_side [list $port $new_along $new_layer]
}
set least_tracks $::env(PIN_SPACING_TRACKS)
dict for {side members} $sides {
    set order [lmap member [lsort -real -index 1 [lsort -index 0 $members]] { lindex $member 0 }]
    set reference_order [lmap member [lsort -real -index 1 [lsort -index 0 [dict get $reference_sides $side]]] { lindex $member 0 }]
    if {$order ne $reference_order} { lappend faults "the order along the $side side differs from the reference" }
    foreach layer [lsort -unique [lmap member $members { lindex $member 2 }]] {
        set step [lindex [track_step $layer $side] 1]
        foreach {pins name} [list $members new [dict get $reference_sides $side] reference] {
            set along [lsort -real [lmap member $pins { if {[lindex $member 2] ne $layer} continue; lindex $member 1 }]]
            set least Inf
            foreach a [lrange $along 0 end-1] b [lrange $along 1 end] { set least [expr {min($least, $b - $a)}] }
            set least_$name $least
        }
        if {$least_new < $least_tracks * $step - 1e-6 || $least_new < $least_reference - 1e-6} {
            lappend faults [format "%s pins on the %s side are %.2f um apart, the reference %.2f um" $layer $side $least_new $least_reference]
        }
    }
}

foreach {group side count first last low high shift} $placed {
    puts [format "pins: %-5s %3d on the %-6s side at %8.2f to %8.2f um, region %8.2f to %8.2f um, moved %+.2f um" \
        $group $count $side $first $last $low $high $shift]
}
if {[llength $faults]} {
    foreach fault $faults { puts "pins: ERROR $fault" }
    exit 1
}
puts "pins: $ports ports placed as in $::env(PIN_REFERENCE), in the same order on each side, on their layers, shapes and tracks"

# TABLE
# The placed pins in the form of scripts/lef_pins.py, for review and for a
# release's reference once its outline is final.
file mkdir $::env(FLOW_OUT)/reports
set table [open $::env(FLOW_OUT)/reports/pins.csv w]
puts $table "# Generated by flow/pins.tcl (make floorplan) from $::env(PIN_REFERENCE) on a die of [format %.2f $die_width] x [format %.2f $die_height] um; supply pins are not listed."
puts $table "pin,direction,use,shapes,antenna"
puts $table "SIZE,-,-,[format %g $die_width] [format %g $die_height],"
foreach port [lsort $grouped] {
    set bterm [$block findBTerm $port]
    lassign [lindex [pin_shape $port] 0] layer x0 y0 x1 y1
    set shape [join [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %g $value }]]]
    puts $table "$port,[$bterm getIoType],SIGNAL,$shape,"
}
close $table

write_db $::env(FLOW_OUT)/3_pins.odb
write_stage_summary pins
